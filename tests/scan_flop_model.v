// SDFH scan flop for the zero-delay scan shift simulation
//
// The kit's SDFH model updates QN from a table primitive outside the
// nonblocking region. In Verilator a flop on the free clock then samples
// the new QN of a flop behind a clock gate on the same edge, and a chain
// loses one stage at each such pair. This model updates QN with a
// nonblocking assignment, and scripts/scan_shift.py compares it with the
// kit's model before every run.
module cfr_scan_flop_model (
  output reg QN,
  input D,
  input SE,
  input SI,
  input CLK
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
