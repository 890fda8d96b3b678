// Reciprocal table, R[i] = floor(2^20 / (258 + 2i))
module cfr_recip_table
  import cfr_pkg::*;
(
  input  logic [6:0] index,
  output logic [RECIP_WIDTH-1:0] recip
);

  localparam int ENTRIES = 128;

  function automatic logic [ENTRIES*RECIP_WIDTH-1:0] build_table();
    logic [ENTRIES*RECIP_WIDTH-1:0] entries;
    entries = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entries[entry*RECIP_WIDTH +: RECIP_WIDTH] = RECIP_WIDTH'((1 << 20) / (258 + 2 * entry));
    end
    return entries;
  endfunction

  localparam logic [ENTRIES*RECIP_WIDTH-1:0] TABLE = build_table();

  assign recip = TABLE[index*RECIP_WIDTH +: RECIP_WIDTH];

endmodule
