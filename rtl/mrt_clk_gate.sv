// ==============================================================
// mrt_clk_gate.sv  latch-based clock gate with test enable
// ==============================================================

module mrt_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk)
      enable_latched = enable | test_enable;
  end

  assign gclk = clk & enable_latched;

endmodule
