// Request select.
// The largest of the eight detected peaks is found in two stages. In the
// detection cycle every pair of antennas is compared, and in the next cycle
// the antenna that beats all others, ties to the lower one, selects its peak
// from the detection registers. The lowest eligible generator is reserved in
// that cycle, and the request goes to the arbiter only then.
module cfr_request_select
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // detection registers, held through the cycle after detection
  input  logic [ANTENNAS_PER_PARTITION-1:0] peak_valid,
  input  logic [ANTENNAS_PER_PARTITION-1:0][MAG_WIDTH-1:0] peak_mag,
  input  logic [ANTENNAS_PER_PARTITION-1:0][WORD_WIDTH-1:0] peak_sample,
  input  logic [ANTENNAS_PER_PARTITION-1:0][INDEX_WIDTH-1:0] peak_index,
  input  logic [MAG_WIDTH-1:0] peak_threshold,

  // generators
  input  logic [GENERATORS-1:0] generator_free,
  input  logic [GENERATORS-1:0] kernel_pending,
  output logic [GENERATORS-1:0] reserve,

  // request register
  output logic req_valid,
  output logic [MAG_WIDTH-1:0] req_mag,
  output logic [MAG_WIDTH-1:0] request_threshold,
  output logic [WORD_WIDTH-1:0] request_sample,
  output logic [2:0] request_antenna,
  output logic [INDEX_WIDTH-1:0] request_index
);

  localparam int ANTENNAS_HERE = ANTENNAS_PER_PARTITION;

  logic [ANTENNAS_HERE-1:0] candidate_valid;
  logic [ANTENNAS_HERE*ANTENNAS_HERE-1:0] not_below;
  logic [ANTENNAS_HERE*ANTENNAS_HERE-1:0] not_below_next;
  logic [ANTENNAS_HERE-1:0] winner;
  logic [2:0] winner_antenna;
  logic [MAG_WIDTH-1:0] winner_mag;
  logic [WORD_WIDTH-1:0] winner_sample;
  logic [INDEX_WIDTH-1:0] winner_index;
  logic [GENERATORS-1:0] eligible;
  logic request_next;

  logic clk_compare;
  logic clk_request;

  // compare stage: bit 8a + b is m[a] >= m[b], kept for a < b only
  always_comb begin
    not_below_next = '0;
    for (int lower = 0; lower < ANTENNAS_HERE; lower++) begin
      for (int upper = 0; upper < ANTENNAS_HERE; upper++) begin
        if (lower < upper) begin
          not_below_next[lower*ANTENNAS_HERE+upper] = peak_mag[lower] >= peak_mag[upper];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid <= peak_valid;
    end
  end

  cfr_clock_gate u_gate_compare (
    .clk(clk),
    .enable(|peak_valid),
    .test_enable(scan_en),
    .gated_clk(clk_compare)
  );

  always_ff @(posedge clk_compare) begin
    not_below <= not_below_next;
  end

  // select stage
  always_comb begin
    for (int antenna = 0; antenna < ANTENNAS_HERE; antenna++) begin
      winner[antenna] = candidate_valid[antenna];
      for (int other = 0; other < ANTENNAS_HERE; other++) begin
        if (other < antenna) begin
          winner[antenna] = winner[antenna] && (!candidate_valid[other] || !not_below[other*ANTENNAS_HERE+antenna]);
        end else if (other > antenna) begin
          winner[antenna] = winner[antenna] && (!candidate_valid[other] || not_below[antenna*ANTENNAS_HERE+other]);
        end
      end
    end
  end

  always_comb begin
    winner_antenna = '0;
    winner_mag = '0;
    winner_sample = '0;
    winner_index = '0;
    for (int antenna = 0; antenna < ANTENNAS_HERE; antenna++) begin
      if (winner[antenna]) begin
        winner_antenna = winner_antenna | 3'(antenna);
        winner_mag = winner_mag | peak_mag[antenna];
        winner_sample = winner_sample | peak_sample[antenna];
        winner_index = winner_index | peak_index[antenna];
      end
    end
  end

  // lowest eligible generator
  assign eligible = generator_free & ~kernel_pending;

  always_comb begin
    reserve = '0;
    if (|candidate_valid) begin
      for (int generator = GENERATORS - 1; generator >= 0; generator--) begin
        if (eligible[generator]) begin
          reserve = '0;
          reserve[generator] = 1'b1;
        end
      end
    end
  end

  assign request_next = |reserve;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_next;
    end
  end

  cfr_clock_gate u_gate_request (
    .clk(clk),
    .enable(request_next),
    .test_enable(scan_en),
    .gated_clk(clk_request)
  );

  always_ff @(posedge clk_request) begin
    req_mag <= winner_mag;
    request_threshold <= peak_threshold;
    request_sample <= winner_sample;
    request_antenna <= winner_antenna;
    request_index <= winner_index;
  end

endmodule
