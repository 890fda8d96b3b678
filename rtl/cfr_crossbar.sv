// Generator products summed per antenna
module cfr_crossbar
  import cfr_pkg::*;
(
  input  logic [GENERATORS-1:0] product_valid,
  input  logic [GENERATORS-1:0][2:0] product_antenna,
  input  logic [GENERATORS-1:0][2*PRODUCT_WIDTH-1:0] product,
  output logic [ANTENNAS_PER_PARTITION-1:0][2*SUM_WIDTH-1:0] correction
);

  logic [GENERATORS-1:0][SUM_WIDTH-1:0] product_i;
  logic [GENERATORS-1:0][SUM_WIDTH-1:0] product_q;

  for (genvar generator = 0; generator < GENERATORS; generator++) begin : g_extend
    assign product_i[generator] = SUM_WIDTH'($signed(product[generator][2*PRODUCT_WIDTH-1:PRODUCT_WIDTH]));
    assign product_q[generator] = SUM_WIDTH'($signed(product[generator][PRODUCT_WIDTH-1:0]));
  end

  for (genvar antenna = 0; antenna < ANTENNAS_PER_PARTITION; antenna++) begin : g_antenna
    logic [SUM_WIDTH-1:0] sum_i;
    logic [SUM_WIDTH-1:0] sum_q;

    always_comb begin
      sum_i = '0;
      sum_q = '0;
      for (int generator = 0; generator < GENERATORS; generator++) begin
        if (product_valid[generator] && (product_antenna[generator] == 3'(antenna))) begin
          sum_i = sum_i + product_i[generator];
          sum_q = sum_q + product_q[generator];
        end
      end
    end

    assign correction[antenna] = {sum_i, sum_q};
  end

endmodule
