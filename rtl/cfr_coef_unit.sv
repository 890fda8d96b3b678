// Coefficient unit.
// For the requested peak we form p = (T * R[i]) >> (2 + k) from the
// reciprocal of its magnitude, and scale the peak by f = 1024 - max(p, 1),
// which equals min(1023, 1024 - p). The unit takes the request in cycle q
// and holds c = f * x >> 10 with the antenna and start index from q + 5.
module cfr_coef_unit
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request register
  input  logic request_valid,
  input  logic [MAG_WIDTH-1:0] request_mag,
  input  logic [MAG_WIDTH-1:0] request_threshold,
  input  logic [WORD_WIDTH-1:0] request_sample,
  input  logic [2:0] request_antenna,
  input  logic [INDEX_WIDTH-1:0] request_index,

  // result, held from q + 5
  output logic [SAMPLE_WIDTH-1:0] coefficient_i,
  output logic [SAMPLE_WIDTH:0] coefficient_sum,
  output logic [SAMPLE_WIDTH:0] coefficient_difference,
  output logic [2:0] coefficient_antenna,
  output logic [INDEX_WIDTH-1:0] coefficient_start
);

  localparam int PARTIAL_WIDTH = MAG_WIDTH + 6;
  localparam int PRODUCT_WIDTH_FULL = MAG_WIDTH + RECIP_WIDTH;
  localparam int SCALED_WIDTH = SAMPLE_WIDTH + FACTOR_WIDTH + 1;
  localparam int LOW_WIDTH = SAMPLE_WIDTH + FACTOR_WIDTH / 2;

  logic [4:1] valid;
  logic clk_pipe;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], request_valid};
    end
  end

  cfr_clock_gate u_gate (
    .clk(clk),
    .enable(request_valid || (|valid)),
    .test_enable(scan_en),
    .gated_clk(clk_pipe)
  );

  // stage 1: leading one and reciprocal
  logic [3:0] exponent;
  logic [RECIP_WIDTH-1:0] recip;

  assign exponent = magnitude_exponent(request_mag);

  cfr_recip_table u_recip (
    .index(recip_index(request_mag, exponent)),
    .recip(recip)
  );

  logic [RECIP_WIDTH-1:0] recip_1;
  logic [3:0] exponent_1;
  logic [MAG_WIDTH-1:0] threshold_1;
  logic [WORD_WIDTH-1:0] sample_1;
  logic [2:0] antenna_1;
  logic [INDEX_WIDTH-1:0] index_1;

  always_ff @(posedge clk_pipe) begin
    recip_1 <= recip;
    exponent_1 <= exponent;
    threshold_1 <= request_threshold;
    sample_1 <= request_sample;
    antenna_1 <= request_antenna;
    index_1 <= request_index;
  end

  // stage 2: T * R in two halves of R
  logic [PARTIAL_WIDTH-1:0] partial_low_2;
  logic [PARTIAL_WIDTH-1:0] partial_high_2;
  logic [3:0] exponent_2;
  logic [WORD_WIDTH-1:0] sample_2;
  logic [2:0] antenna_2;
  logic [INDEX_WIDTH-1:0] index_2;

  always_ff @(posedge clk_pipe) begin
    partial_low_2 <= threshold_1 * recip_1[5:0];
    partial_high_2 <= threshold_1 * recip_1[11:6];
    exponent_2 <= exponent_1;
    sample_2 <= sample_1;
    antenna_2 <= antenna_1;
    index_2 <= index_1;
  end

  // stage 3: p, and p = 0 taken as 1
  logic [PRODUCT_WIDTH_FULL-1:0] threshold_product;
  logic [FACTOR_WIDTH-1:0] reduction;

  assign threshold_product = {partial_high_2, 6'b000000} + PRODUCT_WIDTH_FULL'(partial_low_2);
  assign reduction = FACTOR_WIDTH'(threshold_product >> (5'(exponent_2) + 5'd2));

  logic [FACTOR_WIDTH-1:0] reduction_3;
  logic [WORD_WIDTH-1:0] sample_3;
  logic [2:0] antenna_3;
  logic [INDEX_WIDTH-1:0] index_3;

  always_ff @(posedge clk_pipe) begin
    reduction_3 <= (reduction == '0) ? FACTOR_WIDTH'(1) : reduction;
    sample_3 <= sample_2;
    antenna_3 <= antenna_2;
    index_3 <= index_2;
  end

  // stage 4: x * 1024 - x * p in two halves of p
  logic signed [SAMPLE_WIDTH-1:0] sample_i_3;
  logic signed [SAMPLE_WIDTH-1:0] sample_q_3;
  logic signed [5:0] reduction_high;
  logic signed [5:0] reduction_low;
  logic signed [SCALED_WIDTH-1:0] scaled_high_i;
  logic signed [SCALED_WIDTH-1:0] scaled_high_q;
  logic signed [LOW_WIDTH-1:0] scaled_low_i;
  logic signed [LOW_WIDTH-1:0] scaled_low_q;

  assign sample_i_3 = sample_3[31:16];
  assign sample_q_3 = sample_3[15:0];
  assign reduction_high = {1'b0, reduction_3[9:5]};
  assign reduction_low = {1'b0, reduction_3[4:0]};

  assign scaled_high_i = (SCALED_WIDTH'(sample_i_3) <<< 10) - ((sample_i_3 * reduction_high) <<< 5);
  assign scaled_high_q = (SCALED_WIDTH'(sample_q_3) <<< 10) - ((sample_q_3 * reduction_high) <<< 5);
  assign scaled_low_i = sample_i_3 * reduction_low;
  assign scaled_low_q = sample_q_3 * reduction_low;

  logic signed [SCALED_WIDTH-1:0] scaled_high_i_4;
  logic signed [SCALED_WIDTH-1:0] scaled_high_q_4;
  logic signed [LOW_WIDTH-1:0] scaled_low_i_4;
  logic signed [LOW_WIDTH-1:0] scaled_low_q_4;
  logic [2:0] antenna_4;
  logic [INDEX_WIDTH-1:0] index_4;

  always_ff @(posedge clk_pipe) begin
    scaled_high_i_4 <= scaled_high_i;
    scaled_high_q_4 <= scaled_high_q;
    scaled_low_i_4 <= scaled_low_i;
    scaled_low_q_4 <= scaled_low_q;
    antenna_4 <= antenna_3;
    index_4 <= index_3;
  end

  // stage 5: c and start index
  logic [WORD_WIDTH-1:0] coefficient;
  logic signed [SCALED_WIDTH-1:0] scaled_i;
  logic signed [SCALED_WIDTH-1:0] scaled_q;

  assign scaled_i = scaled_high_i_4 - SCALED_WIDTH'(scaled_low_i_4);
  assign scaled_q = scaled_high_q_4 - SCALED_WIDTH'(scaled_low_q_4);

  always_ff @(posedge clk_pipe) begin
    coefficient <= {SAMPLE_WIDTH'(scaled_i >>> FACTOR_WIDTH), SAMPLE_WIDTH'(scaled_q >>> FACTOR_WIDTH)};
    coefficient_antenna <= antenna_4;
    coefficient_start <= index_4 - INDEX_WIDTH'(TAPS / 2);
  end

  // c_I, c_I + c_Q and c_Q - c_I for the generators' three-multiplier product
  assign coefficient_i = coefficient[31:16];
  assign coefficient_sum = (SAMPLE_WIDTH+1)'($signed(coefficient[31:16])) + (SAMPLE_WIDTH+1)'($signed(coefficient[15:0]));
  assign coefficient_difference = (SAMPLE_WIDTH+1)'($signed(coefficient[15:0])) - (SAMPLE_WIDTH+1)'($signed(coefficient[31:16]));

endmodule
