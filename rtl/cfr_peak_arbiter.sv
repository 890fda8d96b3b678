// Peak arbiter. The eight partitions' requests are ranked by magnitude, ties
// going to a priority that rotates every cycle, and the first two in that
// order go to the grant stage, which grants as many as the budget leaves
// room for. The count of active pulses rises by the grants and falls by the
// summed releases, and it gates the next cycle's grants, so the grant stage
// is a one-cycle loop that we keep down to a 5-bit count and two requests.
module cfr_peak_arbiter
  import cfr_pkg::*;
#(
  localparam int COUNT_WIDTH = $clog2(MAX_BUDGET + 1)
) (
  input  logic clk,
  input  logic reset_n,

  // partition ports
  input  logic [PARTITIONS-1:0] req_valid,
  input  logic [PARTITIONS*MAG_WIDTH-1:0] req_mag,
  input  logic [PARTITIONS*RELEASE_WIDTH-1:0] rel_count,
  output logic [PARTITIONS-1:0] gnt_valid,

  // top registers
  input  logic budget_write,
  input  logic [COUNT_WIDTH-1:0] budget_data,
  output logic [COUNT_WIDTH-1:0] budget,
  output logic [COUNT_WIDTH-1:0] count
);

  localparam int ROTATION_WIDTH = $clog2(PARTITIONS);

  // request and release end registers
  logic [PARTITIONS-1:0] request_valid;
  logic [MAG_WIDTH-1:0] request_mag [PARTITIONS];
  logic [PARTITIONS*RELEASE_WIDTH-1:0] release_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      request_mag[p] <= req_mag[p*MAG_WIDTH +: MAG_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_count <= '0;
    end else begin
      release_count <= rel_count;
    end
  end

  // release sum
  logic [COUNT_WIDTH-1:0] release_total;
  logic [COUNT_WIDTH-1:0] released;

  always_comb begin
    release_total = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      release_total = release_total + COUNT_WIDTH'(release_count[p*RELEASE_WIDTH +: RELEASE_WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released <= '0;
    end else begin
      released <= release_total;
    end
  end

  // tie-break rotation
  logic [ROTATION_WIDTH-1:0] rotation;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rotation <= '0;
    end else begin
      rotation <= rotation + 1'b1;
    end
  end

  // tie priority, 0 first
  logic [ROTATION_WIDTH-1:0] priority_rank [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_priority
    assign priority_rank[p] = ROTATION_WIDTH'(p) - rotation;
  end

  // Rank. ahead[i][j] is set when request i comes before request j. Over
  // the valid requests this is a total order, so the first request is ahead
  // of all others and the second is ahead of all but the first.
  logic [PARTITIONS-1:0] ahead [PARTITIONS];
  logic [PARTITIONS-1:0] first;
  logic [PARTITIONS-1:0] second;

  for (genvar i = 0; i < PARTITIONS; i++) begin : g_row
    assign ahead[i][i] = request_valid[i];

    for (genvar j = i + 1; j < PARTITIONS; j++) begin : g_pair
      logic lower_first;

      assign lower_first = (request_mag[i] > request_mag[j]) | ((request_mag[i] == request_mag[j]) & (priority_rank[i] < priority_rank[j]));
      assign ahead[i][j] = request_valid[i] & (!request_valid[j] | lower_first);
      assign ahead[j][i] = request_valid[j] & (!request_valid[i] | !lower_first);
    end
  end

  for (genvar i = 0; i < PARTITIONS; i++) begin : g_rank
    assign first[i] = &ahead[i];
    assign second[i] = !first[i] & (&(ahead[i] | first));
  end

  // rank registers
  logic [PARTITIONS-1:0] first_ranked;
  logic [PARTITIONS-1:0] second_ranked;
  logic first_valid;
  logic second_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_ranked <= '0;
      second_ranked <= '0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_ranked <= first;
      second_ranked <= second;
      first_valid <= |first;
      second_valid <= |second;
    end
  end

  // grant loop
  logic [COUNT_WIDTH:0] count_plus_one;
  logic grant_first;
  logic grant_second;
  logic [COUNT_WIDTH-1:0] count_next;

  assign count_plus_one = {1'b0, count} + 1'b1;
  assign grant_first = first_valid & (budget > count);
  assign grant_second = second_valid & ({1'b0, budget} > count_plus_one);
  assign count_next = count + COUNT_WIDTH'(grant_first) + COUNT_WIDTH'(grant_second) - released;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // budget register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      budget <= COUNT_WIDTH'(MAX_BUDGET);
    end else if (budget_write) begin
      budget <= budget_data;
    end
  end

  // grant register and partition end registers
  logic [PARTITIONS-1:0] granted;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted <= '0;
      gnt_valid <= '0;
    end else begin
      granted <= (first_ranked & {PARTITIONS{grant_first}}) | (second_ranked & {PARTITIONS{grant_second}});
      gnt_valid <= granted;
    end
  end

endmodule
