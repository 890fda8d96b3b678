// Kernel memory, one 256x32 macro
module cfr_kernel_ram
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [KERNEL_ADDR_WIDTH-1:0] address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CTL_DATA_WIDTH-1:0] write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CTL_DATA_WIDTH-1:0] read_data
);

  // upper byte stored as zero
  logic [CTL_DATA_WIDTH-1:0] stored_data;

  assign stored_data = {{(CTL_DATA_WIDTH - 2 * KERNEL_WIDTH){1'b0}}, write_data[2*KERNEL_WIDTH-1:0]};

  fakeram7_256x32 u_ram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(stored_data),
    .rd_out(read_data)
  );

endmodule
