// Generator products routed to their antennas
// Every antenna receives each generator's product, or zero when that
// generator serves another antenna. The clip adds them in its subtract, so
// the whole sum is one carry-save tree.
module cfr_crossbar
  import cfr_pkg::*;
(
  input  logic [GENERATORS-1:0][ANTENNAS_PER_PARTITION-1:0] product_select,
  input  logic [GENERATORS-1:0][2*PRODUCT_WIDTH-1:0] product,
  output logic [ANTENNAS_PER_PARTITION-1:0][GENERATORS-1:0][2*PRODUCT_WIDTH-1:0] correction
);

  for (genvar antenna = 0; antenna < ANTENNAS_PER_PARTITION; antenna++) begin : g_antenna
    for (genvar generator = 0; generator < GENERATORS; generator++) begin : g_generator
      assign correction[antenna][generator] = product[generator] & {(2*PRODUCT_WIDTH){product_select[generator][antenna]}};
    end
  end

endmodule
