// Hardened partition of the CFR engine, eight antennas
module cfr_partition
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // samples
  input  logic [ANTENNAS_PER_PARTITION-1:0] in_valid,
  input  logic [ANTENNAS_PER_PARTITION*WORD_WIDTH-1:0] in_data,
  output logic [ANTENNAS_PER_PARTITION-1:0] out_valid,
  output logic [ANTENNAS_PER_PARTITION*WORD_WIDTH-1:0] out_data,

  // peak arbiter
  output logic req_valid,
  output logic [MAG_WIDTH-1:0] req_mag,
  input  logic gnt_valid,
  output logic [RELEASE_WIDTH-1:0] rel_count,

  // configuration
  input  logic ctl_valid,
  input  logic ctl_write,
  input  logic [CTL_ADDR_WIDTH-1:0] ctl_addr,
  input  logic [CTL_DATA_WIDTH-1:0] ctl_wdata,
  output logic ctl_done,
  output logic ctl_rvalid,
  output logic [CTL_DATA_WIDTH-1:0] ctl_rdata,

  // scan, stitched after synthesis
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out
);

  localparam int ANTENNAS_HERE = ANTENNAS_PER_PARTITION;

  assign scan_out = '0;

  // reset input register, the last stage of the top's reset pipeline
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  logic [ANTENNAS_HERE-1:0] sample_valid;
  logic [ANTENNAS_HERE*WORD_WIDTH-1:0] samples;
  logic grant;
  logic command_valid;
  logic command_write;
  logic [CTL_ADDR_WIDTH-1:0] command_address;
  logic [CTL_DATA_WIDTH-1:0] command_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= '0;
      grant <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      grant <= gnt_valid;
      command_valid <= ctl_valid;
    end
  end

  always_ff @(posedge clk) begin
    samples <= in_data;
    command_write <= ctl_write;
    command_address <= ctl_addr;
    command_data <= ctl_wdata;
  end

  // control
  logic cancel_en;
  logic [MAG_WIDTH-1:0] cancel_threshold;
  logic [3:0] holdoff;
  logic [MAG_WIDTH-1:0] peak_threshold;
  logic [CARRIER_WIDTH-1:0] carrier;
  logic clip_en;
  logic [MAG_WIDTH-1:0] clip_limit;
  logic [GENERATORS-1:0] generator_free;
  logic [GENERATORS-1:0] kernel_pending;
  logic [GENERATORS-1:0] kernel_write;
  logic [KERNEL_ADDR_WIDTH-1:0] kernel_address;
  logic [CTL_DATA_WIDTH-1:0] kernel_data;
  logic [GENERATORS-1:0] pulse_drop;
  logic [GENERATORS-1:0] pulse_end;
  logic [ANTENNAS_HERE-1:0] peak_valid;
  logic [ANTENNAS_HERE-1:0] clipped;

  cfr_part_ctrl u_ctrl (
    .clk(clk),
    .rst_n(reset_n),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .peak_valid(peak_valid),
    .grant(grant),
    .pulse_drop(pulse_drop),
    .pulse_end(pulse_end),
    .clipped(clipped),
    .cancel_en(cancel_en),
    .cancel_threshold(cancel_threshold),
    .holdoff(holdoff),
    .peak_threshold(peak_threshold),
    .carrier(carrier),
    .clip_en_delayed(clip_en),
    .clip_limit_delayed(clip_limit),
    .generator_free(generator_free),
    .kernel_pending(kernel_pending),
    .kernel_write(kernel_write),
    .kernel_address(kernel_address),
    .kernel_data(kernel_data),
    .rel_count(rel_count),
    .ctl_done(ctl_done),
    .ctl_rvalid(ctl_rvalid),
    .ctl_rdata(ctl_rdata)
  );

  // peak detectors
  logic [ANTENNAS_HERE-1:0][MAG_WIDTH-1:0] peak_mag;
  logic [ANTENNAS_HERE-1:0][WORD_WIDTH-1:0] peak_sample;
  logic [ANTENNAS_HERE-1:0][INDEX_WIDTH-1:0] peak_index;

  for (genvar antenna = 0; antenna < ANTENNAS_HERE; antenna++) begin : g_detect
    cfr_peak_detect u_detect (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .sample_valid(sample_valid[antenna]),
      .sample(samples[antenna*WORD_WIDTH +: WORD_WIDTH]),
      .cancel_en(cancel_en),
      .threshold(cancel_threshold),
      .holdoff(holdoff),
      .peak_valid(peak_valid[antenna]),
      .peak_mag(peak_mag[antenna]),
      .peak_sample(peak_sample[antenna]),
      .peak_index(peak_index[antenna])
    );
  end

  // request select
  logic [GENERATORS-1:0] reserve;
  logic [MAG_WIDTH-1:0] request_threshold;
  logic [WORD_WIDTH-1:0] request_sample;
  logic [2:0] request_antenna;
  logic [INDEX_WIDTH-1:0] request_index;

  cfr_request_select u_select (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .peak_valid(peak_valid),
    .peak_mag(peak_mag),
    .peak_sample(peak_sample),
    .peak_index(peak_index),
    .peak_threshold(peak_threshold),
    .generator_free(generator_free),
    .kernel_pending(kernel_pending),
    .reserve(reserve),
    .req_valid(req_valid),
    .req_mag(req_mag),
    .request_threshold(request_threshold),
    .request_sample(request_sample),
    .request_antenna(request_antenna),
    .request_index(request_index)
  );

  // coefficient
  logic [SAMPLE_WIDTH-1:0] coefficient_i;
  logic [SAMPLE_WIDTH:0] coefficient_negated_sum;
  logic [SAMPLE_WIDTH:0] coefficient_difference;
  logic [2:0] coefficient_antenna;
  logic [INDEX_WIDTH-1:0] coefficient_start;

  cfr_coef_unit u_coef (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .request_valid(req_valid),
    .request_mag(req_mag),
    .request_threshold(request_threshold),
    .request_sample(request_sample),
    .request_antenna(request_antenna),
    .request_index(request_index),
    .coefficient_i(coefficient_i),
    .coefficient_negated_sum(coefficient_negated_sum),
    .coefficient_difference(coefficient_difference),
    .coefficient_antenna(coefficient_antenna),
    .coefficient_start(coefficient_start)
  );

  // delay line
  logic [ANTENNAS_HERE-1:0] read_valid;
  logic [ANTENNAS_HERE-1:0][INDEX_WIDTH-1:0] read_index;
  logic [ANTENNAS_HERE-1:0] delayed_valid;
  logic [ANTENNAS_HERE*WORD_WIDTH-1:0] delayed_samples;

  cfr_delay_line u_delay (
    .clk(clk),
    .rst_n(reset_n),
    .sample_valid(sample_valid),
    .samples(samples),
    .read_valid(read_valid),
    .read_index(read_index),
    .delayed_valid(delayed_valid),
    .delayed_samples(delayed_samples)
  );

  // pulse generators
  logic [GENERATORS-1:0][ANTENNAS_HERE-1:0] product_select;
  logic [GENERATORS-1:0][2*PRODUCT_WIDTH-1:0] product;

  for (genvar generator = 0; generator < GENERATORS; generator++) begin : g_generator
    cfr_pulse_gen u_generator (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .reserve(reserve[generator]),
      .grant(grant),
      .free(generator_free[generator]),
      .coefficient_i(coefficient_i),
      .coefficient_negated_sum(coefficient_negated_sum),
      .coefficient_difference(coefficient_difference),
      .coefficient_antenna(coefficient_antenna),
      .coefficient_start(coefficient_start),
      .carrier(carrier),
      .read_valid(read_valid),
      .read_index(read_index),
      .kernel_write(kernel_write[generator]),
      .kernel_address(kernel_address),
      .kernel_data(kernel_data),
      .pulse_end(pulse_end[generator]),
      .pulse_drop(pulse_drop[generator]),
      .product_select(product_select[generator]),
      .product(product[generator])
    );
  end

  // crossbar
  logic [ANTENNAS_HERE-1:0][GENERATORS-1:0][2*PRODUCT_WIDTH-1:0] correction;

  cfr_crossbar u_crossbar (
    .product_select(product_select),
    .product(product),
    .correction(correction)
  );

  // subtract, clip and output registers
  for (genvar antenna = 0; antenna < ANTENNAS_HERE; antenna++) begin : g_clip
    cfr_cancel_clip u_clip (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .sample_valid(delayed_valid[antenna]),
      .sample(delayed_samples[antenna*WORD_WIDTH +: WORD_WIDTH]),
      .correction(correction[antenna]),
      .clip_en(clip_en),
      .clip_limit(clip_limit),
      .clipped(clipped[antenna]),
      .out_valid(out_valid[antenna]),
      .out_data(out_data[antenna*WORD_WIDTH +: WORD_WIDTH])
    );
  end

endmodule
