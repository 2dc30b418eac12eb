// ==============================================================
// mrt_chan_clock.sv  channel clock, phase and domain resets
// ==============================================================

module mrt_chan_clock (
  input  logic clk_core,
  input  logic div_run,
  input  logic rst_core_sync_n,
  input  logic rst_ch_n,
  input  logic scan_mode,
  output logic clk_ch,
  output logic core_reset,
  output logic ch_reset,
  output logic first_half
);

  logic       clk_divided;
  logic       chan_reset_sync_n;
  logic       core_reset_q;
  logic       phase_q;
  logic [1:0] startup_count_q;
  logic       ch_reset_q;

  // ==============================================================
  // Divider and scan clock mux
  // ==============================================================

  mrt_clk_div2 u_divider (
    .clk_in  (clk_core),
    .run     (div_run),
    .clk_out (clk_divided)
  );

  mrt_clk_mux u_clock_mux (
    .clk_func  (clk_divided),
    .clk_test  (clk_core),
    .test_mode (scan_mode),
    .clk_out   (clk_ch)
  );

  // ==============================================================
  // Core reset and channel reset synchronizer
  // ==============================================================

  always_ff @(posedge clk_core) begin
    core_reset_q <= ~rst_core_sync_n;
  end

  mrt_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_chan_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_ch_n),
    .test_mode (scan_mode),
    .rst_out_n (chan_reset_sync_n)
  );

  // ==============================================================
  // clk_ch phase
  // ==============================================================

  // Copy of the divider register with the same inputs, so it is 1 exactly in
  // the core cycle that follows a clk_ch rising edge. It must not be merged
  // with the divider register, which is outside the scan chains.
  always_ff @(posedge clk_core) begin
    if (!div_run)
      phase_q <= 1'b0;
    else
      phase_q <= ~phase_q;
  end

  // ==============================================================
  // clk_ch domain reset
  // ==============================================================

  // Counts the first four clk_ch cycles after the divider starts
  always_ff @(posedge clk_core) begin
    if (!div_run)
      startup_count_q <= '0;
    else if (phase_q && startup_count_q != 2'd3)
      startup_count_q <= startup_count_q + 2'd1;
  end

  // Changes only at the core edge in the middle of a clk_ch cycle. The clk_ch
  // registers then see it one core cycle later, after the core side has taken
  // every event of the previous clk_ch edge.
  always_ff @(posedge clk_core) begin
    if (core_reset_q || !div_run)
      ch_reset_q <= 1'b1;
    else if (phase_q)
      ch_reset_q <= !chan_reset_sync_n || startup_count_q != 2'd3;
  end

  assign core_reset = core_reset_q;
  assign ch_reset   = ch_reset_q;
  assign first_half = phase_q;

endmodule
