// Subtract and hard clip of one antenna.
// The delayed sample comes out of the delay line at stage 64, together with
// the products of every generator, and leaves the subtract saturated. From
// stage 66 on it travels as sign and magnitude. Above the clip level both
// halves are scaled by g = (C_e * R[i]) >> (2 + k), which truncates the
// magnitude.
module cfr_cancel_clip
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // delay-line output, stage 64
  input  logic sample_valid,
  input  logic [WORD_WIDTH-1:0] sample,

  // generator products for the same sample, zero where not applied
  input  logic [GENERATORS-1:0][2*PRODUCT_WIDTH-1:0] correction,

  // clip settings of the stage 63 cycle of the sample now at stage 66
  input  logic clip_en,
  input  logic [MAG_WIDTH-1:0] clip_limit,

  // stage 70 event and stage 71 output register
  output logic clipped,
  output logic out_valid,
  output logic [WORD_WIDTH-1:0] out_data
);

  localparam int FIRST_STAGE = 65;
  localparam int LAST_STAGE = 71;
  localparam int DIFFERENCE_WIDTH = SUM_WIDTH + 1;
  localparam int PARTIAL_WIDTH = MAG_WIDTH + 6;
  localparam int LIMIT_PRODUCT_WIDTH = MAG_WIDTH + RECIP_WIDTH;
  localparam int GAIN_WIDTH = FACTOR_WIDTH + 1;
  localparam int SCALED_WIDTH = SAMPLE_WIDTH + GAIN_WIDTH;
  localparam logic [GAIN_WIDTH-1:0] UNITY_GAIN = GAIN_WIDTH'(1 << FACTOR_WIDTH);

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

  // stage 65: subtract and saturate
  function automatic logic [SAMPLE_WIDTH-1:0] cancelled(
    input logic [SAMPLE_WIDTH-1:0] value,
    input logic [GENERATORS-1:0][PRODUCT_WIDTH-1:0] products
  );
    logic [DIFFERENCE_WIDTH-1:0] difference;
    logic [DIFFERENCE_WIDTH-SAMPLE_WIDTH:0] upper;
    difference = DIFFERENCE_WIDTH'($signed(value));
    for (int generator = 0; generator < GENERATORS; generator++) begin
      difference = difference - DIFFERENCE_WIDTH'($signed(products[generator]));
    end
    upper = difference[DIFFERENCE_WIDTH-1:SAMPLE_WIDTH-1];
    if ((upper == '0) || (upper == '1)) begin
      return difference[SAMPLE_WIDTH-1:0];
    end
    return {difference[DIFFERENCE_WIDTH-1], {(SAMPLE_WIDTH-1){!difference[DIFFERENCE_WIDTH-1]}}};
  endfunction

  logic [GENERATORS-1:0][PRODUCT_WIDTH-1:0] correction_i;
  logic [GENERATORS-1:0][PRODUCT_WIDTH-1:0] correction_q;

  for (genvar generator = 0; generator < GENERATORS; generator++) begin : g_split
    assign correction_i[generator] = correction[generator][2*PRODUCT_WIDTH-1:PRODUCT_WIDTH];
    assign correction_q[generator] = correction[generator][PRODUCT_WIDTH-1:0];
  end

  logic [WORD_WIDTH-1:0] sample_65;

  always_ff @(posedge stage_clk[65]) begin
    sample_65 <= {cancelled(sample[31:16], correction_i), cancelled(sample[15:0], correction_q)};
  end

  // stage 66: magnitude estimate, sign and magnitude
  logic [MAG_WIDTH-1:0] estimate_66;
  logic sign_i_66;
  logic sign_q_66;
  logic [MAG_WIDTH-1:0] magnitude_i_66;
  logic [MAG_WIDTH-1:0] magnitude_q_66;

  logic [MAG_WIDTH-1:0] magnitude_i;
  logic [MAG_WIDTH-1:0] magnitude_q;

  assign magnitude_i = sample_magnitude(sample_65[31:16]);
  assign magnitude_q = sample_magnitude(sample_65[15:0]);

  always_ff @(posedge stage_clk[66]) begin
    estimate_66 <= magnitude_estimate(magnitude_i, magnitude_q);
    sign_i_66 <= sample_65[31];
    sign_q_66 <= sample_65[15];
    magnitude_i_66 <= magnitude_i;
    magnitude_q_66 <= magnitude_q;
  end

  // stage 67: clip decision and reciprocal
  // The limit is copied here with the sample, so the multiplier reads a
  // register of its own clip rather than the shared delayed copy.
  logic [3:0] exponent;
  logic [RECIP_WIDTH-1:0] recip;

  assign exponent = magnitude_exponent(estimate_66);

  cfr_recip_table u_recip (
    .index(recip_index(estimate_66, exponent)),
    .recip(recip)
  );

  logic clip_67;
  logic [MAG_WIDTH-1:0] limit_67;
  logic [RECIP_WIDTH-1:0] recip_67;
  logic [3:0] exponent_67;
  logic sign_i_67;
  logic sign_q_67;
  logic [MAG_WIDTH-1:0] magnitude_i_67;
  logic [MAG_WIDTH-1:0] magnitude_q_67;

  always_ff @(posedge stage_clk[67]) begin
    clip_67 <= clip_en && (estimate_66 > clip_limit);
    limit_67 <= clip_limit;
    recip_67 <= recip;
    exponent_67 <= exponent;
    sign_i_67 <= sign_i_66;
    sign_q_67 <= sign_q_66;
    magnitude_i_67 <= magnitude_i_66;
    magnitude_q_67 <= magnitude_q_66;
  end

  // stage 68: C_e * R in two halves of R
  logic clip_68;
  logic [PARTIAL_WIDTH-1:0] partial_low_68;
  logic [PARTIAL_WIDTH-1:0] partial_high_68;
  logic [3:0] exponent_68;
  logic sign_i_68;
  logic sign_q_68;
  logic [MAG_WIDTH-1:0] magnitude_i_68;
  logic [MAG_WIDTH-1:0] magnitude_q_68;

  always_ff @(posedge stage_clk[68]) begin
    clip_68 <= clip_67;
    partial_low_68 <= limit_67 * recip_67[5:0];
    partial_high_68 <= limit_67 * recip_67[11:6];
    exponent_68 <= exponent_67;
    sign_i_68 <= sign_i_67;
    sign_q_68 <= sign_q_67;
    magnitude_i_68 <= magnitude_i_67;
    magnitude_q_68 <= magnitude_q_67;
  end

  // stage 69: gain, unity when not clipped
  // Above the clip level the gain is below 1024 by construction of the
  // table, so the clamp to 1023 needs no logic.
  logic [LIMIT_PRODUCT_WIDTH-1:0] limit_product;
  logic [FACTOR_WIDTH-1:0] limit_gain;

  assign limit_product = {partial_high_68, 6'b000000} + LIMIT_PRODUCT_WIDTH'(partial_low_68);
  assign limit_gain = FACTOR_WIDTH'(limit_product >> (5'(exponent_68) + 5'd2));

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

  // stage 70: |y| * g in two halves of g
  logic clip_70;
  logic sign_i_70;
  logic sign_q_70;
  logic [MAG_WIDTH+5:0] scaled_high_i_70;
  logic [MAG_WIDTH+5:0] scaled_high_q_70;
  logic [MAG_WIDTH+4:0] scaled_low_i_70;
  logic [MAG_WIDTH+4:0] scaled_low_q_70;

  always_ff @(posedge stage_clk[70]) begin
    clip_70 <= clip_69;
    sign_i_70 <= sign_i_69;
    sign_q_70 <= sign_q_69;
    scaled_high_i_70 <= magnitude_i_69 * gain_69[10:5];
    scaled_high_q_70 <= magnitude_q_69 * gain_69[10:5];
    scaled_low_i_70 <= magnitude_i_69 * gain_69[4:0];
    scaled_low_q_70 <= magnitude_q_69 * gain_69[4:0];
  end

  assign clipped = valid[70] && clip_70;

  // stage 71: >> 10 and the sign, into the output register
  // A negative result is formed as (1023 - S) >> 10 with S = |y| * g, which
  // is -(S >> 10). Inverting both partial sums and adding 1025 gives it in
  // the same adder as the positive case, without a separate negation.
  function automatic logic [SAMPLE_WIDTH-1:0] signed_result(
    input logic sign,
    input logic [MAG_WIDTH+5:0] scaled_high,
    input logic [MAG_WIDTH+4:0] scaled_low
  );
    logic [SCALED_WIDTH:0] high_term;
    logic [SCALED_WIDTH:0] low_term;
    logic [SCALED_WIDTH:0] total;
    high_term = {1'b0, scaled_high, 5'b00000} ^ {(SCALED_WIDTH+1){sign}};
    low_term = (SCALED_WIDTH+1)'(scaled_low) ^ {(SCALED_WIDTH+1){sign}};
    total = high_term + low_term + (sign ? (SCALED_WIDTH+1)'(1025) : '0);
    return SAMPLE_WIDTH'(total >> FACTOR_WIDTH);
  endfunction

  always_ff @(posedge stage_clk[71]) begin
    out_data <= {signed_result(sign_i_70, scaled_high_i_70, scaled_low_i_70),
                 signed_result(sign_q_70, scaled_high_q_70, scaled_low_q_70)};
  end

  assign out_valid = valid[71];

endmodule
