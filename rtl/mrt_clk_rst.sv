// ==============================================================
// mrt_clk_rst.sv  top clock roots, dividers and reset release
// ==============================================================

module mrt_clk_rst
  import mrt_pkg::*;
(
  input  logic                clk_core,
  input  logic                clk_scan,
  input  logic                scan_mode,
  input  logic                rst_core_n,
  input  logic                rst_mgmt_n,

  // Clocks
  output logic                clk_root,
  output logic                clk_mgmt,
  output logic                mgmt_clk,

  // Core reset of each top unit, and partition release
  output logic                core_release_n,
  output logic                rst_core_sync_n,
  output logic                rst_rob_sync_n,
  output logic                rst_cpl_sync_n,
  output logic                rst_err_sync_n,
  output logic [NUM_CHAN-1:0] chan_rst_core_n,
  output logic [NUM_CHAN-1:0] div_run,

  // Management reset
  output logic                rst_mgmt_sync_n
);

  logic [NUM_CHAN-1:0] chan_run;
  logic                mgmt_run;
  logic                mgmt_run_enabled;
  logic                clk_mgmt_divided;
  logic                mgmt_reset_n;
  logic                mgmt_release_n;

  // ------------------------------------------------------------
  // clk_core root
  // ------------------------------------------------------------

  mrt_clk_mux u_root_mux (
    .clk_func  (clk_core),
    .clk_test  (clk_scan),
    .test_mode (scan_mode),
    .clk_out   (clk_root)
  );

  // ------------------------------------------------------------
  // Core reset and divider release
  // ------------------------------------------------------------

  mrt_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_core_sync (
    .clk       (clk_root),
    .rst_in_n  (rst_core_n),
    .test_mode (scan_mode),
    .rst_out_n (core_release_n)
  );

  // Every partition gets its own reset and divider-run register, all
  // loaded from one synchronizer, so that the eight clk_ch dividers and
  // the clk_mgmt divider start on one clk_core edge. The request path,
  // the reorder buffer, the completions and the error records each take
  // their own copy of the core reset too, so that no one register drives
  // the whole top. Synthesis must keep these equal registers apart.
  always_ff @(posedge clk_root) begin
    rst_core_sync_n <= core_release_n;
    rst_rob_sync_n  <= core_release_n;
    rst_cpl_sync_n  <= core_release_n;
    rst_err_sync_n  <= core_release_n;
    chan_rst_core_n <= {NUM_CHAN{core_release_n}};
    chan_run        <= {NUM_CHAN{core_release_n}};
    mgmt_run        <= core_release_n;
  end

  // The run registers shift scan data, so the dividers are stopped in shift
  assign div_run          = chan_run & {NUM_CHAN{~scan_mode}};
  assign mgmt_run_enabled = mgmt_run & ~scan_mode;

  // ------------------------------------------------------------
  // clk_mgmt
  // ------------------------------------------------------------

  mrt_clk_div4 u_mgmt_divider (
    .clk_in  (clk_root),
    .run     (mgmt_run_enabled),
    .clk_out (clk_mgmt_divided)
  );

  // In shift the management registers take clk_scan past the divider
  mrt_clk_mux u_mgmt_mux (
    .clk_func  (clk_mgmt_divided),
    .clk_test  (clk_root),
    .test_mode (scan_mode),
    .clk_out   (clk_mgmt)
  );

  assign mgmt_clk = clk_mgmt;

  // ------------------------------------------------------------
  // Management reset
  // ------------------------------------------------------------

  // A core reset also resets the management domain. Two synchronizers in
  // a row hold the release for four clk_mgmt edges after the clock starts.
  assign mgmt_reset_n = rst_mgmt_n & core_release_n;

  mrt_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_mgmt_sync (
    .clk       (clk_mgmt),
    .rst_in_n  (mgmt_reset_n),
    .test_mode (scan_mode),
    .rst_out_n (mgmt_release_n)
  );

  mrt_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_mgmt_hold (
    .clk       (clk_mgmt),
    .rst_in_n  (mgmt_release_n),
    .test_mode (scan_mode),
    .rst_out_n (rst_mgmt_sync_n)
  );

endmodule
