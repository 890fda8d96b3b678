// The wasp-cfr top level holds eight cfr_partition copies in one row, the
// spine logic between partitions 3 and 4, and the sample-bus registers on the
// north and south strips. Every partition port is registered on the top side
// as well, so each crossing is one flop-to-flop hop. The configuration ports
// have one more stage of their own per partition, between the parser in the
// spine and the port, because the parser is about half the die away from the
// end partitions.
module cfr_top
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // up-converter and DPD sample buses
  input  logic [ANTENNAS-1:0] upc_valid,
  input  logic [ANTENNAS*WORD_WIDTH-1:0] upc_data,
  output logic [ANTENNAS-1:0] dpd_valid,
  output logic [ANTENNAS*WORD_WIDTH-1:0] dpd_data,

  // configuration and response lanes
  input  logic cfg_valid,
  input  logic [CTL_DATA_WIDTH-1:0] cfg_data,
  output logic cfg_ready,
  output logic rsp_valid,
  output logic [CTL_DATA_WIDTH-1:0] rsp_data,
  input  logic rsp_ready,

  // scan
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int COUNT_WIDTH = $clog2(MAX_BUDGET + 1);
  localparam int PARTITION_WORDS = ANTENNAS_PER_PARTITION * WORD_WIDTH;
  localparam int CHAIN_GROUPS = 2;
  localparam int GROUP_PARTITIONS = PARTITIONS / CHAIN_GROUPS;
  localparam int PARTITION_CHAINS = CHAIN_GROUPS * PARTITION_SCAN_CHAINS;

  // reset, with a register of its own for the parser, the input and output
  // sample registers, and the arbiter with the lane stages
  localparam int PARSER_RESET = 0;
  localparam int INPUT_RESET = 1;
  localparam int OUTPUT_RESET = 2;
  localparam int SPINE_RESET = 3;

  logic [PARTITIONS-1:0] partition_reset_n;
  logic [3:0] top_reset_n;

  cfr_reset_ctrl #(
    .TOP_RESETS(4)
  ) u_reset_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .partition_reset_n(partition_reset_n),
    .top_reset_n(top_reset_n)
  );

  // sample registers
  logic [ANTENNAS-1:0] in_valid;
  logic [ANTENNAS*WORD_WIDTH-1:0] in_data;
  logic [ANTENNAS-1:0] out_valid;
  logic [ANTENNAS*WORD_WIDTH-1:0] out_data;

  cfr_sample_regs u_sample_regs (
    .clk(clk),
    .in_reset_n(top_reset_n[INPUT_RESET]),
    .out_reset_n(top_reset_n[OUTPUT_RESET]),
    .scan_en(scan_en),
    .upc_valid(upc_valid),
    .upc_data(upc_data),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .dpd_valid(dpd_valid),
    .dpd_data(dpd_data)
  );

  // peak arbiter
  logic [PARTITIONS-1:0] req_valid;
  logic [PARTITIONS*MAG_WIDTH-1:0] req_mag;
  logic [PARTITIONS*RELEASE_WIDTH-1:0] rel_count;
  logic [PARTITIONS-1:0] gnt_valid;
  logic budget_write;
  logic [COUNT_WIDTH-1:0] budget_data;
  logic [COUNT_WIDTH-1:0] budget;
  logic [COUNT_WIDTH-1:0] active;

  cfr_peak_arbiter u_peak_arbiter (
    .clk(clk),
    .reset_n(top_reset_n[SPINE_RESET]),
    .req_valid(req_valid),
    .req_mag(req_mag),
    .rel_count(rel_count),
    .gnt_valid(gnt_valid),
    .budget_write(budget_write),
    .budget_data(budget_data),
    .budget(budget),
    .count(active)
  );

  // configuration parser
  logic [PARTITIONS-1:0] ctl_valid;
  logic ctl_write;
  logic [CTL_ADDR_WIDTH-1:0] ctl_addr;
  logic [CTL_DATA_WIDTH-1:0] ctl_wdata;
  logic [PARTITIONS-1:0] ctl_done;
  logic [PARTITIONS-1:0] ctl_rvalid;
  logic [PARTITIONS*CTL_DATA_WIDTH-1:0] ctl_rdata;

  cfr_cfg_parser #(
    .LANE_STAGES(1)
  ) u_cfg_parser (
    .clk(clk),
    .reset_n(top_reset_n[PARSER_RESET]),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .rsp_ready(rsp_ready),
    .ctl_valid(ctl_valid),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_done(ctl_done),
    .ctl_rvalid(ctl_rvalid),
    .ctl_rdata(ctl_rdata),
    .budget_write(budget_write),
    .budget_data(budget_data),
    .budget(budget),
    .active(active)
  );

  // configuration lane stages
  logic [PARTITIONS-1:0] partition_valid;
  logic [PARTITIONS-1:0] partition_write;
  logic [CTL_ADDR_WIDTH-1:0] partition_addr [PARTITIONS];
  logic [CTL_DATA_WIDTH-1:0] partition_wdata [PARTITIONS];
  logic [PARTITIONS-1:0] partition_done;
  logic [PARTITIONS-1:0] partition_rvalid;
  logic [CTL_DATA_WIDTH-1:0] partition_rdata [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_ctl_stage
    cfr_ctl_stage u_ctl_stage (
      .clk(clk),
      .reset_n(top_reset_n[SPINE_RESET]),
      .parser_valid(ctl_valid[p]),
      .parser_write(ctl_write),
      .parser_addr(ctl_addr),
      .parser_wdata(ctl_wdata),
      .parser_done(ctl_done[p]),
      .parser_rvalid(ctl_rvalid[p]),
      .parser_rdata(ctl_rdata[p*CTL_DATA_WIDTH +: CTL_DATA_WIDTH]),
      .partition_valid(partition_valid[p]),
      .partition_write(partition_write[p]),
      .partition_addr(partition_addr[p]),
      .partition_wdata(partition_wdata[p]),
      .partition_done(partition_done[p]),
      .partition_rvalid(partition_rvalid[p]),
      .partition_rdata(partition_rdata[p])
    );
  end

  // Scan chains. Top chain 8g + j runs through chain j of partitions 4g to
  // 4g + 3 in turn, with a lockup latch on every hop from one partition to
  // the next, since the two ends sit on different branches of the clock
  // tree. The last four top chains hold the top's own flops and are
  // stitched by the flow, so they are tied off here.
  logic [PARTITION_SCAN_CHAINS-1:0] partition_scan_in [PARTITIONS];
  logic [PARTITION_SCAN_CHAINS-1:0] partition_scan_out [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_chain
    if (p % GROUP_PARTITIONS == 0) begin : g_head
      assign partition_scan_in[p] = scan_in[(p / GROUP_PARTITIONS) * PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS];
    end else begin : g_link
      for (genvar chain = 0; chain < PARTITION_SCAN_CHAINS; chain++) begin : g_lockup
        cfr_scan_lockup u_lockup (
          .clk(clk),
          .data_in(partition_scan_out[p - 1][chain]),
          .data_out(partition_scan_in[p][chain])
        );
      end
    end
  end

  for (genvar g = 0; g < CHAIN_GROUPS; g++) begin : g_chain_out
    assign scan_out[g*PARTITION_SCAN_CHAINS +: PARTITION_SCAN_CHAINS] = partition_scan_out[g*GROUP_PARTITIONS + GROUP_PARTITIONS - 1];
  end

  assign scan_out[TOP_SCAN_CHAINS-1:PARTITION_CHAINS] = '0;

  // partitions, west to east
  cfr_partition u_partition_0 (
    .clk(clk),
    .rst_n(partition_reset_n[0]),
    .in_valid(in_valid[0*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .in_data(in_data[0*PARTITION_WORDS +: PARTITION_WORDS]),
    .out_valid(out_valid[0*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .out_data(out_data[0*PARTITION_WORDS +: PARTITION_WORDS]),
    .req_valid(req_valid[0]),
    .req_mag(req_mag[0*MAG_WIDTH +: MAG_WIDTH]),
    .gnt_valid(gnt_valid[0]),
    .rel_count(rel_count[0*RELEASE_WIDTH +: RELEASE_WIDTH]),
    .ctl_valid(partition_valid[0]),
    .ctl_write(partition_write[0]),
    .ctl_addr(partition_addr[0]),
    .ctl_wdata(partition_wdata[0]),
    .ctl_done(partition_done[0]),
    .ctl_rvalid(partition_rvalid[0]),
    .ctl_rdata(partition_rdata[0]),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[0]),
    .scan_out(partition_scan_out[0])
  );

  cfr_partition u_partition_1 (
    .clk(clk),
    .rst_n(partition_reset_n[1]),
    .in_valid(in_valid[1*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .in_data(in_data[1*PARTITION_WORDS +: PARTITION_WORDS]),
    .out_valid(out_valid[1*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .out_data(out_data[1*PARTITION_WORDS +: PARTITION_WORDS]),
    .req_valid(req_valid[1]),
    .req_mag(req_mag[1*MAG_WIDTH +: MAG_WIDTH]),
    .gnt_valid(gnt_valid[1]),
    .rel_count(rel_count[1*RELEASE_WIDTH +: RELEASE_WIDTH]),
    .ctl_valid(partition_valid[1]),
    .ctl_write(partition_write[1]),
    .ctl_addr(partition_addr[1]),
    .ctl_wdata(partition_wdata[1]),
    .ctl_done(partition_done[1]),
    .ctl_rvalid(partition_rvalid[1]),
    .ctl_rdata(partition_rdata[1]),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[1]),
    .scan_out(partition_scan_out[1])
  );

  cfr_partition u_partition_2 (
    .clk(clk),
    .rst_n(partition_reset_n[2]),
    .in_valid(in_valid[2*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .in_data(in_data[2*PARTITION_WORDS +: PARTITION_WORDS]),
    .out_valid(out_valid[2*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .out_data(out_data[2*PARTITION_WORDS +: PARTITION_WORDS]),
    .req_valid(req_valid[2]),
    .req_mag(req_mag[2*MAG_WIDTH +: MAG_WIDTH]),
    .gnt_valid(gnt_valid[2]),
    .rel_count(rel_count[2*RELEASE_WIDTH +: RELEASE_WIDTH]),
    .ctl_valid(partition_valid[2]),
    .ctl_write(partition_write[2]),
    .ctl_addr(partition_addr[2]),
    .ctl_wdata(partition_wdata[2]),
    .ctl_done(partition_done[2]),
    .ctl_rvalid(partition_rvalid[2]),
    .ctl_rdata(partition_rdata[2]),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[2]),
    .scan_out(partition_scan_out[2])
  );

  cfr_partition u_partition_3 (
    .clk(clk),
    .rst_n(partition_reset_n[3]),
    .in_valid(in_valid[3*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .in_data(in_data[3*PARTITION_WORDS +: PARTITION_WORDS]),
    .out_valid(out_valid[3*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .out_data(out_data[3*PARTITION_WORDS +: PARTITION_WORDS]),
    .req_valid(req_valid[3]),
    .req_mag(req_mag[3*MAG_WIDTH +: MAG_WIDTH]),
    .gnt_valid(gnt_valid[3]),
    .rel_count(rel_count[3*RELEASE_WIDTH +: RELEASE_WIDTH]),
    .ctl_valid(partition_valid[3]),
    .ctl_write(partition_write[3]),
    .ctl_addr(partition_addr[3]),
    .ctl_wdata(partition_wdata[3]),
    .ctl_done(partition_done[3]),
    .ctl_rvalid(partition_rvalid[3]),
    .ctl_rdata(partition_rdata[3]),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[3]),
    .scan_out(partition_scan_out[3])
  );

  cfr_partition u_partition_4 (
    .clk(clk),
    .rst_n(partition_reset_n[4]),
    .in_valid(in_valid[4*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .in_data(in_data[4*PARTITION_WORDS +: PARTITION_WORDS]),
    .out_valid(out_valid[4*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .out_data(out_data[4*PARTITION_WORDS +: PARTITION_WORDS]),
    .req_valid(req_valid[4]),
    .req_mag(req_mag[4*MAG_WIDTH +: MAG_WIDTH]),
    .gnt_valid(gnt_valid[4]),
    .rel_count(rel_count[4*RELEASE_WIDTH +: RELEASE_WIDTH]),
    .ctl_valid(partition_valid[4]),
    .ctl_write(partition_write[4]),
    .ctl_addr(partition_addr[4]),
    .ctl_wdata(partition_wdata[4]),
    .ctl_done(partition_done[4]),
    .ctl_rvalid(partition_rvalid[4]),
    .ctl_rdata(partition_rdata[4]),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[4]),
    .scan_out(partition_scan_out[4])
  );

  cfr_partition u_partition_5 (
    .clk(clk),
    .rst_n(partition_reset_n[5]),
    .in_valid(in_valid[5*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .in_data(in_data[5*PARTITION_WORDS +: PARTITION_WORDS]),
    .out_valid(out_valid[5*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .out_data(out_data[5*PARTITION_WORDS +: PARTITION_WORDS]),
    .req_valid(req_valid[5]),
    .req_mag(req_mag[5*MAG_WIDTH +: MAG_WIDTH]),
    .gnt_valid(gnt_valid[5]),
    .rel_count(rel_count[5*RELEASE_WIDTH +: RELEASE_WIDTH]),
    .ctl_valid(partition_valid[5]),
    .ctl_write(partition_write[5]),
    .ctl_addr(partition_addr[5]),
    .ctl_wdata(partition_wdata[5]),
    .ctl_done(partition_done[5]),
    .ctl_rvalid(partition_rvalid[5]),
    .ctl_rdata(partition_rdata[5]),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[5]),
    .scan_out(partition_scan_out[5])
  );

  cfr_partition u_partition_6 (
    .clk(clk),
    .rst_n(partition_reset_n[6]),
    .in_valid(in_valid[6*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .in_data(in_data[6*PARTITION_WORDS +: PARTITION_WORDS]),
    .out_valid(out_valid[6*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .out_data(out_data[6*PARTITION_WORDS +: PARTITION_WORDS]),
    .req_valid(req_valid[6]),
    .req_mag(req_mag[6*MAG_WIDTH +: MAG_WIDTH]),
    .gnt_valid(gnt_valid[6]),
    .rel_count(rel_count[6*RELEASE_WIDTH +: RELEASE_WIDTH]),
    .ctl_valid(partition_valid[6]),
    .ctl_write(partition_write[6]),
    .ctl_addr(partition_addr[6]),
    .ctl_wdata(partition_wdata[6]),
    .ctl_done(partition_done[6]),
    .ctl_rvalid(partition_rvalid[6]),
    .ctl_rdata(partition_rdata[6]),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[6]),
    .scan_out(partition_scan_out[6])
  );

  cfr_partition u_partition_7 (
    .clk(clk),
    .rst_n(partition_reset_n[7]),
    .in_valid(in_valid[7*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .in_data(in_data[7*PARTITION_WORDS +: PARTITION_WORDS]),
    .out_valid(out_valid[7*ANTENNAS_PER_PARTITION +: ANTENNAS_PER_PARTITION]),
    .out_data(out_data[7*PARTITION_WORDS +: PARTITION_WORDS]),
    .req_valid(req_valid[7]),
    .req_mag(req_mag[7*MAG_WIDTH +: MAG_WIDTH]),
    .gnt_valid(gnt_valid[7]),
    .rel_count(rel_count[7*RELEASE_WIDTH +: RELEASE_WIDTH]),
    .ctl_valid(partition_valid[7]),
    .ctl_write(partition_write[7]),
    .ctl_addr(partition_addr[7]),
    .ctl_wdata(partition_wdata[7]),
    .ctl_done(partition_done[7]),
    .ctl_rvalid(partition_rvalid[7]),
    .ctl_rdata(partition_rdata[7]),
    .scan_en(scan_en),
    .scan_in(partition_scan_in[7]),
    .scan_out(partition_scan_out[7])
  );

endmodule
