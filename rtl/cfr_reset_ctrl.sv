// Reset synchronizer and the equal-depth reset pipeline
module cfr_reset_ctrl
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [PARTITIONS-1:0] partition_reset_n,
  output logic top_reset_n
);

  logic synced_reset_n;
  logic spine_reset_n;
  logic top_end_reset_n;

  cfr_sync u_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(synced_reset_n)
  );

  // spine stage
  always_ff @(posedge clk) begin
    spine_reset_n <= synced_reset_n;
  end

  // partition port end registers
  always_ff @(posedge clk) begin
    partition_reset_n <= {PARTITIONS{spine_reset_n}};
  end

  // Every partition registers its rst_n once more before use, so the top's
  // own logic takes its reset through two stages here to leave reset on the
  // same edge as the partitions.
  always_ff @(posedge clk) begin
    top_end_reset_n <= spine_reset_n;
    top_reset_n <= top_end_reset_n;
  end

endmodule
