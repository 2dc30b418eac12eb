// ==============================================================
// mrt_clk_div4.sv  divide-by-4 clock divider with run enable
// ==============================================================

module mrt_clk_div4 (
  input  logic clk_in,
  input  logic run,
  output logic clk_out
);

  logic [1:0] divider_state;

  // Not scanned. A two-stage Johnson counter, so the output comes straight
  // from a register and never glitches. It is low while run is 0 and rises
  // on the second clk_in edge that samples run at 1.
  always_ff @(posedge clk_in) begin
    if (!run) begin
      divider_state <= 2'b00;
    end else begin
      divider_state[0] <= ~divider_state[1];
      divider_state[1] <= divider_state[0];
    end
  end

  assign clk_out = divider_state[1];

endmodule
