// Delay line.
// Stage 2 samples are written every cycle into four 64x64 register files,
// two antennas a word. The generators see each sample's valid and index at
// the read port (stage 56), which runs in flops beside the macros, while the
// sample itself stays in the macro until it leaves at stage 60.
module cfr_delay_line
  import cfr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stage 2
  input  logic [ANTENNAS_PER_PARTITION-1:0] sample_valid,
  input  logic [ANTENNAS_PER_PARTITION*WORD_WIDTH-1:0] samples,

  // read port, stage 56
  output logic [ANTENNAS_PER_PARTITION-1:0] read_valid,
  output logic [ANTENNAS_PER_PARTITION-1:0][INDEX_WIDTH-1:0] read_index,

  // macro output, stage 60
  output logic [ANTENNAS_PER_PARTITION-1:0] delayed_valid,
  output logic [ANTENNAS_PER_PARTITION*WORD_WIDTH-1:0] delayed_samples
);

  localparam int MEMORIES = ANTENNAS_PER_PARTITION / 2;
  localparam int FIRST_STAGE = 3;
  localparam int DATA_STAGE = 60;
  localparam int STAGES = DATA_STAGE - FIRST_STAGE + 1;
  localparam int READ_PORT = READ_PORT_STAGE - FIRST_STAGE;
  localparam logic [5:0] READ_OFFSET = 6'(DATA_STAGE - 3);

  logic [STAGES-1:0][ANTENNAS_PER_PARTITION-1:0] valid_pipe;
  logic [ANTENNAS_PER_PARTITION-1:0] read_enable_valid;
  logic [5:0] write_address;
  logic [5:0] read_address;

  // valids, stages 3 to 60
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], sample_valid};
    end
  end

  assign read_valid = valid_pipe[READ_PORT];
  assign read_enable_valid = valid_pipe[STAGES-2];
  assign delayed_valid = valid_pipe[STAGES-1];

  // read-port index counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      for (int antenna = 0; antenna < ANTENNAS_PER_PARTITION; antenna++) begin
        read_index[antenna] <= read_index[antenna] + INDEX_WIDTH'(read_valid[antenna]);
      end
    end
  end

  // The read address is issued when the sample is at stage 59, 57 cycles
  // after its write and seven cycles before the entry is written again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  assign read_address = write_address - READ_OFFSET;

  // memories
  // Both halves of a word are written whenever either antenna is valid. The
  // half of an antenna without a sample then holds data that nothing reads,
  // and the valids are kept off the 64 mask pins.
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    logic [1:0] write_valid;
    logic [1:0] read_enable;

    assign write_valid = sample_valid[2*memory +: 2];
    assign read_enable = read_enable_valid[2*memory +: 2];

    cfr_delay_ram u_ram (
      .clk(clk),
      .write_enable(|write_valid),
      .write_address(write_address),
      .write_data(samples[2*memory*WORD_WIDTH +: 2*WORD_WIDTH]),
      .write_mask('1),
      .read_enable(|read_enable),
      .read_address(read_address),
      .read_data(delayed_samples[2*memory*WORD_WIDTH +: 2*WORD_WIDTH])
    );
  end

endmodule
