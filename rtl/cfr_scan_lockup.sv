// Scan lockup latch of the kit, transparent while clk is low
module cfr_scan_lockup (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  DLLx1_ASAP7_75t_R u_latch (
    .CLK(clk),
    .D(data_in),
    .Q(data_out)
  );

endmodule
