// One register stage each way between the configuration parser and one
// partition's ctl port. The top has one instance per partition, and the
// module boundary is what keeps the eight command copies apart: synthesis
// would merge them into one if the top were flattened first.
module cfr_ctl_stage
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // parser side
  input  logic parser_valid,
  input  logic parser_write,
  input  logic [CTL_ADDR_WIDTH-1:0] parser_addr,
  input  logic [CTL_DATA_WIDTH-1:0] parser_wdata,
  output logic parser_done,
  output logic parser_rvalid,
  output logic [CTL_DATA_WIDTH-1:0] parser_rdata,

  // partition side
  output logic partition_valid,
  output logic partition_write,
  output logic [CTL_ADDR_WIDTH-1:0] partition_addr,
  output logic [CTL_DATA_WIDTH-1:0] partition_wdata,
  input  logic partition_done,
  input  logic partition_rvalid,
  input  logic [CTL_DATA_WIDTH-1:0] partition_rdata
);

  // command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partition_valid <= 1'b0;
    end else begin
      partition_valid <= parser_valid;
    end
  end

  always_ff @(posedge clk) begin
    partition_write <= parser_write;
    partition_addr <= parser_addr;
    partition_wdata <= parser_wdata;
  end

  // response
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parser_done <= 1'b0;
      parser_rvalid <= 1'b0;
    end else begin
      parser_done <= partition_done;
      parser_rvalid <= partition_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    parser_rdata <= partition_rdata;
  end

endmodule
