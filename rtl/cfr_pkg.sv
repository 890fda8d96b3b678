package cfr_pkg;

  // array size
  localparam int PARTITIONS = 8;
  localparam int ANTENNAS_PER_PARTITION = 8;
  localparam int ANTENNAS = PARTITIONS * ANTENNAS_PER_PARTITION;

  // pulse generators per partition, 2 to 4
  localparam int GENERATORS = 2;
  localparam int MAX_BUDGET = PARTITIONS * GENERATORS;
  localparam int RELEASE_WIDTH = $clog2(GENERATORS + 1);
  localparam int GENERATOR_INDEX_WIDTH = (GENERATORS > 2) ? 2 : 1;

  // sample format
  localparam int SAMPLE_WIDTH = 16;
  localparam int WORD_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int MAG_WIDTH = 16;
  localparam int INDEX_WIDTH = 7;

  // kernel
  localparam int TAPS = 64;
  localparam int TAP_WIDTH = 6;
  localparam int KERNEL_WIDTH = 12;
  localparam int CARRIER_WIDTH = 2;
  localparam int KERNEL_ADDR_WIDTH = CARRIER_WIDTH + TAP_WIDTH;

  // factors and products
  localparam int FACTOR_WIDTH = 10;
  localparam int RECIP_WIDTH = 12;
  localparam int PRODUCT_WIDTH = 18;
  localparam int SUM_WIDTH = 20;

  // pipeline positions, in cycles from the top input pins
  localparam int READ_PORT_STAGE = 56;
  localparam int LATENCY = 72;
  localparam int PULSE_TIMEOUT = 96;

  // configuration bus
  localparam int CTL_ADDR_WIDTH = 12;
  localparam int CTL_DATA_WIDTH = 32;

  // scan chains
  localparam int PARTITION_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 20;

  // register reset values
  localparam logic [15:0] THRESHOLD_RESET = 16'hffff;
  localparam logic [3:0] HOLDOFF_RESET = 4'd4;

  // |x| of a 16-bit sample as an unsigned value, |-32768| = 32768
  function automatic logic [MAG_WIDTH-1:0] sample_magnitude(input logic [SAMPLE_WIDTH-1:0] value);
    return value[SAMPLE_WIDTH-1] ? MAG_WIDTH'(-value) : MAG_WIDTH'(value);
  endfunction

  // m = max(a, b) + ((3 * min(a, b)) >> 3) of two magnitudes
  // Both orders are summed while the compare runs, so the compare is not in
  // series with the adder.
  function automatic logic [MAG_WIDTH-1:0] magnitude_estimate(
    input logic [MAG_WIDTH-1:0] a,
    input logic [MAG_WIDTH-1:0] b
  );
    logic [MAG_WIDTH+2:0] total_a_larger;
    logic [MAG_WIDTH+2:0] total_b_larger;
    total_a_larger = {a, 3'b000} + {2'b00, b, 1'b0} + {3'b000, b};
    total_b_larger = {b, 3'b000} + {2'b00, a, 1'b0} + {3'b000, a};
    return (a >= b) ? MAG_WIDTH'(total_a_larger >> 3) : MAG_WIDTH'(total_b_larger >> 3);
  endfunction

  // k = floor(log2(v)), 0 for v = 0
  function automatic logic [3:0] magnitude_exponent(input logic [MAG_WIDTH-1:0] value);
    logic [3:0] exponent;
    exponent = '0;
    for (int position = 1; position < MAG_WIDTH; position++) begin
      if (value[position]) begin
        exponent = 4'(position);
      end
    end
    return exponent;
  endfunction

  // i, the seven bits below the leading one
  function automatic logic [6:0] recip_index(input logic [MAG_WIDTH-1:0] value, input logic [3:0] exponent);
    logic [MAG_WIDTH-1:0] normalized;
    normalized = value << (4'(MAG_WIDTH - 1) - exponent);
    return 7'(normalized >> (MAG_WIDTH - 8));
  endfunction

  // Carry-save reduction of up to 16 rows to two, whose sum modulo 2^32
  // equals the sum of the rows. The row count is a constant at every call,
  // so the loops unroll into a tree of 3:2 counters without a carry chain.
  function automatic logic [1:0][31:0] carry_save_reduce(
    input logic [15:0][31:0] rows,
    input int count
  );
    logic [15:0][31:0] work;
    logic [15:0][31:0] next;
    int remaining;
    int groups;
    work = rows;
    remaining = count;
    for (int level = 0; level < 6; level++) begin
      if (remaining > 2) begin
        groups = remaining / 3;
        next = '0;
        for (int group = 0; group < 5; group++) begin
          if (group < groups) begin
            next[2*group] = work[3*group] ^ work[3*group+1] ^ work[3*group+2];
            next[2*group+1] = ((work[3*group] & work[3*group+1])
                               | (work[3*group] & work[3*group+2])
                               | (work[3*group+1] & work[3*group+2])) << 1;
          end
        end
        for (int row = 0; row < 16; row++) begin
          if ((row >= 3 * groups) && (row < remaining)) begin
            next[row-groups] = work[row];
          end
        end
        work = next;
        remaining = remaining - groups;
      end
    end
    return work[1:0];
  endfunction

endpackage
