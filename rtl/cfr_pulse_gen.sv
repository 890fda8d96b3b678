// Pulse generator with its kernel memory.
// A generator is reserved by the request select, armed five cycles later if
// the grant came, and then waits for its start sample at the delay-line read
// port. From there it reads one kernel tap per valid sample of its antenna
// and multiplies it by the coefficient. The kernel word waits in flops until
// its sample leaves the delay line, where the product meets it at stage 64.
module cfr_pulse_gen
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // reservation and grant
  input  logic reserve,
  input  logic grant,
  output logic free,

  // peak to arm with, held from q + 5
  input  logic [SAMPLE_WIDTH-1:0] coefficient_i,
  input  logic [SAMPLE_WIDTH:0] coefficient_sum,
  input  logic [SAMPLE_WIDTH:0] coefficient_difference,
  input  logic [2:0] coefficient_antenna,
  input  logic [INDEX_WIDTH-1:0] coefficient_start,
  input  logic [CARRIER_WIDTH-1:0] carrier,

  // delay-line read port
  input  logic [ANTENNAS_PER_PARTITION-1:0] read_valid,
  input  logic [ANTENNAS_PER_PARTITION-1:0][INDEX_WIDTH-1:0] read_index,

  // kernel word
  input  logic kernel_write,
  input  logic [KERNEL_ADDR_WIDTH-1:0] kernel_address,
  input  logic [CTL_DATA_WIDTH-1:0] kernel_data,

  // end of a granted pulse
  output logic pulse_end,
  output logic pulse_drop,

  // product, with its sample at the delay-line output
  output logic [ANTENNAS_PER_PARTITION-1:0] product_select,
  output logic [2*PRODUCT_WIDTH-1:0] product
);

  typedef enum logic [2:0] {
    FREE,
    RESERVED,
    ARMED,
    WAITING,
    ACTIVE
  } state_t;

  localparam int STEP_WIDTH = SAMPLE_WIDTH + 6;
  localparam logic [2:0] GRANT_AGE = 3'd5;
  localparam logic [6:0] LAST_CYCLE = 7'(PULSE_TIMEOUT - 1);

  state_t state;
  logic [2:0] age;
  logic [2:0] antenna;
  logic [INDEX_WIDTH-1:0] start;
  logic [CARRIER_WIDTH-1:0] pulse_carrier;
  logic signed [SAMPLE_WIDTH-1:0] pulse_i;
  logic signed [SAMPLE_WIDTH:0] pulse_sum;
  logic signed [SAMPLE_WIDTH:0] pulse_difference;
  logic [TAP_WIDTH-1:0] tap;
  logic [6:0] elapsed;

  logic sample_here;
  logic [INDEX_WIDTH-1:0] sample_index;
  logic at_start;
  logic [INDEX_WIDTH-1:0] start_distance;
  logic start_passed;
  logic arm;
  logic apply;
  logic finish;

  logic clk_pulse;
  logic clk_data;

  // read port of the own antenna
  assign sample_here = read_valid[antenna];
  assign sample_index = read_index[antenna];
  assign at_start = sample_here && (sample_index == start);
  assign start_distance = start - sample_index;
  assign start_passed = start_distance[INDEX_WIDTH-1];

  assign free = (state == FREE);
  assign arm = (state == RESERVED) && (age == GRANT_AGE) && grant;

  assign apply = ((state == ARMED) && !start_passed && at_start)
                 || ((state == WAITING) && at_start)
                 || ((state == ACTIVE) && sample_here);

  assign finish = (state == ACTIVE) && ((sample_here && (tap == '1)) || (elapsed == LAST_CYCLE));
  assign pulse_drop = (state == ARMED) && start_passed;
  assign pulse_end = pulse_drop || finish;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
    end else begin
      case (state)
        FREE: begin
          if (reserve) begin
            state <= RESERVED;
          end
        end
        RESERVED: begin
          if ((age == GRANT_AGE) && grant) begin
            state <= ARMED;
          end else if (age == GRANT_AGE) begin
            state <= FREE;
          end
        end
        ARMED: begin
          if (start_passed) begin
            state <= FREE;
          end else if (at_start) begin
            state <= ACTIVE;
          end else begin
            state <= WAITING;
          end
        end
        WAITING: begin
          if (at_start) begin
            state <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (finish) begin
            state <= FREE;
          end
        end
        default: begin
          state <= FREE;
        end
      endcase
    end
  end

  // Pulse registers stop while the generator is free. Antenna and
  // coefficient are loaded only at arming, whose earliest edge ends the
  // seventh cycle after the previous pulse ended. That is the last cycle in
  // which the final tap of that pulse, then at stage 63, still reads them.
  cfr_clock_gate u_gate_pulse (
    .clk(clk),
    .enable(!free || reserve),
    .test_enable(scan_en),
    .gated_clk(clk_pulse)
  );

  always_ff @(posedge clk_pulse) begin
    if (state == FREE) begin
      age <= '0;
    end else begin
      age <= age + 1'b1;
    end
    if (arm) begin
      antenna <= coefficient_antenna;
      start <= coefficient_start;
      pulse_carrier <= carrier;
      pulse_i <= coefficient_i;
      pulse_sum <= coefficient_sum;
      pulse_difference <= coefficient_difference;
      tap <= '0;
    end else if (apply) begin
      tap <= tap + 1'b1;
    end
    if (state != ACTIVE) begin
      elapsed <= 7'd1;
    end else begin
      elapsed <= elapsed + 1'b1;
    end
  end

  // kernel memory
  logic [KERNEL_ADDR_WIDTH-1:0] ram_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [CTL_DATA_WIDTH-1:0] ram_read_data;
  // verilator lint_on UNUSEDSIGNAL

  assign ram_address = kernel_write ? kernel_address : {pulse_carrier, tap};

  cfr_kernel_ram u_kernel (
    .clk(clk),
    .enable(apply || kernel_write),
    .write(kernel_write),
    .address(ram_address),
    .write_data(kernel_data),
    .read_data(ram_read_data)
  );

  // tap valids, stages 57 to 63
  logic [63:57] applied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied <= '0;
    end else begin
      applied <= {applied[62:57], apply};
    end
  end

  cfr_clock_gate u_gate_data (
    .clk(clk),
    .enable(|applied),
    .test_enable(scan_en),
    .gated_clk(clk_data)
  );

  // stages 58 to 60: the kernel word waits for its sample to reach the
  // delay-line output
  logic [60:58][2*KERNEL_WIDTH-1:0] kernel_pipe;

  always_ff @(posedge clk_data) begin
    kernel_pipe <= {kernel_pipe[59:58], (2*KERNEL_WIDTH)'(ram_read_data)};
  end

  // stage 61: k_I + k_Q
  logic signed [KERNEL_WIDTH:0] kernel_sum_61;
  logic signed [KERNEL_WIDTH-1:0] kernel_i_61;
  logic signed [KERNEL_WIDTH-1:0] kernel_q_61;

  always_ff @(posedge clk_data) begin
    kernel_sum_61 <= $signed(kernel_pipe[60][2*KERNEL_WIDTH-1:KERNEL_WIDTH]) + $signed(kernel_pipe[60][KERNEL_WIDTH-1:0]);
    kernel_i_61 <= kernel_pipe[60][2*KERNEL_WIDTH-1:KERNEL_WIDTH];
    kernel_q_61 <= kernel_pipe[60][KERNEL_WIDTH-1:0];
  end

  // stages 62 to 64: complex product with three multipliers
  //   c_I k_I - c_Q k_Q = c_I (k_I + k_Q) - k_Q (c_I + c_Q)
  //   c_I k_Q + c_Q k_I = c_I (k_I + k_Q) + k_I (c_Q - c_I)
  // Each stage adds the products of four kernel bits and keeps the running
  // sum shifted down by four. The bits dropped there never take a carry from
  // the later digits, which start above them, so the >> 11 stays exact.
  logic signed [STEP_WIDTH-1:0] common_62;
  logic signed [STEP_WIDTH-1:0] step_i_62;
  logic signed [STEP_WIDTH-1:0] step_q_62;

  assign common_62 = pulse_i * $signed({1'b0, kernel_sum_61[3:0]});
  assign step_i_62 = common_62 - pulse_sum * $signed({1'b0, kernel_q_61[3:0]});
  assign step_q_62 = common_62 + pulse_difference * $signed({1'b0, kernel_i_61[3:0]});

  logic signed [STEP_WIDTH-5:0] partial_i_62;
  logic signed [STEP_WIDTH-5:0] partial_q_62;
  logic signed [KERNEL_WIDTH-4:0] kernel_sum_62;
  logic signed [KERNEL_WIDTH-5:0] kernel_i_62;
  logic signed [KERNEL_WIDTH-5:0] kernel_q_62;

  always_ff @(posedge clk_data) begin
    partial_i_62 <= (STEP_WIDTH-4)'(step_i_62 >>> 4);
    partial_q_62 <= (STEP_WIDTH-4)'(step_q_62 >>> 4);
    kernel_sum_62 <= kernel_sum_61[KERNEL_WIDTH:4];
    kernel_i_62 <= kernel_i_61[KERNEL_WIDTH-1:4];
    kernel_q_62 <= kernel_q_61[KERNEL_WIDTH-1:4];
  end

  logic signed [STEP_WIDTH-1:0] common_63;
  logic signed [STEP_WIDTH-1:0] step_i_63;
  logic signed [STEP_WIDTH-1:0] step_q_63;

  assign common_63 = pulse_i * $signed({1'b0, kernel_sum_62[3:0]});
  assign step_i_63 = STEP_WIDTH'(partial_i_62) + common_63 - pulse_sum * $signed({1'b0, kernel_q_62[3:0]});
  assign step_q_63 = STEP_WIDTH'(partial_q_62) + common_63 + pulse_difference * $signed({1'b0, kernel_i_62[3:0]});

  logic signed [STEP_WIDTH-5:0] partial_i_63;
  logic signed [STEP_WIDTH-5:0] partial_q_63;
  logic signed [KERNEL_WIDTH-8:0] kernel_sum_63;
  logic signed [KERNEL_WIDTH-9:0] kernel_i_63;
  logic signed [KERNEL_WIDTH-9:0] kernel_q_63;

  always_ff @(posedge clk_data) begin
    partial_i_63 <= (STEP_WIDTH-4)'(step_i_63 >>> 4);
    partial_q_63 <= (STEP_WIDTH-4)'(step_q_63 >>> 4);
    kernel_sum_63 <= kernel_sum_62[KERNEL_WIDTH-4:4];
    kernel_i_63 <= kernel_i_62[KERNEL_WIDTH-5:4];
    kernel_q_63 <= kernel_q_62[KERNEL_WIDTH-5:4];
  end

  // the top digits are signed, and the sum is then (c * k) >> 11
  logic signed [STEP_WIDTH-1:0] common_64;
  logic signed [STEP_WIDTH-1:0] step_i_64;
  logic signed [STEP_WIDTH-1:0] step_q_64;

  assign common_64 = pulse_i * kernel_sum_63;
  assign step_i_64 = STEP_WIDTH'(partial_i_63) + common_64 - pulse_sum * kernel_q_63;
  assign step_q_64 = STEP_WIDTH'(partial_q_63) + common_64 + pulse_difference * kernel_i_63;

  always_ff @(posedge clk_data) begin
    product <= {PRODUCT_WIDTH'(step_i_64 >>> 3), PRODUCT_WIDTH'(step_q_64 >>> 3)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_select <= '0;
    end else begin
      product_select <= applied[63] ? ANTENNAS_PER_PARTITION'(1) << antenna : '0;
    end
  end

endmodule
