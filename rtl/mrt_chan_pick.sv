// ==============================================================
// mrt_chan_pick.sv  lowest-index request pick
// ==============================================================

module mrt_chan_pick #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] below;

  // Requests below each position
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      below[i] = seen;
      seen     = seen | request[i];
    end
  end

  assign grant = request & ~below;

endmodule
