// ==============================================================
// mrt_round_robin.sv  round-robin choice among partition requests
// ==============================================================

module mrt_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] taken,
  output logic [WIDTH-1:0] choice
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] after_taken;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] search;
  logic [WIDTH-1:0] below;

  // Requests after the last one taken go first
  assign masked = request & after_last;
  assign search = |masked ? masked : request;

  // Lowest set bit of the search, and the positions after the one taken
  for (genvar i = 0; i < WIDTH; i++) begin : g_prefix
    assign below[i]       = |(search & ((WIDTH'(1) << i) - WIDTH'(1)));
    assign after_taken[i] = |(taken & ((WIDTH'(1) << i) - WIDTH'(1)));
  end

  assign choice = search & ~below;

  always_ff @(posedge clk) begin
    if (!rst_n)
      after_last <= '0;
    else if (|taken)
      after_last <= after_taken;
  end

endmodule
