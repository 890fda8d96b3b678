// Subtract and hard clip of one antenna.
// The delayed sample is registered as it leaves the delay line at stage 60,
// beside the sum of the generator products for it, and the subtract follows
// in the next stage. From stage 63 on it travels as sign and saturated magnitude. Above
// the clip level both halves are scaled by g = (C_e * R[i]) >> (2 + k),
// which truncates the magnitude. Each multiply takes two stages, reduced to
// two rows in the first and added in the second.
module cfr_cancel_clip
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // delay-line output, stage 60
  input  logic sample_valid,
  input  logic [WORD_WIDTH-1:0] sample,

  // generator products for the same sample, stage 60, zero where not applied
  input  logic [GENERATORS-1:0][2*PRODUCT_WIDTH-1:0] correction,

  // clip settings of the stage 63 cycle of the sample now at stage 64
  input  logic clip_en,
  input  logic [MAG_WIDTH-1:0] clip_limit,

  // stage 70 event and stage 71 output register
  output logic clipped,
  output logic out_valid,
  output logic [WORD_WIDTH-1:0] out_data
);

  localparam int FIRST_STAGE = 61;
  localparam int LAST_STAGE = 71;
  localparam int DIFFERENCE_WIDTH = SUM_WIDTH + 1;
  localparam int LIMIT_PRODUCT_WIDTH = MAG_WIDTH + RECIP_WIDTH;
  localparam int GAIN_WIDTH = FACTOR_WIDTH + 1;
  localparam int SCALED_WIDTH = MAG_WIDTH + GAIN_WIDTH;
  localparam logic [GAIN_WIDTH-1:0] UNITY_GAIN = GAIN_WIDTH'(1 << FACTOR_WIDTH);
  localparam logic [MAG_WIDTH-1:0] POSITIVE_LIMIT = 16'h7fff;
  localparam logic [MAG_WIDTH-1:0] NEGATIVE_LIMIT = 16'h8000;

  // stage valids, each one gating the register of the next stage
  logic [LAST_STAGE:FIRST_STAGE] valid;
  logic [LAST_STAGE:FIRST_STAGE] load;
  logic [LAST_STAGE:FIRST_STAGE] stage_clk;

  assign load = {valid[LAST_STAGE-1:FIRST_STAGE], sample_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= load;
    end
  end

  for (genvar stage = FIRST_STAGE; stage <= LAST_STAGE; stage++) begin : g_gate
    cfr_clock_gate u_gate (
      .clk(clk),
      .enable(load[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // stage 61: delayed sample and sum of products
  function automatic logic [SUM_WIDTH-1:0] correction_sum(input logic [GENERATORS-1:0][PRODUCT_WIDTH-1:0] products);
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int generator = 0; generator < GENERATORS; generator++) begin
      total = total + SUM_WIDTH'($signed(products[generator]));
    end
    return total;
  endfunction

  logic [GENERATORS-1:0][PRODUCT_WIDTH-1:0] correction_i;
  logic [GENERATORS-1:0][PRODUCT_WIDTH-1:0] correction_q;

  for (genvar generator = 0; generator < GENERATORS; generator++) begin : g_split
    assign correction_i[generator] = correction[generator][2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
    assign correction_q[generator] = correction[generator][PRODUCT_WIDTH-1:0];
  end

  logic [WORD_WIDTH-1:0] sample_61;
  logic [SUM_WIDTH-1:0] correction_i_61;
  logic [SUM_WIDTH-1:0] correction_q_61;

  always_ff @(posedge stage_clk[61]) begin
    sample_61 <= sample;
    correction_i_61 <= correction_sum(correction_i);
    correction_q_61 <= correction_sum(correction_q);
  end

  // stage 62: x - sum of products
  logic [DIFFERENCE_WIDTH-1:0] difference_i_62;
  logic [DIFFERENCE_WIDTH-1:0] difference_q_62;

  always_ff @(posedge stage_clk[62]) begin
    difference_i_62 <= DIFFERENCE_WIDTH'($signed(sample_61[31:16])) - DIFFERENCE_WIDTH'($signed(correction_i_61));
    difference_q_62 <= DIFFERENCE_WIDTH'($signed(sample_61[15:0])) - DIFFERENCE_WIDTH'($signed(correction_q_61));
  end

  // stage 63: saturate to 16 bits, as sign and magnitude
  // A negative difference saturates at a magnitude of 32768, a positive one
  // at 32767, so the sign and magnitude still describe sat16(x - sum).
  function automatic logic [MAG_WIDTH:0] saturated_magnitude(input logic [DIFFERENCE_WIDTH-1:0] difference);
    logic negative;
    logic overflow;
    logic [MAG_WIDTH-1:0] negated;
    negative = difference[DIFFERENCE_WIDTH-1];
    negated = MAG_WIDTH'(-difference[MAG_WIDTH-1:0]);
    if (negative) begin
      overflow = !(&difference[DIFFERENCE_WIDTH-1:SAMPLE_WIDTH-1]);
      return {1'b1, overflow ? NEGATIVE_LIMIT : negated};
    end
    overflow = |difference[DIFFERENCE_WIDTH-1:SAMPLE_WIDTH-1];
    return {1'b0, overflow ? POSITIVE_LIMIT : difference[MAG_WIDTH-1:0]};
  endfunction

  logic sign_i_63;
  logic sign_q_63;
  logic [MAG_WIDTH-1:0] magnitude_i_63;
  logic [MAG_WIDTH-1:0] magnitude_q_63;

  always_ff @(posedge stage_clk[63]) begin
    {sign_i_63, magnitude_i_63} <= saturated_magnitude(difference_i_62);
    {sign_q_63, magnitude_q_63} <= saturated_magnitude(difference_q_62);
  end

  // stage 64: magnitude estimate
  logic [MAG_WIDTH-1:0] estimate_64;
  logic sign_i_64;
  logic sign_q_64;
  logic [MAG_WIDTH-1:0] magnitude_i_64;
  logic [MAG_WIDTH-1:0] magnitude_q_64;

  always_ff @(posedge stage_clk[64]) begin
    estimate_64 <= magnitude_estimate(magnitude_i_63, magnitude_q_63);
    sign_i_64 <= sign_i_63;
    sign_q_64 <= sign_q_63;
    magnitude_i_64 <= magnitude_i_63;
    magnitude_q_64 <= magnitude_q_63;
  end

  // stage 65: clip decision, leading one and table index
  // The limit is copied here with the sample, so the multiplier reads a
  // register of its own clip rather than the shared delayed copy.
  logic [3:0] exponent;

  assign exponent = magnitude_exponent(estimate_64);

  logic clip_65;
  logic [MAG_WIDTH-1:0] limit_65;
  logic [6:0] recip_index_65;
  logic [3:0] exponent_65;
  logic sign_i_65;
  logic sign_q_65;
  logic [MAG_WIDTH-1:0] magnitude_i_65;
  logic [MAG_WIDTH-1:0] magnitude_q_65;

  always_ff @(posedge stage_clk[65]) begin
    clip_65 <= clip_en && (estimate_64 > clip_limit);
    limit_65 <= clip_limit;
    recip_index_65 <= recip_index(estimate_64, exponent);
    exponent_65 <= exponent;
    sign_i_65 <= sign_i_64;
    sign_q_65 <= sign_q_64;
    magnitude_i_65 <= magnitude_i_64;
    magnitude_q_65 <= magnitude_q_64;
  end

  // stage 66: reciprocal
  logic [RECIP_WIDTH-1:0] recip;

  cfr_recip_table u_recip (
    .index(recip_index_65),
    .recip(recip)
  );

  logic clip_66;
  logic [MAG_WIDTH-1:0] limit_66;
  logic [RECIP_WIDTH-1:0] recip_66;
  logic [3:0] exponent_66;
  logic sign_i_66;
  logic sign_q_66;
  logic [MAG_WIDTH-1:0] magnitude_i_66;
  logic [MAG_WIDTH-1:0] magnitude_q_66;

  always_ff @(posedge stage_clk[66]) begin
    clip_66 <= clip_65;
    limit_66 <= limit_65;
    recip_66 <= recip;
    exponent_66 <= exponent_65;
    sign_i_66 <= sign_i_65;
    sign_q_66 <= sign_q_65;
    magnitude_i_66 <= magnitude_i_65;
    magnitude_q_66 <= magnitude_q_65;
  end

  // stage 67: C_e * R as two rows
  logic [15:0][31:0] limit_rows;
  logic [1:0][31:0] limit_pair;

  always_comb begin
    limit_rows = '0;
    for (int bit_index = 0; bit_index < RECIP_WIDTH; bit_index++) begin
      if (recip_66[bit_index]) begin
        limit_rows[bit_index] = 32'(limit_66) << bit_index;
      end
    end
  end

  assign limit_pair = carry_save_reduce(limit_rows, RECIP_WIDTH);

  logic clip_67;
  logic [1:0][LIMIT_PRODUCT_WIDTH-1:0] limit_pair_67;
  logic [3:0] exponent_67;
  logic sign_i_67;
  logic sign_q_67;
  logic [MAG_WIDTH-1:0] magnitude_i_67;
  logic [MAG_WIDTH-1:0] magnitude_q_67;

  always_ff @(posedge stage_clk[67]) begin
    clip_67 <= clip_66;
    limit_pair_67[0] <= limit_pair[0][LIMIT_PRODUCT_WIDTH-1:0];
    limit_pair_67[1] <= limit_pair[1][LIMIT_PRODUCT_WIDTH-1:0];
    exponent_67 <= exponent_66;
    sign_i_67 <= sign_i_66;
    sign_q_67 <= sign_q_66;
    magnitude_i_67 <= magnitude_i_66;
    magnitude_q_67 <= magnitude_q_66;
  end

  // stage 68: C_e * R
  logic clip_68;
  logic [LIMIT_PRODUCT_WIDTH-1:0] limit_product_68;
  logic [3:0] exponent_68;
  logic sign_i_68;
  logic sign_q_68;
  logic [MAG_WIDTH-1:0] magnitude_i_68;
  logic [MAG_WIDTH-1:0] magnitude_q_68;

  always_ff @(posedge stage_clk[68]) begin
    clip_68 <= clip_67;
    limit_product_68 <= limit_pair_67[0] + limit_pair_67[1];
    exponent_68 <= exponent_67;
    sign_i_68 <= sign_i_67;
    sign_q_68 <= sign_q_67;
    magnitude_i_68 <= magnitude_i_67;
    magnitude_q_68 <= magnitude_q_67;
  end

  // stage 69: gain, unity when not clipped
  // Above the clip level the gain is below 1024 by construction of the
  // table, so the clamp to 1023 needs no logic.
  logic [FACTOR_WIDTH-1:0] limit_gain;

  assign limit_gain = FACTOR_WIDTH'(limit_product_68 >> (5'(exponent_68) + 5'd2));

  logic clip_69;
  logic [GAIN_WIDTH-1:0] gain_69;
  logic sign_i_69;
  logic sign_q_69;
  logic [MAG_WIDTH-1:0] magnitude_i_69;
  logic [MAG_WIDTH-1:0] magnitude_q_69;

  always_ff @(posedge stage_clk[69]) begin
    clip_69 <= clip_68;
    gain_69 <= clip_68 ? GAIN_WIDTH'(limit_gain) : UNITY_GAIN;
    sign_i_69 <= sign_i_68;
    sign_q_69 <= sign_q_68;
    magnitude_i_69 <= magnitude_i_68;
    magnitude_q_69 <= magnitude_q_68;
  end

  // stage 70: |y| * g as two rows for each half
  logic [15:0][31:0] scaled_rows_i;
  logic [15:0][31:0] scaled_rows_q;
  logic [1:0][31:0] scaled_pair_i;
  logic [1:0][31:0] scaled_pair_q;

  always_comb begin
    scaled_rows_i = '0;
    scaled_rows_q = '0;
    for (int bit_index = 0; bit_index < GAIN_WIDTH; bit_index++) begin
      if (gain_69[bit_index]) begin
        scaled_rows_i[bit_index] = 32'(magnitude_i_69) << bit_index;
        scaled_rows_q[bit_index] = 32'(magnitude_q_69) << bit_index;
      end
    end
  end

  assign scaled_pair_i = carry_save_reduce(scaled_rows_i, GAIN_WIDTH);
  assign scaled_pair_q = carry_save_reduce(scaled_rows_q, GAIN_WIDTH);

  logic clip_70;
  logic sign_i_70;
  logic sign_q_70;
  logic [1:0][SCALED_WIDTH-1:0] scaled_i_70;
  logic [1:0][SCALED_WIDTH-1:0] scaled_q_70;

  always_ff @(posedge stage_clk[70]) begin
    clip_70 <= clip_69;
    sign_i_70 <= sign_i_69;
    sign_q_70 <= sign_q_69;
    scaled_i_70[0] <= scaled_pair_i[0][SCALED_WIDTH-1:0];
    scaled_q_70[0] <= scaled_pair_q[0][SCALED_WIDTH-1:0];
    scaled_i_70[1] <= scaled_pair_i[1][SCALED_WIDTH-1:0];
    scaled_q_70[1] <= scaled_pair_q[1][SCALED_WIDTH-1:0];
  end

  assign clipped = valid[70] && clip_70;

  // stage 71: >> 10 and the sign, into the output register
  // A negative result is formed as (1023 - S) >> 10 with S = |y| * g, which
  // is -(S >> 10). Inverting both rows and adding 1025 gives it in the same
  // adder as the positive case, without a separate negation.
  function automatic logic [SAMPLE_WIDTH-1:0] signed_result(
    input logic sign,
    input logic [1:0][SCALED_WIDTH-1:0] scaled
  );
    // verilator lint_off UNUSEDSIGNAL
    logic [SCALED_WIDTH-1:0] total;
    // verilator lint_on UNUSEDSIGNAL
    total = (scaled[0] ^ {SCALED_WIDTH{sign}}) + (scaled[1] ^ {SCALED_WIDTH{sign}}) + (sign ? SCALED_WIDTH'(1025) : '0);
    return total[FACTOR_WIDTH +: SAMPLE_WIDTH];
  endfunction

  always_ff @(posedge stage_clk[71]) begin
    out_data <= {signed_result(sign_i_70, scaled_i_70), signed_result(sign_q_70, scaled_q_70)};
  end

  assign out_valid = valid[71];

endmodule
