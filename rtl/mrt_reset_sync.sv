// ==============================================================
// mrt_reset_sync.sv  two-stage reset synchronizer
// ==============================================================

module mrt_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic       release_n;
  logic [1:0] stage;

  // Shift mode holds the reset asserted, so leaving shift is a reset release
  assign release_n = rst_in_n & ~test_mode;

  generate
    if (ASYNC_ASSERT) begin : g_async
      always_ff @(posedge clk or negedge release_n) begin
        if (!release_n)
          stage <= 2'b00;
        else
          stage <= {stage[0], 1'b1};
      end
    end else begin : g_sync
      // Assertion is synchronized too, so state that must survive this
      // reset never sees it change in mid-cycle.
      always_ff @(posedge clk) begin
        stage <= {stage[0], release_n};
      end
    end
  endgenerate

  assign rst_out_n = stage[1];

endmodule
