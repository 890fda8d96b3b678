// Kernel memory, one 256x32 macro
module cfr_kernel_ram
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [KERNEL_ADDR_WIDTH-1:0] address,
  input  logic [CTL_DATA_WIDTH-1:0] write_data,
  output logic [CTL_DATA_WIDTH-1:0] read_data
);

  fakeram7_256x32 u_ram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
