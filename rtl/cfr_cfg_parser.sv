// Configuration parser. Each packet is a header word and a data word, and
// the command runs when the data word is taken: top registers are written
// here, partition commands and kernel words go out on the ctl ports, and
// reads come back on the response lane. A read or a kernel word holds
// cfg_ready low until its response is taken or all eight partitions have
// reported the word written, so at most one of them is ever in flight.
// The top puts LANE_STAGES registers each way between the ctl ports and
// every partition, and the read pipeline is timed for that depth.
module cfr_cfg_parser
  import cfr_pkg::*;
#(
  parameter int LANE_STAGES = 1,
  localparam int COUNT_WIDTH = $clog2(MAX_BUDGET + 1)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // configuration and response lanes
  input  logic cfg_valid,
  input  logic [CTL_DATA_WIDTH-1:0] cfg_data,
  output logic cfg_ready,
  output logic rsp_valid,
  output logic [CTL_DATA_WIDTH-1:0] rsp_data,
  input  logic rsp_ready,

  // partition command ports
  output logic [PARTITIONS-1:0] ctl_valid,
  output logic ctl_write,
  output logic [CTL_ADDR_WIDTH-1:0] ctl_addr,
  output logic [CTL_DATA_WIDTH-1:0] ctl_wdata,
  input  logic [PARTITIONS-1:0] ctl_done,
  input  logic [PARTITIONS-1:0] ctl_rvalid,
  input  logic [PARTITIONS*CTL_DATA_WIDTH-1:0] ctl_rdata,

  // arbiter registers
  output logic budget_write,
  output logic [COUNT_WIDTH-1:0] budget_data,
  input  logic [COUNT_WIDTH-1:0] budget,
  input  logic [COUNT_WIDTH-1:0] active
);

  localparam logic [3:0] TOP_TARGET = 4'd8;
  localparam logic [3:0] BROADCAST_TARGET = 4'd15;
  localparam logic [3:0] KERNEL_PAGE = 4'h1;
  localparam logic [CTL_ADDR_WIDTH-1:0] BUDGET_ADDRESS = 12'h000;
  localparam logic [CTL_ADDR_WIDTH-1:0] ACTIVE_ADDRESS = 12'h001;
  localparam logic [CTL_ADDR_WIDTH-1:0] CONFIG_ADDRESS = 12'h002;
  localparam int TOP_READ_WIDTH = 16;
  localparam logic [TOP_READ_WIDTH-1:0] CONFIG_VALUE = {8'(PARTITIONS), 8'(GENERATORS)};
  localparam int DONE_WIDTH = $clog2(PARTITIONS + 1);

  // input register
  logic accept;
  logic expect_data;
  logic word_valid;
  logic word_is_data;
  logic [CTL_DATA_WIDTH-1:0] word;

  assign accept = cfg_valid & cfg_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_data <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      expect_data <= expect_data ^ accept;
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word <= cfg_data;
    word_is_data <= expect_data;
  end

  // header decode
  logic header_arrived;
  logic is_read;
  logic [3:0] target;
  logic [CTL_ADDR_WIDTH-1:0] address;
  logic kernel_address;
  logic to_top;
  logic kernel_word;
  logic blocks;
  logic [PARTITIONS-1:0] forward;

  assign header_arrived = word_valid & !word_is_data;
  assign is_read = word[31];
  assign target = word[27:24];
  assign address = word[CTL_ADDR_WIDTH-1:0];
  assign kernel_address = address[11:8] == KERNEL_PAGE;
  assign to_top = target == TOP_TARGET;
  assign kernel_word = to_top & !is_read & kernel_address;
  assign blocks = is_read | kernel_word;

  // A read of target 15 goes to partition 0 alone. Partition commands in the
  // kernel page are not forwarded, because a partition takes every write in
  // that page for a kernel word.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_forward
    logic addressed;

    if (p == 0) begin : g_first
      assign addressed = (target == 4'(p)) | (target == BROADCAST_TARGET);
    end else begin : g_other
      assign addressed = (target == 4'(p)) | ((target == BROADCAST_TARGET) & !is_read);
    end

    assign forward[p] = (addressed & !kernel_address) | kernel_word;
  end

  // header register
  logic header_clk;
  logic header_read;
  logic header_blocks;
  logic header_budget;
  logic header_read_budget;
  logic header_read_active;
  logic header_read_config;
  logic [CTL_ADDR_WIDTH-1:0] header_address;
  logic [PARTITIONS-1:0] header_forward;

  cfr_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_arrived),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_read <= is_read;
    header_blocks <= blocks;
    header_budget <= to_top & !is_read & (address == BUDGET_ADDRESS);
    header_read_budget <= to_top & is_read & (address == BUDGET_ADDRESS);
    header_read_active <= to_top & is_read & (address == ACTIVE_ADDRESS);
    header_read_config <= to_top & is_read & (address == CONFIG_ADDRESS);
    header_address <= address;
    header_forward <= forward;
  end

  // Lane handshake. cfg_ready must fall in the cycle after the data word of
  // a read or kernel packet is taken, so the header is taken from the input
  // register when the data word follows it directly.
  logic block_start;
  logic response_taken;
  logic kernel_written;
  logic lane_release;
  logic busy;
  logic busy_next;

  assign block_start = accept & expect_data & (header_arrived ? blocks : header_blocks);
  assign response_taken = rsp_valid & rsp_ready;
  assign lane_release = header_read ? response_taken : kernel_written;
  assign busy_next = block_start | (busy & !lane_release);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      busy <= busy_next;
      cfg_ready <= !busy_next;
    end
  end

  // command issue
  logic command;
  logic command_clk;

  assign command = word_valid & word_is_data;
  assign budget_write = command & header_budget;
  // a written budget above the pool size is stored as the pool size
  assign budget_data = (word > CTL_DATA_WIDTH'(MAX_BUDGET)) ? COUNT_WIDTH'(MAX_BUDGET) : word[COUNT_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_valid <= '0;
    end else begin
      ctl_valid <= header_forward & {PARTITIONS{command}};
    end
  end

  cfr_clock_gate u_command_gate (
    .clk(clk),
    .enable(command),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    ctl_write <= !header_read;
    ctl_addr <= header_address;
    ctl_wdata <= word;
  end

  // Read pipeline, read_cycle[k] set in cycle c + k. A partition reads its
  // registers in READ_CYCLE and its answer reaches the end registers in
  // RETURN_CYCLE. The top registers are sampled in READ_CYCLE too, so every
  // target returns its value of the same cycle.
  localparam int READ_CYCLE = 3 + LANE_STAGES;
  localparam int RETURN_CYCLE = READ_CYCLE + 1 + LANE_STAGES;
  localparam int RESPONSE_CYCLE = RETURN_CYCLE + 1;

  logic [RESPONSE_CYCLE:2] read_cycle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_cycle <= '0;
    end else begin
      read_cycle <= {read_cycle[RESPONSE_CYCLE-1:2], command & header_read};
    end
  end

  // top registers
  logic top_read_clk;
  logic [TOP_READ_WIDTH-1:0] top_read_data;

  cfr_clock_gate u_top_read_gate (
    .clk(clk),
    .enable(read_cycle[READ_CYCLE]),
    .test_enable(scan_en),
    .gated_clk(top_read_clk)
  );

  always_ff @(posedge top_read_clk) begin
    top_read_data <= (TOP_READ_WIDTH'(budget) & {TOP_READ_WIDTH{header_read_budget}})
                   | (TOP_READ_WIDTH'(active) & {TOP_READ_WIDTH{header_read_active}})
                   | (CONFIG_VALUE & {TOP_READ_WIDTH{header_read_config}});
  end

  // partition read data end registers
  logic [PARTITIONS-1:0] partition_rvalid;
  logic partition_read_clk;
  logic [PARTITIONS*CTL_DATA_WIDTH-1:0] partition_rdata;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partition_rvalid <= '0;
    end else begin
      partition_rvalid <= ctl_rvalid;
    end
  end

  cfr_clock_gate u_partition_read_gate (
    .clk(clk),
    .enable(read_cycle[RETURN_CYCLE]),
    .test_enable(scan_en),
    .gated_clk(partition_read_clk)
  );

  always_ff @(posedge partition_read_clk) begin
    partition_rdata <= ctl_rdata;
  end

  // response register
  logic [CTL_DATA_WIDTH-1:0] response_word;
  logic response_clk;

  always_comb begin
    response_word = CTL_DATA_WIDTH'(top_read_data);
    for (int p = 0; p < PARTITIONS; p++) begin
      response_word = response_word | (partition_rdata[p*CTL_DATA_WIDTH +: CTL_DATA_WIDTH] & {CTL_DATA_WIDTH{partition_rvalid[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= read_cycle[RESPONSE_CYCLE] | (rsp_valid & !rsp_ready);
    end
  end

  cfr_clock_gate u_response_gate (
    .clk(clk),
    .enable(read_cycle[RESPONSE_CYCLE]),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= response_word;
  end

  // kernel word completion
  logic [PARTITIONS-1:0] done_seen;
  logic [DONE_WIDTH-1:0] done_total;
  logic [DONE_WIDTH-1:0] done_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_seen <= '0;
    end else begin
      done_seen <= ctl_done;
    end
  end

  always_comb begin
    done_total = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      done_total = done_total + DONE_WIDTH'(done_seen[p]);
    end
  end

  assign kernel_written = done_count == DONE_WIDTH'(PARTITIONS);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_count <= '0;
    end else if (kernel_written) begin
      done_count <= '0;
    end else if (busy & !header_read) begin
      done_count <= done_count + done_total;
    end
  end

endmodule
