// Partition control.
// Holds the configuration registers and event counters, answers register
// reads, and keeps the kernel word from the configuration lane until every
// copy is written, each while its generator is free. It also reports the
// ends of pulses to the arbiter and keeps the delayed copies of the
// thresholds that peaks and samples carry.
module cfr_part_ctrl
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // command in the input register, cycle c + 3
  input  logic command_valid,
  input  logic command_write,
  input  logic [CTL_ADDR_WIDTH-1:0] command_address,
  input  logic [CTL_DATA_WIDTH-1:0] command_data,

  // events
  input  logic [ANTENNAS_PER_PARTITION-1:0] peak_valid,
  input  logic grant,
  input  logic [GENERATORS-1:0] pulse_drop,
  input  logic [GENERATORS-1:0] pulse_end,
  input  logic [ANTENNAS_PER_PARTITION-1:0] clipped,

  // detection settings
  output logic cancel_en,
  output logic [MAG_WIDTH-1:0] cancel_threshold,
  output logic [3:0] holdoff,
  output logic [MAG_WIDTH-1:0] peak_threshold,
  output logic [CARRIER_WIDTH-1:0] carrier,

  // clip settings for the sample at stage 64
  output logic clip_en_delayed,
  output logic [MAG_WIDTH-1:0] clip_limit_delayed,

  // kernel word
  input  logic [GENERATORS-1:0] generator_free,
  output logic [GENERATORS-1:0] kernel_pending,
  output logic [GENERATORS-1:0] kernel_write,
  output logic [KERNEL_ADDR_WIDTH-1:0] kernel_address,
  output logic [CTL_DATA_WIDTH-1:0] kernel_data,

  // ports
  output logic [RELEASE_WIDTH-1:0] rel_count,
  output logic ctl_done,
  output logic ctl_rvalid,
  output logic [CTL_DATA_WIDTH-1:0] ctl_rdata
);

  localparam logic [CTL_ADDR_WIDTH-1:0] ADDRESS_CTRL = 12'h000;
  localparam logic [CTL_ADDR_WIDTH-1:0] ADDRESS_CANCEL_THRESHOLD = 12'h001;
  localparam logic [CTL_ADDR_WIDTH-1:0] ADDRESS_CLIP_THRESHOLD = 12'h002;
  localparam logic [CTL_ADDR_WIDTH-1:0] ADDRESS_HOLDOFF = 12'h003;
  localparam logic [CTL_ADDR_WIDTH-1:0] ADDRESS_PEAK_COUNT = 12'h010;
  localparam logic [CTL_ADDR_WIDTH-1:0] ADDRESS_GRANT_COUNT = 12'h011;
  localparam logic [CTL_ADDR_WIDTH-1:0] ADDRESS_DROP_COUNT = 12'h012;
  localparam logic [CTL_ADDR_WIDTH-1:0] ADDRESS_CLIP_COUNT = 12'h013;
  localparam logic [3:0] KERNEL_PAGE = 4'h1;

  // C_e = (C * 995) >> 10 is the clip threshold in the estimate's terms
  logic write_command;
  logic read_command;
  logic kernel_command;

  assign write_command = command_valid && command_write;
  assign read_command = command_valid && !command_write;
  assign kernel_command = write_command && (command_address[CTL_ADDR_WIDTH-1:KERNEL_ADDR_WIDTH] == KERNEL_PAGE);

  // configuration registers
  logic clip_en;
  logic [MAG_WIDTH-1:0] clip_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_en <= 1'b0;
      clip_en <= 1'b0;
      carrier <= '0;
      cancel_threshold <= THRESHOLD_RESET;
      clip_threshold <= THRESHOLD_RESET;
      holdoff <= HOLDOFF_RESET;
    end else if (write_command) begin
      case (command_address)
        ADDRESS_CTRL: begin
          cancel_en <= command_data[0];
          clip_en <= command_data[1];
          carrier <= command_data[3:2];
        end
        ADDRESS_CANCEL_THRESHOLD: begin
          cancel_threshold <= command_data[MAG_WIDTH-1:0];
        end
        ADDRESS_CLIP_THRESHOLD: begin
          clip_threshold <= command_data[MAG_WIDTH-1:0];
        end
        ADDRESS_HOLDOFF: begin
          holdoff <= command_data[3:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Thresholds are not carried with every peak and sample. All antennas move
  // in step, so one delayed copy per partition gives each the value of its
  // own compare cycle. The clip compares when the sample is at stage 64 and
  // reads the values of the stage 63 cycle.
  logic [MAG_WIDTH-1:0] peak_threshold_delayed;
  logic [MAG_WIDTH+9:0] clip_limit_product;

  // C_e is formed on the way into the delay, where it has a cycle of its own.
  // 995 C is written as 1024 C - 32 C + 2 C + C, four rows instead of seven.
  assign clip_limit_product = {clip_threshold, 10'd0} - {5'd0, clip_threshold, 5'd0}
                              + {9'd0, clip_threshold, 1'b0} + {10'd0, clip_threshold};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_en_delayed <= 1'b0;
    end else begin
      clip_en_delayed <= clip_en;
    end
  end

  always_ff @(posedge clk) begin
    peak_threshold_delayed <= cancel_threshold;
    peak_threshold <= peak_threshold_delayed;
    clip_limit_delayed <= MAG_WIDTH'(clip_limit_product >> 10);
  end

  // kernel word
  logic [GENERATORS-1:0] pending_left;

  assign kernel_write = kernel_pending & generator_free;
  assign pending_left = kernel_pending & ~generator_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel_pending <= '0;
      ctl_done <= 1'b0;
    end else begin
      ctl_done <= (|kernel_pending) && !(|pending_left);
      if (kernel_command) begin
        kernel_pending <= '1;
      end else begin
        kernel_pending <= pending_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kernel_command) begin
      kernel_address <= command_address[KERNEL_ADDR_WIDTH-1:0];
      kernel_data <= command_data;
    end
  end

  // event counters
  logic [3:0] peak_events;
  logic [3:0] clip_events;
  logic [RELEASE_WIDTH-1:0] end_events;

  always_comb begin
    peak_events = '0;
    clip_events = '0;
    for (int antenna = 0; antenna < ANTENNAS_PER_PARTITION; antenna++) begin
      peak_events = peak_events + 4'(peak_valid[antenna]);
      clip_events = clip_events + 4'(clipped[antenna]);
    end
  end

  always_comb begin
    end_events = '0;
    for (int generator = 0; generator < GENERATORS; generator++) begin
      end_events = end_events + RELEASE_WIDTH'(pulse_end[generator]);
    end
  end

  logic [CTL_DATA_WIDTH-1:0] peak_count;
  logic [CTL_DATA_WIDTH-1:0] grant_count;
  logic [CTL_DATA_WIDTH-1:0] drop_count;
  logic [CTL_DATA_WIDTH-1:0] clip_count;

  // A drop is registered before it is counted, to keep the generator state
  // out of the counter adder. The read returns the adder output, which holds
  // every drop before the read cycle.
  logic drop_event;
  logic [CTL_DATA_WIDTH-1:0] drop_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= |pulse_drop;
    end
  end

  assign drop_total = drop_count + CTL_DATA_WIDTH'(drop_event);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_count <= '0;
      grant_count <= '0;
      drop_count <= '0;
      clip_count <= '0;
      rel_count <= '0;
    end else begin
      peak_count <= peak_count + CTL_DATA_WIDTH'(peak_events);
      grant_count <= grant_count + CTL_DATA_WIDTH'(grant);
      drop_count <= drop_total;
      clip_count <= clip_count + CTL_DATA_WIDTH'(clip_events);
      rel_count <= end_events;
    end
  end

  // read answer, cycle c + 4
  logic [CTL_DATA_WIDTH-1:0] read_value;

  always_comb begin
    case (command_address)
      ADDRESS_CTRL: read_value = CTL_DATA_WIDTH'({carrier, clip_en, cancel_en});
      ADDRESS_CANCEL_THRESHOLD: read_value = CTL_DATA_WIDTH'(cancel_threshold);
      ADDRESS_CLIP_THRESHOLD: read_value = CTL_DATA_WIDTH'(clip_threshold);
      ADDRESS_HOLDOFF: read_value = CTL_DATA_WIDTH'(holdoff);
      ADDRESS_PEAK_COUNT: read_value = peak_count;
      ADDRESS_GRANT_COUNT: read_value = grant_count;
      ADDRESS_DROP_COUNT: read_value = drop_total;
      ADDRESS_CLIP_COUNT: read_value = clip_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rvalid <= 1'b0;
    end else begin
      ctl_rvalid <= read_command;
    end
  end

  always_ff @(posedge clk) begin
    if (read_command) begin
      ctl_rdata <= read_value;
    end
  end

endmodule
