// Pulse generator with its kernel memory.
// A generator is reserved by the request select, armed five cycles later if
// the grant came, and then waits for its start sample at the delay-line read
// port. From there it reads one kernel tap per valid sample of its antenna
// and multiplies it by the coefficient over three stages, in carry-save form
// until one final add, so the product is ready at stage 60 with its sample.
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
  input  logic [SAMPLE_WIDTH:0] coefficient_negated_sum,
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

  // product, with its sample at stage 60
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

  localparam logic [2:0] GRANT_AGE = 3'd5;
  localparam logic [6:0] LAST_CYCLE = 7'(PULSE_TIMEOUT - 1);
  localparam int FULL_WIDTH = 29;
  localparam int PRODUCT_SHIFT = 11;

  state_t state;
  logic [2:0] age;
  logic [2:0] antenna;
  logic [INDEX_WIDTH-1:0] start;
  logic start_passed;
  logic [CARRIER_WIDTH-1:0] pulse_carrier;
  logic signed [SAMPLE_WIDTH-1:0] pulse_i;
  logic signed [SAMPLE_WIDTH:0] pulse_negated_sum;
  logic signed [SAMPLE_WIDTH:0] pulse_difference;
  logic [TAP_WIDTH-1:0] tap;
  logic [6:0] elapsed;

  logic sample_here;
  logic at_start;
  logic arm;
  logic apply;
  logic finish;

  logic clk_pulse;
  logic clk_data;

  // read port of the own antenna
  assign sample_here = read_valid[antenna];
  assign at_start = sample_here && (read_index[antenna] == start);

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

  // Whether the start sample has passed is decided in the cycle before the
  // generator is armed, against the index that the read port will hold then,
  // to keep the index mux and subtract out of the drop and release paths.
  logic [INDEX_WIDTH-1:0] next_index;
  logic [INDEX_WIDTH-1:0] start_distance;

  assign next_index = read_index[coefficient_antenna] + INDEX_WIDTH'(read_valid[coefficient_antenna]);
  assign start_distance = coefficient_start - next_index;

  // Pulse registers stop while the generator is free. Antenna and
  // coefficient are loaded only at arming, whose earliest edge ends the
  // seventh cycle after the previous pulse ended. The final tap of that pulse
  // reads the coefficient two cycles and the antenna three cycles after it.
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
      start_passed <= start_distance[INDEX_WIDTH-1];
      pulse_carrier <= carrier;
      pulse_i <= coefficient_i;
      pulse_negated_sum <= coefficient_negated_sum;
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

  // tap valids, stages 57 to 59
  logic [59:57] applied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied <= '0;
    end else begin
      applied <= {applied[58:57], apply};
    end
  end

  cfr_clock_gate u_gate_data (
    .clk(clk),
    .enable(|applied),
    .test_enable(scan_en),
    .gated_clk(clk_data)
  );

  // Complex product with three multipliers:
  //   c_I k_I - c_Q k_Q = c_I (k_I + k_Q) + k_Q (-c_I - c_Q)
  //   c_I k_Q + c_Q k_I = c_I (k_I + k_Q) + k_I (c_Q - c_I)
  // The kernel values are taken as unsigned with their sign bit inverted,
  // which adds 2048 to k_I and k_Q and 4096 to the sum. That adds
  // 2048 (c_I - c_Q) to the first line and 2048 (c_I + c_Q) to the second,
  // so each line takes the other line's coefficient times 2048 as a
  // correction row.

  // stage 58: kernel word from the memory
  logic [KERNEL_WIDTH:0] kernel_sum_58;
  logic [KERNEL_WIDTH-1:0] kernel_i_58;
  logic [KERNEL_WIDTH-1:0] kernel_q_58;
  logic signed [KERNEL_WIDTH:0] kernel_sum;

  assign kernel_sum = $signed(ram_read_data[2*KERNEL_WIDTH-1:KERNEL_WIDTH]) + $signed(ram_read_data[KERNEL_WIDTH-1:0]);

  always_ff @(posedge clk_data) begin
    kernel_sum_58 <= {!kernel_sum[KERNEL_WIDTH], kernel_sum[KERNEL_WIDTH-1:0]};
    kernel_i_58 <= {!ram_read_data[2*KERNEL_WIDTH-1], ram_read_data[2*KERNEL_WIDTH-2:KERNEL_WIDTH]};
    kernel_q_58 <= {!ram_read_data[KERNEL_WIDTH-1], ram_read_data[KERNEL_WIDTH-2:0]};
  end

  // stage 59: each multiplier reduced to two rows
  logic [15:0][31:0] common_rows;
  logic [15:0][31:0] in_phase_rows;
  logic [15:0][31:0] quadrature_rows;

  always_comb begin
    common_rows = '0;
    in_phase_rows = '0;
    quadrature_rows = '0;
    for (int bit_index = 0; bit_index <= KERNEL_WIDTH; bit_index++) begin
      if (kernel_sum_58[bit_index]) begin
        common_rows[bit_index] = 32'($signed(pulse_i)) << bit_index;
      end
    end
    for (int bit_index = 0; bit_index < KERNEL_WIDTH; bit_index++) begin
      if (kernel_q_58[bit_index]) begin
        in_phase_rows[bit_index] = 32'($signed(pulse_negated_sum)) << bit_index;
      end
      if (kernel_i_58[bit_index]) begin
        quadrature_rows[bit_index] = 32'($signed(pulse_difference)) << bit_index;
      end
    end
    in_phase_rows[KERNEL_WIDTH] = 32'($signed(pulse_difference)) << (KERNEL_WIDTH - 1);
    quadrature_rows[KERNEL_WIDTH] = 32'($signed(pulse_negated_sum)) << (KERNEL_WIDTH - 1);
  end

  logic [1:0][31:0] common_pair;
  logic [1:0][31:0] in_phase_pair;
  logic [1:0][31:0] quadrature_pair;

  assign common_pair = carry_save_reduce(common_rows, KERNEL_WIDTH + 1);
  assign in_phase_pair = carry_save_reduce(in_phase_rows, KERNEL_WIDTH + 1);
  assign quadrature_pair = carry_save_reduce(quadrature_rows, KERNEL_WIDTH + 1);

  logic [1:0][FULL_WIDTH-1:0] common_59;
  logic [1:0][FULL_WIDTH-1:0] in_phase_59;
  logic [1:0][FULL_WIDTH-1:0] quadrature_59;

  always_ff @(posedge clk_data) begin
    common_59[0] <= common_pair[0][FULL_WIDTH-1:0];
    in_phase_59[0] <= in_phase_pair[0][FULL_WIDTH-1:0];
    quadrature_59[0] <= quadrature_pair[0][FULL_WIDTH-1:0];
    common_59[1] <= common_pair[1][FULL_WIDTH-1:0];
    in_phase_59[1] <= in_phase_pair[1][FULL_WIDTH-1:0];
    quadrature_59[1] <= quadrature_pair[1][FULL_WIDTH-1:0];
  end

  // stage 60: (c * k) >> 11
  logic [15:0][31:0] in_phase_sum_rows;
  logic [15:0][31:0] quadrature_sum_rows;
  logic [1:0][31:0] in_phase_sum;
  logic [1:0][31:0] quadrature_sum;
  // verilator lint_off UNUSEDSIGNAL
  logic [FULL_WIDTH-1:0] in_phase_product;
  logic [FULL_WIDTH-1:0] quadrature_product;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    in_phase_sum_rows = '0;
    quadrature_sum_rows = '0;
    in_phase_sum_rows[0] = 32'(common_59[0]);
    in_phase_sum_rows[1] = 32'(common_59[1]);
    in_phase_sum_rows[2] = 32'(in_phase_59[0]);
    in_phase_sum_rows[3] = 32'(in_phase_59[1]);
    quadrature_sum_rows[0] = 32'(common_59[0]);
    quadrature_sum_rows[1] = 32'(common_59[1]);
    quadrature_sum_rows[2] = 32'(quadrature_59[0]);
    quadrature_sum_rows[3] = 32'(quadrature_59[1]);
  end

  assign in_phase_sum = carry_save_reduce(in_phase_sum_rows, 4);
  assign quadrature_sum = carry_save_reduce(quadrature_sum_rows, 4);
  assign in_phase_product = FULL_WIDTH'(in_phase_sum[0]) + FULL_WIDTH'(in_phase_sum[1]);
  assign quadrature_product = FULL_WIDTH'(quadrature_sum[0]) + FULL_WIDTH'(quadrature_sum[1]);

  always_ff @(posedge clk_data) begin
    product <= {in_phase_product[PRODUCT_SHIFT +: PRODUCT_WIDTH], quadrature_product[PRODUCT_SHIFT +: PRODUCT_WIDTH]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_select <= '0;
    end else begin
      product_select <= applied[59] ? ANTENNAS_PER_PARTITION'(1) << antenna : '0;
    end
  end

endmodule
