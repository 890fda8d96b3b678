// Peak detector of one antenna.
// Each valid sample gets its magnitude estimate max + 3/8 min over two
// stages, then waits as the candidate until the next valid sample arrives.
// The candidate is a detected peak when it is a local maximum above the
// cancel threshold and no peak was detected within the holdoff before it.
module cfr_peak_detect
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // stage 2 sample
  input  logic sample_valid,
  input  logic [WORD_WIDTH-1:0] sample,

  // configuration, read in the compare cycle
  input  logic cancel_en,
  input  logic [MAG_WIDTH-1:0] threshold,
  input  logic [3:0] holdoff,

  // detection register
  output logic peak_valid,
  output logic [MAG_WIDTH-1:0] peak_mag,
  output logic [WORD_WIDTH-1:0] peak_sample,
  output logic [INDEX_WIDTH-1:0] peak_index
);

  localparam logic [4:0] DISTANCE_NONE = 5'd16;

  logic valid_3;
  logic valid_4;
  logic [SAMPLE_WIDTH-1:0] abs_i_3;
  logic [SAMPLE_WIDTH-1:0] abs_q_3;
  logic [WORD_WIDTH-1:0] sample_3;
  logic [MAG_WIDTH-1:0] mag_4;
  logic [WORD_WIDTH-1:0] sample_4;

  logic candidate_present;
  logic candidate_has_previous;
  logic [4:0] candidate_distance;
  logic [MAG_WIDTH-1:0] candidate_mag;
  logic [MAG_WIDTH-1:0] previous_mag;
  logic [WORD_WIDTH-1:0] candidate_sample;
  logic [INDEX_WIDTH-1:0] candidate_index;

  logic local_maximum;
  logic detect;

  logic clk_3;
  logic clk_4;
  logic clk_candidate;
  logic clk_peak;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_3 <= sample_valid;
      valid_4 <= valid_3;
    end
  end

  // stage 3: absolute values
  cfr_clock_gate u_gate_3 (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clk(clk_3)
  );

  always_ff @(posedge clk_3) begin
    abs_i_3 <= sample_magnitude(sample[31:16]);
    abs_q_3 <= sample_magnitude(sample[15:0]);
    sample_3 <= sample;
  end

  // stage 4: magnitude estimate
  cfr_clock_gate u_gate_4 (
    .clk(clk),
    .enable(valid_3),
    .test_enable(scan_en),
    .gated_clk(clk_4)
  );

  always_ff @(posedge clk_4) begin
    mag_4 <= magnitude_estimate(abs_i_3, abs_q_3);
    sample_4 <= sample_3;
  end

  // local maximum and holdoff
  assign local_maximum = candidate_has_previous
                         && (candidate_mag > previous_mag)
                         && (candidate_mag >= mag_4)
                         && (candidate_mag > threshold);

  assign detect = valid_4 && cancel_en && local_maximum && (candidate_distance > {1'b0, holdoff});

  // candidate control
  // The index starts one below zero, since it steps as each candidate is
  // loaded, and the first candidate is sample 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_present <= 1'b0;
      candidate_has_previous <= 1'b0;
      candidate_distance <= DISTANCE_NONE;
      candidate_index <= '1;
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= detect;
      if (valid_4) begin
        candidate_present <= 1'b1;
        candidate_has_previous <= candidate_present;
        candidate_index <= candidate_index + 1'b1;
        if (detect) begin
          candidate_distance <= 5'd1;
        end else if (candidate_distance != DISTANCE_NONE) begin
          candidate_distance <= candidate_distance + 1'b1;
        end
      end
    end
  end

  // candidate data
  cfr_clock_gate u_gate_candidate (
    .clk(clk),
    .enable(valid_4),
    .test_enable(scan_en),
    .gated_clk(clk_candidate)
  );

  always_ff @(posedge clk_candidate) begin
    candidate_mag <= mag_4;
    previous_mag <= candidate_mag;
    candidate_sample <= sample_4;
  end

  // detection register
  // It loads only on a detection. Two local maxima are never adjacent, so the
  // register also holds its peak in the cycle after detection, where the
  // request select reads it.
  cfr_clock_gate u_gate_peak (
    .clk(clk),
    .enable(detect),
    .test_enable(scan_en),
    .gated_clk(clk_peak)
  );

  always_ff @(posedge clk_peak) begin
    peak_mag <= candidate_mag;
    peak_sample <= candidate_sample;
    peak_index <= candidate_index;
  end

endmodule
