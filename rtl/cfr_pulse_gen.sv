// Pulse generator with its kernel memory.
// A generator is reserved by the request select, armed five cycles later if
// the grant came, and then waits for its start sample at the delay-line read
// port. From there it reads one kernel tap per valid sample of its antenna
// and multiplies it by the coefficient, so the product meets its sample four
// cycles later at the crossbar.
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
  input  logic [WORD_WIDTH-1:0] coefficient,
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
  output logic product_valid,
  output logic [2:0] product_antenna,
  output logic [2*PRODUCT_WIDTH-1:0] product
);

  typedef enum logic [2:0] {
    FREE,
    RESERVED,
    ARMED,
    WAITING,
    ACTIVE
  } state_t;

  localparam int LOW_WIDTH = SAMPLE_WIDTH + 7;
  localparam int HIGH_WIDTH = SAMPLE_WIDTH + 6;
  localparam int FULL_WIDTH = SAMPLE_WIDTH + KERNEL_WIDTH + 1;
  localparam logic [2:0] GRANT_AGE = 3'd5;
  localparam logic [6:0] LAST_CYCLE = 7'(PULSE_TIMEOUT - 1);

  state_t state;
  logic [2:0] age;
  logic [2:0] antenna;
  logic [INDEX_WIDTH-1:0] start;
  logic [CARRIER_WIDTH-1:0] pulse_carrier;
  logic signed [SAMPLE_WIDTH-1:0] coefficient_i;
  logic signed [SAMPLE_WIDTH-1:0] coefficient_q;
  logic [TAP_WIDTH-1:0] tap;
  logic [6:0] elapsed;

  logic apply_57;
  logic apply_58;
  logic apply_59;

  logic sample_here;
  logic [INDEX_WIDTH-1:0] sample_index;
  logic at_start;
  logic [INDEX_WIDTH-1:0] start_distance;
  logic start_passed;
  logic arm;
  logic apply;
  logic finish;

  logic clk_pulse;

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

  // product valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_57 <= 1'b0;
      apply_58 <= 1'b0;
      apply_59 <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      apply_57 <= apply;
      apply_58 <= apply_57;
      apply_59 <= apply_58;
      product_valid <= apply_59;
    end
  end

  // Pulse registers stop while the generator is free, except for the three
  // cycles in which the last product is still on its way to the crossbar.
  cfr_clock_gate u_gate (
    .clk(clk),
    .enable(!free || reserve || apply_57 || apply_58 || apply_59),
    .test_enable(scan_en),
    .gated_clk(clk_pulse)
  );

  // Antenna and coefficient are loaded only at arming, at least seven cycles
  // after the previous pulse ended, so the products of that pulse still find
  // them unchanged on their way to the crossbar.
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
      coefficient_i <= coefficient[31:16];
      coefficient_q <= coefficient[15:0];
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
  logic [CTL_DATA_WIDTH-1:0] ram_read_data;

  assign ram_address = kernel_write ? kernel_address : {pulse_carrier, tap};

  cfr_kernel_ram u_kernel (
    .clk(clk),
    .enable(apply || kernel_write),
    .write(kernel_write),
    .address(ram_address),
    .write_data(kernel_data),
    .read_data(ram_read_data)
  );

  // stage 58: kernel word
  logic signed [KERNEL_WIDTH-1:0] kernel_i;
  logic signed [KERNEL_WIDTH-1:0] kernel_q;

  always_ff @(posedge clk_pulse) begin
    kernel_i <= ram_read_data[2*KERNEL_WIDTH-1:KERNEL_WIDTH];
    kernel_q <= ram_read_data[KERNEL_WIDTH-1:0];
  end

  // stage 59: complex products in two halves of the kernel
  logic signed [6:0] kernel_i_low;
  logic signed [6:0] kernel_q_low;
  logic signed [5:0] kernel_i_high;
  logic signed [5:0] kernel_q_high;
  logic signed [LOW_WIDTH-1:0] low_i;
  logic signed [LOW_WIDTH-1:0] low_q;
  logic signed [HIGH_WIDTH-1:0] high_i;
  logic signed [HIGH_WIDTH-1:0] high_q;

  assign kernel_i_low = {1'b0, kernel_i[5:0]};
  assign kernel_q_low = {1'b0, kernel_q[5:0]};
  assign kernel_i_high = kernel_i[11:6];
  assign kernel_q_high = kernel_q[11:6];

  always_ff @(posedge clk_pulse) begin
    low_i <= coefficient_i * kernel_i_low - coefficient_q * kernel_q_low;
    low_q <= coefficient_i * kernel_q_low + coefficient_q * kernel_i_low;
    high_i <= coefficient_i * kernel_i_high - coefficient_q * kernel_q_high;
    high_q <= coefficient_i * kernel_q_high + coefficient_q * kernel_i_high;
  end

  // stage 60: (c * k) >> 11
  logic signed [FULL_WIDTH-1:0] full_i;
  logic signed [FULL_WIDTH-1:0] full_q;

  assign full_i = (FULL_WIDTH'(high_i) <<< 6) + FULL_WIDTH'(low_i);
  assign full_q = (FULL_WIDTH'(high_q) <<< 6) + FULL_WIDTH'(low_q);

  always_ff @(posedge clk_pulse) begin
    product <= {full_i[FULL_WIDTH-1:11], full_q[FULL_WIDTH-1:11]};
  end

  assign product_antenna = antenna;

endmodule
