// Reset synchronizer and the equal-depth reset pipeline
module cfr_reset_ctrl
  import cfr_pkg::*;
#(
  parameter int TOP_RESETS = 4
)
(
  input  logic clk,
  input  logic rst_n,
  output logic [PARTITIONS-1:0] partition_reset_n,
  output logic [TOP_RESETS-1:0] top_reset_n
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

  // Partition port end registers, one instance each, so that synthesis
  // keeps one register beside every partition's rst_n pin
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    cfr_reset_stage u_stage (
      .clk(clk),
      .reset_in_n(spine_reset_n),
      .reset_out_n(partition_reset_n[p])
    );
  end

  // Every partition registers its rst_n once more before use, so the top's
  // own logic takes its reset through two stages here to leave reset on the
  // same edge as the partitions.
  always_ff @(posedge clk) begin
    top_end_reset_n <= spine_reset_n;
  end

  // The second stage has one register for each region of the top's own
  // logic, so that no reset net crosses the whole die. Each sits in an
  // instance of its own, since synthesis merges equal registers within a
  // module.
  for (genvar region = 0; region < TOP_RESETS; region++) begin : g_top
    cfr_reset_stage u_stage (
      .clk(clk),
      .reset_in_n(top_end_reset_n),
      .reset_out_n(top_reset_n[region])
    );
  end

endmodule

// one register of the reset pipeline
module cfr_reset_stage (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

endmodule
