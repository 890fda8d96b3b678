// Delay line.
// Stage 2 samples are written every cycle into four 64x64 register files,
// two antennas a word, and read back 53 cycles later so that the macro
// output holds them at stage 56. Valids travel beside in flops, and each
// antenna counts the valid samples that pass its read port.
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
  output logic [ANTENNAS_PER_PARTITION*WORD_WIDTH-1:0] read_data
);

  localparam int MEMORIES = ANTENNAS_PER_PARTITION / 2;
  localparam int FIRST_STAGE = 3;
  localparam int STAGES = READ_PORT_STAGE - FIRST_STAGE + 1;
  localparam logic [5:0] READ_OFFSET = 6'(READ_PORT_STAGE - 3);

  logic [STAGES-1:0][ANTENNAS_PER_PARTITION-1:0] valid_pipe;
  logic [ANTENNAS_PER_PARTITION-1:0] valid_55;
  logic [5:0] write_address;
  logic [5:0] read_address;

  // valids, stages 3 to 56
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], sample_valid};
    end
  end

  assign valid_55 = valid_pipe[STAGES-2];
  assign read_valid = valid_pipe[STAGES-1];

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

  // The read address is issued when the sample is at stage 55, 53 cycles
  // after its write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  assign read_address = write_address - READ_OFFSET;

  // memories
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    logic [1:0] write_valid;
    logic [1:0] read_enable;

    assign write_valid = sample_valid[2*memory +: 2];
    assign read_enable = valid_55[2*memory +: 2];

    cfr_delay_ram u_ram (
      .clk(clk),
      .write_enable(|write_valid),
      .write_address(write_address),
      .write_data(samples[2*memory*WORD_WIDTH +: 2*WORD_WIDTH]),
      .write_mask({{WORD_WIDTH{write_valid[1]}}, {WORD_WIDTH{write_valid[0]}}}),
      .read_enable(|read_enable),
      .read_address(read_address),
      .read_data(read_data[2*memory*WORD_WIDTH +: 2*WORD_WIDTH])
    );
  end

endmodule
