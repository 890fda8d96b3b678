// Four-state check that no control output of cfr_top is unknown after reset
`timescale 1ns/1ps

module cfr_reset_check_tb;
  import cfr_pkg::*;

  localparam real HALF_PERIOD = 0.49;
  localparam int RESET_DEPTH = 5;
  localparam int MAX_EDGES = 4096;
  localparam int PRINT_LIMIT = 20;

  localparam logic [3:0] TOP = 4'd8;
  localparam logic [3:0] EVERY_PARTITION = 4'd15;

  logic clk;
  logic rst_n;
  logic [ANTENNAS-1:0] upc_valid;
  logic [ANTENNAS*WORD_WIDTH-1:0] upc_data;
  logic [ANTENNAS-1:0] dpd_valid;
  logic [ANTENNAS*WORD_WIDTH-1:0] dpd_data;
  logic cfg_valid;
  logic [CTL_DATA_WIDTH-1:0] cfg_data;
  logic cfg_ready;
  logic rsp_valid;
  logic [CTL_DATA_WIDTH-1:0] rsp_data;
  logic rsp_ready;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  cfr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .upc_valid(upc_valid),
    .upc_data(upc_data),
    .dpd_valid(dpd_valid),
    .dpd_data(dpd_data),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Options. +known drives no X at all and +trace prints the outputs of
  // every checked cycle, so that two simulators can be compared.
  bit known_inputs;
  bit trace;

  // Generators of our own, because $urandom differs between simulators.
  // The lanes draw from one and the scenario from the other, each in a
  // fixed order.
  int unsigned lane_state;
  int unsigned scenario_state;

  function automatic int unsigned lane_random();
    lane_state = lane_state ^ (lane_state << 13);
    lane_state = lane_state ^ (lane_state >> 17);
    lane_state = lane_state ^ (lane_state << 5);
    return lane_state;
  endfunction

  function automatic int unsigned scenario_random();
    scenario_state = scenario_state ^ (scenario_state << 13);
    scenario_state = scenario_state ^ (scenario_state >> 17);
    scenario_state = scenario_state ^ (scenario_state << 5);
    return scenario_state;
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = ~clk;
  end

  // Rising edges are numbered from 1. Edge n is a reset edge when the
  // synchronizer sampled rst_n low at edge n - 5.
  int edge_count;
  logic rst_sampled [0:MAX_EDGES];
  int first_low_edge;

  initial begin
    edge_count = 0;
    first_low_edge = 0;
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    if (edge_count <= MAX_EDGES) begin
      rst_sampled[edge_count] = rst_n;
    end
    if (first_low_edge == 0 && rst_n === 1'b0) begin
      first_low_edge = edge_count;
    end
  end

  function automatic bit is_reset_edge(input int number);
    return number > RESET_DEPTH && rst_sampled[number-RESET_DEPTH] === 1'b0;
  endfunction

  function automatic bit reset_has_acted(input int number);
    return first_low_edge != 0 && number >= first_low_edge + RESET_DEPTH;
  endfunction

  // Inputs are left unknown at power-up and at every reset edge, where
  // they are discarded. Elsewhere data is unknown only where its valid is
  // low.
  function automatic bit inputs_unknown(input int next_edge);
    return !known_inputs && (!reset_has_acted(next_edge) || is_reset_edge(next_edge));
  endfunction

  // Lane drivers and the output check run in one process at the negedge,
  // so that the random draws come in the same order in every simulator.
  // cfg_ready and rsp_valid come from registers, so their values at the
  // negedge are the ones that the next rising edge sees.
  int sample_rate;
  logic [CTL_DATA_WIDTH-1:0] cfg_queue [$];
  bit offer_taken;
  bit response_hold;
  int checked;
  int unknowns;
  int samples_out;
  int responses;

  task automatic drive_samples();
    if (inputs_unknown(edge_count + 1)) begin
      upc_valid = 'x;
      upc_data = 'x;
    end else begin
      for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
        upc_valid[antenna] = (lane_random() % 256) < sample_rate;
        if (upc_valid[antenna] || known_inputs) begin
          upc_data[antenna*WORD_WIDTH +: WORD_WIDTH] = lane_random();
        end else begin
          upc_data[antenna*WORD_WIDTH +: WORD_WIDTH] = 'x;
        end
      end
    end
  endtask

  task automatic drive_configuration();
    if (offer_taken && cfg_queue.size() > 0) begin
      void'(cfg_queue.pop_front());
    end
    offer_taken = 1'b0;
    if (inputs_unknown(edge_count + 1)) begin
      cfg_valid = 1'bx;
      cfg_data = 'x;
    end else if (cfg_queue.size() > 0 && !is_reset_edge(edge_count + 1)) begin
      cfg_valid = 1'b1;
      cfg_data = cfg_queue[0];
      offer_taken = cfg_ready === 1'b1;
    end else begin
      cfg_valid = 1'b0;
      cfg_data = known_inputs ? lane_random() : 'x;
    end
  endtask

  // rsp_ready is unknown whenever no response is offered
  task automatic drive_response();
    bit ready_draw;
    if (inputs_unknown(edge_count + 1)) begin
      rsp_ready = 1'bx;
    end else if (rsp_valid === 1'b1) begin
      ready_draw = lane_random() % 2 == 0;
      rsp_ready = !response_hold && ready_draw;
      if (rsp_ready && reset_has_acted(edge_count)) begin
        responses++;
        $display("RESPONSE after edge %0d: %h", edge_count, rsp_data);
      end
    end else begin
      rsp_ready = known_inputs ? 1'(lane_random() % 2) : 1'bx;
    end
  endtask

  task automatic report_unknown(input string what);
    unknowns++;
    if (unknowns <= PRINT_LIMIT) begin
      $display("UNKNOWN after edge %0d: %s", edge_count, what);
    end
  endtask

  task automatic check_outputs();
    checked++;
    if ($isunknown(dpd_valid)) begin
      report_unknown($sformatf("dpd_valid = %h", dpd_valid));
    end
    if ($isunknown(cfg_ready)) begin
      report_unknown($sformatf("cfg_ready = %b", cfg_ready));
    end
    if ($isunknown(rsp_valid)) begin
      report_unknown($sformatf("rsp_valid = %b", rsp_valid));
    end
    if (rsp_valid === 1'b1 && $isunknown(rsp_data)) begin
      report_unknown($sformatf("rsp_data = %h with rsp_valid", rsp_data));
    end
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      if (dpd_valid[antenna] === 1'b1) begin
        samples_out++;
      end
      if (dpd_valid[antenna] === 1'b1 && $isunknown(dpd_data[antenna*WORD_WIDTH +: WORD_WIDTH])) begin
        report_unknown($sformatf("dpd_data of antenna %0d = %h with dpd_valid", antenna,
                                 dpd_data[antenna*WORD_WIDTH +: WORD_WIDTH]));
      end
    end
    if (trace) begin
      $display("TRACE %0d %h %b %b %h %h", edge_count, dpd_valid, cfg_ready, rsp_valid, rsp_data, dpd_data);
    end
  endtask

  initial begin
    offer_taken = 1'b0;
    checked = 0;
    unknowns = 0;
    samples_out = 0;
    responses = 0;
  end

  always @(negedge clk) begin
    if (reset_has_acted(edge_count)) begin
      check_outputs();
    end
    drive_samples();
    drive_configuration();
    drive_response();
  end

  // packets
  function automatic logic [CTL_DATA_WIDTH-1:0] header(input bit read, input logic [3:0] target,
                                                      input logic [CTL_ADDR_WIDTH-1:0] address);
    return {read, 3'b000, target, 12'h000, address};
  endfunction

  task automatic write_register(input logic [3:0] target, input logic [CTL_ADDR_WIDTH-1:0] address,
                                input logic [CTL_DATA_WIDTH-1:0] value);
    cfg_queue.push_back(header(1'b0, target, address));
    cfg_queue.push_back(value);
  endtask

  task automatic read_register(input logic [3:0] target, input logic [CTL_ADDR_WIDTH-1:0] address);
    cfg_queue.push_back(header(1'b1, target, address));
    cfg_queue.push_back(scenario_random());
  endtask

  // The scenario acts just after a rising edge, never at a negedge where
  // the lane drivers read what it sets.
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_lane_idle(input int limit);
    int waited;
    waited = 0;
    while ((cfg_queue.size() > 0 || rsp_valid !== 1'b0 || cfg_ready !== 1'b1) && waited < limit) begin
      wait_edges(1);
      waited++;
    end
    if (waited >= limit) begin
      $display("RESET CHECK FAIL: configuration lane still busy after %0d cycles", limit);
      $finish;
    end
  endtask

  // rst_n changes just after an edge, so the next rising edge samples it
  task automatic hold_reset(input int low_edges);
    rst_n = 1'b0;
    wait_edges(low_edges);
    rst_n = 1'b1;
  endtask

  // scenario
  initial begin
    known_inputs = $test$plusargs("known");
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", lane_state) || lane_state == 0) begin
      lane_state = 32'd1;
    end
    scenario_state = lane_state ^ 32'h5a5a_5a5a;
    sample_rate = 0;
    response_hold = 1'b0;
    scan_en = 1'b0;
    scan_in = known_inputs ? '0 : 'x;

    // power-up with rst_n unknown, then eight edges low
    rst_n = known_inputs ? 1'b0 : 1'bx;
    wait_edges(2);
    hold_reset(8);
    wait_edges(RESET_DEPTH);

    // bypass, a few samples, reads with the first response held
    sample_rate = 16;
    response_hold = 1'b1;
    read_register(TOP, 12'h002);
    read_register(4'd3, 12'h010);
    read_register(EVERY_PARTITION, 12'h000);
    wait_edges(20);
    response_hold = 1'b0;
    wait_lane_idle(200);
    wait_edges(80);

    // carrier 0 kernel, thresholds, cancellation and clip on
    sample_rate = 64;
    for (int tap = 0; tap < 64; tap++) begin
      write_register(TOP, CTL_ADDR_WIDTH'(12'h100 + tap), scenario_random() & 32'h00ff_ffff);
    end
    write_register(EVERY_PARTITION, 12'h001, 32'd3000);
    write_register(EVERY_PARTITION, 12'h002, 32'd20000);
    write_register(EVERY_PARTITION, 12'h003, 32'd1);
    write_register(TOP, 12'h000, 32'd6);
    write_register(EVERY_PARTITION, 12'h000, 32'd3);
    wait_lane_idle(2000);

    // dense traffic with pulses, counters read while they run
    sample_rate = 240;
    wait_edges(100);
    read_register(TOP, 12'h001);
    read_register(4'd2, 12'h011);
    read_register(4'd5, 12'h012);
    read_register(4'd7, 12'h013);
    read_register(4'd0, 12'h010);
    wait_lane_idle(400);
    wait_edges(100);

    // reset in mid-traffic with a response outstanding, then a read in the
    // first cycle after reset
    response_hold = 1'b1;
    read_register(TOP, 12'h001);
    wait_edges(20);
    cfg_queue.delete();
    hold_reset(3);
    wait_edges(RESET_DEPTH - 1);
    response_hold = 1'b0;
    read_register(EVERY_PARTITION, 12'h000);
    wait_lane_idle(200);
    wait_edges(150);

    $display("RESET CHECK: %0d cycles checked from edge %0d, %0d unknown outputs, %0d samples out, %0d responses",
             checked, first_low_edge + RESET_DEPTH, unknowns, samples_out, responses);
    if (unknowns == 0 && checked > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
