// Coefficient unit.
// For the requested peak we form p = (T * R[i]) >> (2 + k) from the
// reciprocal of its magnitude, and scale the peak by f = 1024 - max(p, 1),
// which equals min(1023, 1024 - p). The unit takes the request in cycle q
// and holds c = f * x >> 10 with the antenna and start index from q + 5.
// Both products are reduced in carry-save form in one stage and added in the
// next.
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
  output logic [SAMPLE_WIDTH:0] coefficient_negated_sum,
  output logic [SAMPLE_WIDTH:0] coefficient_difference,
  output logic [2:0] coefficient_antenna,
  output logic [INDEX_WIDTH-1:0] coefficient_start
);

  localparam int REDUCTION_WIDTH = 27;
  localparam int REDUCTION_SHIFT = 17;
  localparam int SCALED_WIDTH = 27;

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

  // stage 1: leading one, reciprocal and T aligned to it
  // T is shifted left by 15 - k rather than the product right by 2 + k, so
  // p lands in bits 26:17 of the product and no shift follows the add.
  logic [3:0] exponent;
  logic [RECIP_WIDTH-1:0] recip;

  assign exponent = magnitude_exponent(request_mag);

  cfr_recip_table u_recip (
    .index(recip_index(request_mag, exponent)),
    .recip(recip)
  );

  logic [RECIP_WIDTH-1:0] recip_1;
  logic [REDUCTION_WIDTH-1:0] threshold_1;
  logic [WORD_WIDTH-1:0] sample_1;
  logic [2:0] antenna_1;
  logic [INDEX_WIDTH-1:0] index_1;

  always_ff @(posedge clk_pipe) begin
    recip_1 <= recip;
    threshold_1 <= REDUCTION_WIDTH'(request_threshold) << (4'd15 - exponent);
    sample_1 <= request_sample;
    antenna_1 <= request_antenna;
    index_1 <= request_index;
  end

  // stage 2: T * R as two rows
  logic [15:0][31:0] threshold_rows;
  logic [1:0][31:0] threshold_pair;

  always_comb begin
    threshold_rows = '0;
    for (int bit_index = 0; bit_index < RECIP_WIDTH; bit_index++) begin
      if (recip_1[bit_index]) begin
        threshold_rows[bit_index] = 32'(threshold_1) << bit_index;
      end
    end
  end

  assign threshold_pair = carry_save_reduce(threshold_rows, RECIP_WIDTH);

  logic [1:0][REDUCTION_WIDTH-1:0] threshold_product_2;
  logic [WORD_WIDTH-1:0] sample_2;
  logic [2:0] antenna_2;
  logic [INDEX_WIDTH-1:0] index_2;

  always_ff @(posedge clk_pipe) begin
    threshold_product_2[0] <= threshold_pair[0][REDUCTION_WIDTH-1:0];
    threshold_product_2[1] <= threshold_pair[1][REDUCTION_WIDTH-1:0];
    sample_2 <= sample_1;
    antenna_2 <= antenna_1;
    index_2 <= index_1;
  end

  // stage 3: p, taken as 1 when 0, and -x
  // verilator lint_off UNUSEDSIGNAL
  logic [REDUCTION_WIDTH-1:0] threshold_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [FACTOR_WIDTH-1:0] reduction;

  assign threshold_product = threshold_product_2[0] + threshold_product_2[1];
  assign reduction = threshold_product[REDUCTION_SHIFT +: FACTOR_WIDTH];

  logic [FACTOR_WIDTH-1:0] reduction_3;
  logic [SAMPLE_WIDTH-1:0] sample_i_3;
  logic [SAMPLE_WIDTH-1:0] sample_q_3;
  logic [SAMPLE_WIDTH:0] negated_i_3;
  logic [SAMPLE_WIDTH:0] negated_q_3;
  logic [2:0] antenna_3;
  logic [INDEX_WIDTH-1:0] index_3;

  always_ff @(posedge clk_pipe) begin
    reduction_3 <= {reduction[FACTOR_WIDTH-1:1], reduction[0] || (reduction[FACTOR_WIDTH-1:1] == '0)};
    sample_i_3 <= sample_2[31:16];
    sample_q_3 <= sample_2[15:0];
    negated_i_3 <= -(SAMPLE_WIDTH+1)'($signed(sample_2[31:16]));
    negated_q_3 <= -(SAMPLE_WIDTH+1)'($signed(sample_2[15:0]));
    antenna_3 <= antenna_2;
    index_3 <= index_2;
  end

  // stage 4: x * 1024 - x * p as two rows for each half
  logic [15:0][31:0] scaled_rows_i;
  logic [15:0][31:0] scaled_rows_q;
  logic [1:0][31:0] scaled_pair_i;
  logic [1:0][31:0] scaled_pair_q;

  always_comb begin
    scaled_rows_i = '0;
    scaled_rows_q = '0;
    for (int bit_index = 0; bit_index < FACTOR_WIDTH; bit_index++) begin
      if (reduction_3[bit_index]) begin
        scaled_rows_i[bit_index] = 32'($signed(negated_i_3)) << bit_index;
        scaled_rows_q[bit_index] = 32'($signed(negated_q_3)) << bit_index;
      end
    end
    scaled_rows_i[FACTOR_WIDTH] = 32'($signed(sample_i_3)) << FACTOR_WIDTH;
    scaled_rows_q[FACTOR_WIDTH] = 32'($signed(sample_q_3)) << FACTOR_WIDTH;
  end

  assign scaled_pair_i = carry_save_reduce(scaled_rows_i, FACTOR_WIDTH + 1);
  assign scaled_pair_q = carry_save_reduce(scaled_rows_q, FACTOR_WIDTH + 1);

  logic [1:0][SCALED_WIDTH-1:0] scaled_i_4;
  logic [1:0][SCALED_WIDTH-1:0] scaled_q_4;
  logic [2:0] antenna_4;
  logic [INDEX_WIDTH-1:0] index_4;

  always_ff @(posedge clk_pipe) begin
    scaled_i_4[0] <= scaled_pair_i[0][SCALED_WIDTH-1:0];
    scaled_q_4[0] <= scaled_pair_q[0][SCALED_WIDTH-1:0];
    scaled_i_4[1] <= scaled_pair_i[1][SCALED_WIDTH-1:0];
    scaled_q_4[1] <= scaled_pair_q[1][SCALED_WIDTH-1:0];
    antenna_4 <= antenna_3;
    index_4 <= index_3;
  end

  // stage 5: c and start index
  // verilator lint_off UNUSEDSIGNAL
  logic [SCALED_WIDTH-1:0] scaled_i;
  logic [SCALED_WIDTH-1:0] scaled_q;
  // verilator lint_on UNUSEDSIGNAL
  logic [WORD_WIDTH-1:0] coefficient;

  assign scaled_i = scaled_i_4[0] + scaled_i_4[1];
  assign scaled_q = scaled_q_4[0] + scaled_q_4[1];

  always_ff @(posedge clk_pipe) begin
    coefficient <= {scaled_i[FACTOR_WIDTH +: SAMPLE_WIDTH], scaled_q[FACTOR_WIDTH +: SAMPLE_WIDTH]};
    coefficient_antenna <= antenna_4;
    coefficient_start <= index_4 - INDEX_WIDTH'(TAPS / 2);
  end

  // c_I, -(c_I + c_Q) and c_Q - c_I for the generators' three-multiplier product
  assign coefficient_i = coefficient[31:16];
  assign coefficient_negated_sum = -(SAMPLE_WIDTH+1)'($signed(coefficient[31:16])) - (SAMPLE_WIDTH+1)'($signed(coefficient[15:0]));
  assign coefficient_difference = (SAMPLE_WIDTH+1)'($signed(coefficient[15:0])) - (SAMPLE_WIDTH+1)'($signed(coefficient[31:16]));

endmodule
