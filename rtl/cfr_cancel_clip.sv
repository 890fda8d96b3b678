// Subtract and hard clip of one antenna.
// The delayed sample waits five stages for the crossbar sum, is subtracted
// and saturated, and from stage 63 on travels as sign and magnitude. The
// clip estimates its magnitude, and above the clip level scales both halves
// by g = (C_e * R[i]) >> (2 + k), truncating the magnitude. The clip level
// comes from a shared delay in the control unit, so every sample uses the
// one that was set while it was at stage 63.
module cfr_cancel_clip
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // delay-line read port, stage 56
  input  logic read_valid,
  input  logic [WORD_WIDTH-1:0] read_data,

  // crossbar sum for the sample at stage 60
  input  logic [2*SUM_WIDTH-1:0] correction,

  // clip settings of the stage 63 cycle
  input  logic clip_en,
  input  logic [MAG_WIDTH-1:0] clip_limit_compare,
  input  logic [MAG_WIDTH-1:0] clip_limit_scale,

  // stage 70 event and stage 71 output register
  output logic clipped,
  output logic out_valid,
  output logic [WORD_WIDTH-1:0] out_data
);

  localparam int FIRST_STAGE = 57;
  localparam int LAST_STAGE = 71;
  localparam int PARTIAL_WIDTH = MAG_WIDTH + 6;
  localparam int PRODUCT_WIDTH_FULL = MAG_WIDTH + RECIP_WIDTH;
  localparam int GAIN_WIDTH = FACTOR_WIDTH + 1;
  localparam int SCALED_WIDTH = SAMPLE_WIDTH + GAIN_WIDTH;
  localparam logic [GAIN_WIDTH-1:0] UNITY_GAIN = GAIN_WIDTH'(1 << FACTOR_WIDTH);

  // stage valids, each one gating the register of the next stage
  logic [LAST_STAGE:FIRST_STAGE] valid;
  logic [LAST_STAGE:FIRST_STAGE] load;
  logic [LAST_STAGE:FIRST_STAGE] stage_clk;

  assign load = {valid[LAST_STAGE-1:FIRST_STAGE], read_valid};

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

  // stages 57 to 61: sample waits for the crossbar sum
  logic [WORD_WIDTH-1:0] sample_57;
  logic [WORD_WIDTH-1:0] sample_58;
  logic [WORD_WIDTH-1:0] sample_59;
  logic [WORD_WIDTH-1:0] sample_60;
  logic [WORD_WIDTH-1:0] sample_61;
  logic [2*SUM_WIDTH-1:0] correction_61;

  always_ff @(posedge stage_clk[57]) begin
    sample_57 <= read_data;
  end

  always_ff @(posedge stage_clk[58]) begin
    sample_58 <= sample_57;
  end

  always_ff @(posedge stage_clk[59]) begin
    sample_59 <= sample_58;
  end

  always_ff @(posedge stage_clk[60]) begin
    sample_60 <= sample_59;
  end

  always_ff @(posedge stage_clk[61]) begin
    sample_61 <= sample_60;
    correction_61 <= correction;
  end

  // stage 62: subtract
  logic signed [SUM_WIDTH:0] difference_i_62;
  logic signed [SUM_WIDTH:0] difference_q_62;

  always_ff @(posedge stage_clk[62]) begin
    difference_i_62 <= (SUM_WIDTH+1)'($signed(sample_61[31:16])) - (SUM_WIDTH+1)'($signed(correction_61[2*SUM_WIDTH-1:SUM_WIDTH]));
    difference_q_62 <= (SUM_WIDTH+1)'($signed(sample_61[15:0])) - (SUM_WIDTH+1)'($signed(correction_61[SUM_WIDTH-1:0]));
  end

  // stage 63: saturate to 16 bits, as sign and magnitude
  function automatic logic [MAG_WIDTH-1:0] saturated_magnitude(input logic signed [SUM_WIDTH:0] value);
    logic signed [SUM_WIDTH:0] negated;
    negated = -value;
    if (value >= 0) begin
      return (value > (SUM_WIDTH+1)'(32767)) ? MAG_WIDTH'(32767) : value[MAG_WIDTH-1:0];
    end
    return (negated > (SUM_WIDTH+1)'(32768)) ? MAG_WIDTH'(32768) : negated[MAG_WIDTH-1:0];
  endfunction

  logic sign_i_63;
  logic sign_q_63;
  logic [MAG_WIDTH-1:0] magnitude_i_63;
  logic [MAG_WIDTH-1:0] magnitude_q_63;

  always_ff @(posedge stage_clk[63]) begin
    sign_i_63 <= difference_i_62[SUM_WIDTH];
    sign_q_63 <= difference_q_62[SUM_WIDTH];
    magnitude_i_63 <= saturated_magnitude(difference_i_62);
    magnitude_q_63 <= saturated_magnitude(difference_q_62);
  end

  // stage 64: magnitude estimate, both orders in parallel with the compare
  logic [MAG_WIDTH+2:0] estimate_i_larger;
  logic [MAG_WIDTH+2:0] estimate_q_larger;

  assign estimate_i_larger = {magnitude_i_63, 3'b000} + {2'b00, magnitude_q_63, 1'b0} + {3'b000, magnitude_q_63};
  assign estimate_q_larger = {magnitude_q_63, 3'b000} + {2'b00, magnitude_i_63, 1'b0} + {3'b000, magnitude_i_63};

  logic [MAG_WIDTH-1:0] estimate_64;
  logic sign_i_64;
  logic sign_q_64;
  logic [MAG_WIDTH-1:0] magnitude_i_64;
  logic [MAG_WIDTH-1:0] magnitude_q_64;

  always_ff @(posedge stage_clk[64]) begin
    estimate_64 <= (magnitude_i_63 >= magnitude_q_63) ? estimate_i_larger[MAG_WIDTH+2:3] : estimate_q_larger[MAG_WIDTH+2:3];
    sign_i_64 <= sign_i_63;
    sign_q_64 <= sign_q_63;
    magnitude_i_64 <= magnitude_i_63;
    magnitude_q_64 <= magnitude_q_63;
  end

  // stage 65: clip decision and leading one
  logic [3:0] exponent;
  logic [MAG_WIDTH-1:0] normalized;

  always_comb begin
    exponent = '0;
    for (int position = 1; position < MAG_WIDTH; position++) begin
      if (estimate_64[position]) begin
        exponent = 4'(position);
      end
    end
  end

  assign normalized = estimate_64 << (4'(MAG_WIDTH - 1) - exponent);

  logic clip_65;
  logic [3:0] exponent_65;
  logic [6:0] fraction_65;
  logic sign_i_65;
  logic sign_q_65;
  logic [MAG_WIDTH-1:0] magnitude_i_65;
  logic [MAG_WIDTH-1:0] magnitude_q_65;

  always_ff @(posedge stage_clk[65]) begin
    clip_65 <= clip_en && (estimate_64 > clip_limit_compare);
    exponent_65 <= exponent;
    fraction_65 <= normalized[MAG_WIDTH-2 -: 7];
    sign_i_65 <= sign_i_64;
    sign_q_65 <= sign_q_64;
    magnitude_i_65 <= magnitude_i_64;
    magnitude_q_65 <= magnitude_q_64;
  end

  // stage 66: reciprocal
  logic [RECIP_WIDTH-1:0] recip;

  cfr_recip_table u_recip (
    .index(fraction_65),
    .recip(recip)
  );

  logic clip_66;
  logic [RECIP_WIDTH-1:0] recip_66;
  logic [3:0] exponent_66;
  logic sign_i_66;
  logic sign_q_66;
  logic [MAG_WIDTH-1:0] magnitude_i_66;
  logic [MAG_WIDTH-1:0] magnitude_q_66;

  always_ff @(posedge stage_clk[66]) begin
    clip_66 <= clip_65;
    recip_66 <= recip;
    exponent_66 <= exponent_65;
    sign_i_66 <= sign_i_65;
    sign_q_66 <= sign_q_65;
    magnitude_i_66 <= magnitude_i_65;
    magnitude_q_66 <= magnitude_q_65;
  end

  // stage 67: C_e * R in two halves of R
  logic clip_67;
  logic [PARTIAL_WIDTH-1:0] partial_low_67;
  logic [PARTIAL_WIDTH-1:0] partial_high_67;
  logic [3:0] exponent_67;
  logic sign_i_67;
  logic sign_q_67;
  logic [MAG_WIDTH-1:0] magnitude_i_67;
  logic [MAG_WIDTH-1:0] magnitude_q_67;

  always_ff @(posedge stage_clk[67]) begin
    clip_67 <= clip_66;
    partial_low_67 <= clip_limit_scale * recip_66[5:0];
    partial_high_67 <= clip_limit_scale * recip_66[11:6];
    exponent_67 <= exponent_66;
    sign_i_67 <= sign_i_66;
    sign_q_67 <= sign_q_66;
    magnitude_i_67 <= magnitude_i_66;
    magnitude_q_67 <= magnitude_q_66;
  end

  // stage 68: gain, unity when not clipped
  // Above the clip level the gain is below 1024 by construction of the
  // table, so the clamp to 1023 needs no logic.
  logic [PRODUCT_WIDTH_FULL-1:0] limit_product;
  logic [PRODUCT_WIDTH_FULL-1:0] shifted_product;

  assign limit_product = {partial_high_67, 6'b000000} + PRODUCT_WIDTH_FULL'(partial_low_67);
  assign shifted_product = limit_product >> (5'(exponent_67) + 5'd2);

  logic clip_68;
  logic [GAIN_WIDTH-1:0] gain_68;
  logic sign_i_68;
  logic sign_q_68;
  logic [MAG_WIDTH-1:0] magnitude_i_68;
  logic [MAG_WIDTH-1:0] magnitude_q_68;

  always_ff @(posedge stage_clk[68]) begin
    clip_68 <= clip_67;
    gain_68 <= clip_67 ? {1'b0, shifted_product[FACTOR_WIDTH-1:0]} : UNITY_GAIN;
    sign_i_68 <= sign_i_67;
    sign_q_68 <= sign_q_67;
    magnitude_i_68 <= magnitude_i_67;
    magnitude_q_68 <= magnitude_q_67;
  end

  // stage 69: |y| * g in two halves of g
  logic clip_69;
  logic sign_i_69;
  logic sign_q_69;
  logic [MAG_WIDTH+5:0] scaled_high_i_69;
  logic [MAG_WIDTH+5:0] scaled_high_q_69;
  logic [MAG_WIDTH+4:0] scaled_low_i_69;
  logic [MAG_WIDTH+4:0] scaled_low_q_69;

  always_ff @(posedge stage_clk[69]) begin
    clip_69 <= clip_68;
    sign_i_69 <= sign_i_68;
    sign_q_69 <= sign_q_68;
    scaled_high_i_69 <= magnitude_i_68 * gain_68[10:5];
    scaled_high_q_69 <= magnitude_q_68 * gain_68[10:5];
    scaled_low_i_69 <= magnitude_i_68 * gain_68[4:0];
    scaled_low_q_69 <= magnitude_q_68 * gain_68[4:0];
  end

  // stage 70: >> 10 and the sign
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
    return total[SCALED_WIDTH-2:FACTOR_WIDTH];
  endfunction

  logic clip_70;
  logic [WORD_WIDTH-1:0] result_70;

  always_ff @(posedge stage_clk[70]) begin
    clip_70 <= clip_69;
    result_70 <= {signed_result(sign_i_69, scaled_high_i_69, scaled_low_i_69),
                  signed_result(sign_q_69, scaled_high_q_69, scaled_low_q_69)};
  end

  assign clipped = valid[70] && clip_70;

  // stage 71: output register
  always_ff @(posedge stage_clk[71]) begin
    out_data <= result_70;
  end

  assign out_valid = valid[71];

endmodule
