// ==============================================================
// mrt_clk_div2.sv  divide-by-2 clock divider with run enable
// ==============================================================

module mrt_clk_div2 (
  input  logic clk_in,
  input  logic run,
  output logic clk_out
);

  logic divider_state;

  // Not scanned: the output is low while run is 0, and rises on the
  // first clk_in edge that samples run at 1.
  always_ff @(posedge clk_in) begin
    if (!run)
      divider_state <= 1'b0;
    else
      divider_state <= ~divider_state;
  end

  assign clk_out = divider_state;

endmodule
