// Sample-bus registers: stage 1 on the north strip, stage 72 on the south strip
module cfr_sample_regs
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic in_reset_n,
  input  logic out_reset_n,
  input  logic scan_en,

  // up-converter side, stage 1
  input  logic [ANTENNAS-1:0] upc_valid,
  input  logic [ANTENNAS*WORD_WIDTH-1:0] upc_data,
  output logic [ANTENNAS-1:0] in_valid,
  output logic [ANTENNAS*WORD_WIDTH-1:0] in_data,

  // DPD side, stage 72
  input  logic [ANTENNAS-1:0] out_valid,
  input  logic [ANTENNAS*WORD_WIDTH-1:0] out_data,
  output logic [ANTENNAS-1:0] dpd_valid,
  output logic [ANTENNAS*WORD_WIDTH-1:0] dpd_data
);

  // input valids
  always_ff @(posedge clk) begin
    if (!in_reset_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= upc_valid;
    end
  end

  // The input words are clocked every cycle. A gate enabled by upc_valid
  // would put a clock-gate check on a pin that already spends 65% of the
  // cycle outside the block.
  always_ff @(posedge clk) begin
    in_data <= upc_data;
  end

  // output valids
  always_ff @(posedge clk) begin
    if (!out_reset_n) begin
      dpd_valid <= '0;
    end else begin
      dpd_valid <= out_valid;
    end
  end

  // output words, gated per antenna
  for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_output
    logic gated_clk;
    logic [WORD_WIDTH-1:0] word;

    cfr_clock_gate u_gate (
      .clk(clk),
      .enable(out_valid[antenna]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= out_data[antenna*WORD_WIDTH +: WORD_WIDTH];
    end

    assign dpd_data[antenna*WORD_WIDTH +: WORD_WIDTH] = word;
  end

endmodule
