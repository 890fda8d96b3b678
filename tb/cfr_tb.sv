// Self-checking testbench of cfr_top
`timescale 1ns/1ps

module cfr_tb;

  localparam int ANTENNAS = 64;
  localparam int PARTITIONS = 8;
  localparam int SCAN_CHAINS = 20;
  localparam int GENERATORS = cfr_pkg::GENERATORS;
  localparam int MAX_BUDGET = PARTITIONS * GENERATORS;
  localparam int MAX_CYCLES = 4096;
  localparam int LATENCY = 72;
  localparam int RESET_DELAY = 6;
  localparam int FIFO_DEPTH = 128;
  localparam int PRINT_LIMIT = 10;
  localparam int NONE = -1;

  // configuration lane, cycles after the data word of a packet is taken
  localparam int RESPONSE_CYCLE = 8;
  localparam int KERNEL_READY_CYCLE = 10;

  logic clk;
  logic rst_n;
  logic [ANTENNAS-1:0] upc_valid;
  logic [32*ANTENNAS-1:0] upc_data;
  logic [ANTENNAS-1:0] dpd_valid;
  logic [32*ANTENNAS-1:0] dpd_data;
  logic cfg_valid;
  logic [31:0] cfg_data;
  logic cfg_ready;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic rsp_ready;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  cfr_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .upc_valid (upc_valid),
    .upc_data  (upc_data),
    .dpd_valid (dpd_valid),
    .dpd_data  (dpd_data),
    .cfg_valid (cfg_valid),
    .cfg_data  (cfg_data),
    .cfg_ready (cfg_ready),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_ready (rsp_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case files
  logic [34:0] stim_lane [0:MAX_CYCLES-1];
  logic [2111:0] stim_data [0:MAX_CYCLES-1];
  logic [34:0] expect_lane [0:MAX_CYCLES-1];
  logic [2111:0] expect_data [0:MAX_CYCLES-1];
  logic [47:0] params_word;

  string test_name;
  string case_dir;
  real period_ns;
  int length;
  logic [15:0] clip_check;
  int window_start;
  int window_end;

  // Reset edges from the stimulus
  logic reset_edge [0:MAX_CYCLES];
  int first_reset;

  // Failure log
  int failures;

  // Latency and throughput
  int unsigned fifo_cycle [0:ANTENNAS*FIFO_DEPTH-1];
  int fifo_head [0:ANTENNAS-1];
  int fifo_count [0:ANTENNAS-1];
  int outputs_seen;
  int latency_min;
  int latency_max;
  longint window_samples;

  // Configuration lane state
  logic header_held;
  logic [31:0] header_word;
  int read_cycle;
  logic read_known;
  logic [31:0] read_value;
  int ready_high_cycle;
  int ready_low_first;
  int ready_low_last;
  logic previous_rsp_valid;
  logic previous_rsp_ready;
  logic [31:0] previous_rsp_data;

  // Register shadows
  logic [31:0] ctrl_reg [0:PARTITIONS-1];
  logic [31:0] cancel_threshold [0:PARTITIONS-1];
  logic [31:0] clip_threshold [0:PARTITIONS-1];
  logic [31:0] holdoff [0:PARTITIONS-1];
  logic cancel_used [0:PARTITIONS-1];
  logic clip_used [0:PARTITIONS-1];
  logic [31:0] budget;
  logic budget_known;

  function automatic logic [32*ANTENNAS-1:0] sample_mask(input logic [ANTENNAS-1:0] valid);
    logic [32*ANTENNAS-1:0] mask;
    mask = '0;
    for (int a = 0; a < ANTENNAS; a++)
      if (valid[a])
        mask[32*a +: 32] = 32'hffff_ffff;
    return mask;
  endfunction

  task automatic fail(input string text);
    failures++;
    if (failures <= PRINT_LIMIT)
      $display("MISMATCH %s", text);
  endtask

  task automatic abort(input string text);
    $display("BENCH FAIL: %s", text);
    $finish;
    #1;
  endtask

  // Loading
  // The files are scanned with $fscanf because $readmemh shifts the whole
  // word for every digit and takes over a second on a full-length case.
  localparam int LENGTH_FILE = 0;
  localparam int PARAMS_FILE = 1;
  localparam int STIM_LANE_FILE = 2;
  localparam int STIM_DATA_FILE = 3;
  localparam int EXPECT_LANE_FILE = 4;
  localparam int EXPECT_DATA_FILE = 5;

  task automatic read_hex(input string name, input int kind, input int expected_count);
    int fd;
    int c;
    int count;
    logic [2111:0] value;

    fd = $fopen({case_dir, name}, "r");
    if (fd == 0)
      abort({"cannot open ", case_dir, name});

    count = 0;
    forever begin
      c = $fgetc(fd);
      if (c < 0)
        break;
      if (c == " " || c == "\t" || c == "\r" || c == "\n")
        continue;
      if (c == "/") begin
        while (c >= 0 && c != "\n")
          c = $fgetc(fd);
        continue;
      end
      void'($ungetc(c, fd));
      if ($fscanf(fd, "%h", value) != 1)
        abort($sformatf("%s%s line %0d is not hex", case_dir, name, count + 1));
      if (count >= expected_count)
        abort($sformatf("%s%s has more than %0d values", case_dir, name, expected_count));
      case (kind)
        LENGTH_FILE: length = int'(value[31:0]);
        PARAMS_FILE: params_word = value[47:0];
        STIM_LANE_FILE: stim_lane[count] = value[34:0];
        STIM_DATA_FILE: stim_data[count] = value;
        EXPECT_LANE_FILE: expect_lane[count] = value[34:0];
        default: expect_data[count] = value;
      endcase
      count++;
    end
    $fclose(fd);

    if (count != expected_count)
      abort($sformatf("%s%s has %0d values, expected %0d", case_dir, name, count, expected_count));
  endtask

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name))
      abort("no +test=NAME given");
    case_dir = {"tests/cases/", test_name, "/"};

    length = 0;
    read_hex("length.hex", LENGTH_FILE, 1);
    if (length < 1 || length > MAX_CYCLES)
      abort($sformatf("case length %0d outside 1 to %0d", length, MAX_CYCLES));
    read_hex("params.hex", PARAMS_FILE, 1);
    read_hex("stim_lane.hex", STIM_LANE_FILE, length);
    read_hex("stim_data.hex", STIM_DATA_FILE, length);
    read_hex("expect_lane.hex", EXPECT_LANE_FILE, length);
    read_hex("expect_data.hex", EXPECT_DATA_FILE, length);

    clip_check = params_word[47:32];
    window_start = int'(params_word[31:16]);
    window_end = int'(params_word[15:0]);
    if (window_start != 0 || window_end != 0)
      if (window_end <= window_start || window_end > length)
        abort($sformatf("throughput window %0d to %0d does not fit %0d cycles", window_start, window_end, length));

    // rst_n driven low in cycle k acts at edge k + 6
    first_reset = NONE;
    for (int e = 0; e <= MAX_CYCLES; e++) begin
      reset_edge[e] = 1'b0;
      if (e >= RESET_DELAY && e - RESET_DELAY < length)
        reset_edge[e] = !stim_lane[e-RESET_DELAY][34];
      if (reset_edge[e] && first_reset == NONE)
        first_reset = e;
    end
    if (first_reset == NONE || first_reset >= length)
      abort("the case never resets the design");
  endtask

  task automatic clear_state();
    header_held = 1'b0;
    header_word = '0;
    read_cycle = NONE;
    read_known = 1'b0;
    read_value = '0;
    ready_high_cycle = NONE;
    ready_low_first = NONE;
    ready_low_last = NONE;
    for (int p = 0; p < PARTITIONS; p++) begin
      ctrl_reg[p] = 32'h0;
      cancel_threshold[p] = 32'hffff;
      clip_threshold[p] = 32'hffff;
      holdoff[p] = 32'h4;
      cancel_used[p] = 1'b0;
      clip_used[p] = 1'b0;
    end
    budget = MAX_BUDGET;
    budget_known = 1'b1;
  endtask

  task automatic drive(input int k);
    rst_n = stim_lane[k][34];
    rsp_ready = stim_lane[k][33];
    cfg_valid = stim_lane[k][32];
    cfg_data = stim_lane[k][31:0];
    upc_valid = stim_data[k][2111:2048];
    upc_data = stim_data[k][2047:0];
  endtask

  // Comparison with the expected files
  task automatic compare_expected(input int t);
    logic [34:0] lane;
    logic [ANTENNAS-1:0] valid;
    logic [32*ANTENNAS-1:0] data;
    logic [32*ANTENNAS-1:0] mask;

    lane = expect_lane[t];
    valid = expect_data[t][2111:2048];
    data = expect_data[t][2047:0];
    if (lane[34] !== 1'b1)
      return;

    if (cfg_ready !== lane[33])
      fail($sformatf("cycle %0d cfg_ready expected %b seen %b", t, lane[33], cfg_ready));
    if (rsp_valid !== lane[32])
      fail($sformatf("cycle %0d rsp_valid expected %b seen %b", t, lane[32], rsp_valid));
    if (lane[32] === 1'b1 && rsp_data !== lane[31:0])
      fail($sformatf("cycle %0d rsp_data expected %h seen %h", t, lane[31:0], rsp_data));

    if (dpd_valid !== valid)
      for (int a = 0; a < ANTENNAS; a++)
        if (dpd_valid[a] !== valid[a])
          fail($sformatf("cycle %0d dpd_valid antenna %0d expected %b seen %b", t, a, valid[a], dpd_valid[a]));

    mask = sample_mask(valid);
    if ((dpd_data & mask) !== (data & mask))
      for (int a = 0; a < ANTENNAS; a++)
        if (valid[a] && dpd_data[32*a +: 32] !== data[32*a +: 32])
          fail($sformatf("cycle %0d dpd_data antenna %0d expected %h seen %h", t, a, data[32*a +: 32], dpd_data[32*a +: 32]));
  endtask

  // Latency, bypass, clip bound and throughput
  task automatic check_samples(input int t);
    int slot;
    int input_cycle;
    int latency;
    logic [31:0] sample;
    logic [31:0] entered;
    longint i_part;
    longint q_part;
    logic clip_window;

    if (reset_edge[t])
      for (int a = 0; a < ANTENNAS; a++) begin
        fifo_head[a] = 0;
        fifo_count[a] = 0;
      end

    clip_window = clip_check != 0 && (window_end == 0 || (t >= window_start && t < window_end));
    if (window_end != 0 && t >= window_start && t < window_end)
      window_samples += $countones(dpd_valid);

    if (dpd_valid != '0)
      for (int a = 0; a < ANTENNAS; a++) begin
        if (dpd_valid[a] !== 1'b1)
          continue;
        sample = dpd_data[32*a +: 32];
        if (fifo_count[a] == 0) begin
          fail($sformatf("cycle %0d dpd_valid antenna %0d with no accepted sample in flight", t, a));
          continue;
        end

        slot = a * FIFO_DEPTH + fifo_head[a];
        input_cycle = int'(fifo_cycle[slot]);
        fifo_head[a] = (fifo_head[a] + 1) % FIFO_DEPTH;
        fifo_count[a]--;
        latency = t - input_cycle;
        outputs_seen++;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY)
          fail($sformatf("cycle %0d antenna %0d latency %0d from cycle %0d, expected %0d", t, a, latency, input_cycle, LATENCY));

        // Samples of a partition with cancel and clip off since reset pass unchanged.
        if (!cancel_used[a/8] && !clip_used[a/8]) begin
          entered = stim_data[input_cycle][32*a +: 32];
          if (sample !== entered)
            fail($sformatf("cycle %0d dpd_data antenna %0d in bypass expected %h seen %h", t, a, entered, sample));
        end

        if (clip_window) begin
          i_part = longint'($signed(sample[31:16]));
          q_part = longint'($signed(sample[15:0]));
          if (i_part * i_part + q_part * q_part > longint'(clip_check) * longint'(clip_check))
            fail($sformatf("cycle %0d antenna %0d sample (%0d, %0d) above the clip bound %0d", t, a, i_part, q_part, clip_check));
        end
      end

    // Inputs captured at edge t + 1 unless that edge resets
    if (t >= first_reset && !reset_edge[t+1] && upc_valid != '0)
      for (int a = 0; a < ANTENNAS; a++) begin
        if (upc_valid[a] !== 1'b1)
          continue;
        if (fifo_count[a] == FIFO_DEPTH) begin
          fail($sformatf("cycle %0d antenna %0d has %0d samples in flight", t, a, FIFO_DEPTH));
          continue;
        end
        slot = a * FIFO_DEPTH + (fifo_head[a] + fifo_count[a]) % FIFO_DEPTH;
        fifo_cycle[slot] = t;
        fifo_count[a]++;
      end
  endtask

  // Register value expected from a read
  task automatic predict_read(input logic [31:0] header);
    logic [3:0] target;
    logic [11:0] address;
    int p;
    logic any_cancel;

    target = header[27:24];
    address = header[11:0];
    read_known = 1'b1;
    read_value = 32'h0;
    any_cancel = 1'b0;
    for (int q = 0; q < PARTITIONS; q++)
      any_cancel |= cancel_used[q];

    if (target <= 4'd7 || target == 4'd15) begin
      p = target == 4'd15 ? 0 : int'(target);
      case (address)
        12'h000: read_value = ctrl_reg[p];
        12'h001: read_value = cancel_threshold[p];
        12'h002: read_value = clip_threshold[p];
        12'h003: read_value = holdoff[p];
        12'h010, 12'h011, 12'h012: read_known = !cancel_used[p];
        12'h013: read_known = !clip_used[p];
        default: read_value = 32'h0;
      endcase
    end else if (target == 4'd8) begin
      if (address == 12'h000) begin
        read_known = budget_known;
        read_value = budget;
      end else if (address == 12'h001) begin
        read_known = !any_cancel;
      end else if (address == 12'h002) begin
        read_value = 32'h0000_0800 | GENERATORS;
      end else if (address >= 12'h100 && address <= 12'h1ff) begin
        read_known = 1'b0;
      end
    end
  endtask

  // Register write into the shadows
  task automatic apply_write(input int c, input logic [31:0] header, input logic [31:0] value);
    logic [3:0] target;
    logic [11:0] address;

    target = header[27:24];
    address = header[11:0];
    if (target <= 4'd7 || target == 4'd15) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (target != 4'd15 && p != int'(target))
          continue;
        case (address)
          12'h000: begin
            ctrl_reg[p] = value & 32'hf;
            if (value[0])
              cancel_used[p] = 1'b1;
            if (value[1])
              clip_used[p] = 1'b1;
          end
          12'h001: cancel_threshold[p] = value & 32'hffff;
          12'h002: clip_threshold[p] = value & 32'hffff;
          12'h003: holdoff[p] = value & 32'hf;
          default: ;
        endcase
      end
      if (address <= 12'h003)
        ready_high_cycle = c + 1;
    end else if (target == 4'd8) begin
      if (address == 12'h000) begin
        budget_known = 1'b1;
        budget = value > MAX_BUDGET ? MAX_BUDGET : value;
        ready_high_cycle = c + 1;
      end else if (address >= 12'h100 && address <= 12'h1ff) begin
        // cfg_ready returns at c + 10 at the earliest, when every generator is free.
        ready_low_first = c + 1;
        ready_low_last = c + KERNEL_READY_CYCLE - 1;
      end
    end
  endtask

  // Configuration and response lanes
  task automatic check_lanes(input int t);
    if (reset_edge[t]) begin
      clear_state();
      if (cfg_ready !== 1'b0)
        fail($sformatf("cycle %0d cfg_ready %b during reset", t, cfg_ready));
      if (rsp_valid !== 1'b0)
        fail($sformatf("cycle %0d rsp_valid %b during reset", t, rsp_valid));
    end else begin
      if (t >= 2 && reset_edge[t-2] && !reset_edge[t-1] && cfg_ready !== 1'b1)
        fail($sformatf("cycle %0d cfg_ready %b in the second cycle after reset", t, cfg_ready));

      if (previous_rsp_valid === 1'b1 && previous_rsp_ready === 1'b0) begin
        if (rsp_valid !== 1'b1)
          fail($sformatf("cycle %0d rsp_valid dropped before the response was taken", t));
        else if (rsp_data !== previous_rsp_data)
          fail($sformatf("cycle %0d rsp_data changed while held, expected %h seen %h", t, previous_rsp_data, rsp_data));
      end

      if (t == ready_high_cycle && cfg_ready !== 1'b1)
        fail($sformatf("cycle %0d cfg_ready %b after a register write", t, cfg_ready));
      if (ready_low_first != NONE && t >= ready_low_first && t <= ready_low_last && cfg_ready !== 1'b0)
        fail($sformatf("cycle %0d cfg_ready %b during a kernel write", t, cfg_ready));

      if (read_cycle == NONE) begin
        if (rsp_valid !== 1'b0)
          fail($sformatf("cycle %0d rsp_valid %b with no read outstanding", t, rsp_valid));
      end else begin
        if (cfg_ready !== 1'b0)
          fail($sformatf("cycle %0d cfg_ready %b with a read outstanding", t, cfg_ready));
        if (t < read_cycle + RESPONSE_CYCLE && rsp_valid !== 1'b0)
          fail($sformatf("cycle %0d rsp_valid %b before cycle c + %0d of the read in cycle %0d", t, rsp_valid, RESPONSE_CYCLE, read_cycle));
        if (t >= read_cycle + RESPONSE_CYCLE && rsp_valid !== 1'b1)
          fail($sformatf("cycle %0d rsp_valid %b, expected from cycle c + %0d of the read in cycle %0d", t, rsp_valid, RESPONSE_CYCLE, read_cycle));
        if (t == read_cycle + RESPONSE_CYCLE && read_known && rsp_data !== read_value)
          fail($sformatf("cycle %0d rsp_data of the read in cycle %0d expected %h seen %h", t, read_cycle, read_value, rsp_data));
      end
    end

    // Transfers at edge t + 1
    if (!reset_edge[t+1]) begin
      if (read_cycle != NONE && rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
        read_cycle = NONE;
        ready_high_cycle = t + 1;
      end
      if (cfg_valid === 1'b1 && cfg_ready === 1'b1) begin
        if (!header_held) begin
          header_held = 1'b1;
          header_word = cfg_data;
        end else begin
          header_held = 1'b0;
          if (header_word[31]) begin
            predict_read(header_word);
            read_cycle = t;
          end else begin
            apply_write(t, header_word, cfg_data);
          end
        end
      end
    end

    previous_rsp_valid = rsp_valid;
    previous_rsp_ready = rsp_ready;
    previous_rsp_data = rsp_data;
  endtask

  task automatic check_cycle(input int t);
    if (t < first_reset)
      return;

    if ($isunknown(dpd_valid))
      fail($sformatf("cycle %0d dpd_valid unknown (%b)", t, dpd_valid));
    if ($isunknown(cfg_ready))
      fail($sformatf("cycle %0d cfg_ready unknown", t));
    if ($isunknown(rsp_valid))
      fail($sformatf("cycle %0d rsp_valid unknown", t));
    if (rsp_valid === 1'b1 && $isunknown(rsp_data))
      fail($sformatf("cycle %0d rsp_data unknown (%h)", t, rsp_data));

    compare_expected(t);
    check_samples(t);
    check_lanes(t);
  endtask

  // Summary
  task automatic finish_run();
    int missing;
    int slot;
    real rate;

    missing = 0;
    for (int a = 0; a < ANTENNAS; a++)
      for (int n = 0; n < fifo_count[a]; n++) begin
        slot = a * FIFO_DEPTH + (fifo_head[a] + n) % FIFO_DEPTH;
        if (int'(fifo_cycle[slot]) + LATENCY < length) begin
          missing++;
          fail($sformatf("antenna %0d sample of cycle %0d never left", a, fifo_cycle[slot]));
        end
      end

    if (outputs_seen > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("latency differs between samples, %0d to %0d cycles", latency_min, latency_max));
    end
    if (window_end != 0) begin
      rate = real'(window_samples) / real'(window_end - window_start);
      $display("FIGURE samples_per_cycle %.2f", rate);
    end

    $display("cycles %0d, outputs %0d, missing %0d, failures %0d", length, outputs_seen, missing, failures);
    if (failures > PRINT_LIMIT)
      $display("%0d more failures not shown", failures - PRINT_LIMIT);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // Stimulus and clock
  // Inputs change a quarter period after the rising edge and outputs are
  // compared a quarter period before the next one.
  initial begin
    int period_ps;
    real rise_to_drive;
    real drive_to_fall;
    real fall_to_check;
    real check_to_rise;

    failures = 0;
    outputs_seen = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    window_samples = 0;
    previous_rsp_valid = 1'b0;
    previous_rsp_ready = 1'b0;
    previous_rsp_data = '0;
    clear_state();
    for (int a = 0; a < ANTENNAS; a++) begin
      fifo_head[a] = 0;
      fifo_count[a] = 0;
    end
    for (int k = 0; k < ANTENNAS * FIFO_DEPTH; k++)
      fifo_cycle[k] = 0;

    scan_en = 1'b0;
    scan_in = '0;
    clk = 1'b0;
    rst_n = 1'b0;
    rsp_ready = 1'b0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    upc_valid = '0;
    upc_data = '0;

    period_ns = 0.98;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    if (period_ps < 4)
      abort($sformatf("period %f ns too short", period_ns));
    rise_to_drive = real'(period_ps / 4) / 1000.0;
    drive_to_fall = real'(period_ps / 2 - period_ps / 4) / 1000.0;
    fall_to_check = real'(3 * period_ps / 4 - period_ps / 2) / 1000.0;
    check_to_rise = real'(period_ps - 3 * period_ps / 4) / 1000.0;

    load_case();
    drive(0);
    #(fall_to_check + check_to_rise);

    for (int t = 0; t < length; t++) begin
      clk = 1'b1;
      #(rise_to_drive);
      drive(t);
      #(drive_to_fall);
      clk = 1'b0;
      #(fall_to_check);
      check_cycle(t);
      #(check_to_rise);
    end

    finish_run();
  end

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 0.98;
    void'($value$plusargs("period_ns=%f", limit_ns));
    #(limit_ns * (MAX_CYCLES + 16));
    $display("BENCH FAIL: watchdog after %0d cycles", MAX_CYCLES + 16);
    $finish;
  end

endmodule
