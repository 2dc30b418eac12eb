// ==============================================================
// mrt_tb_mgmt.sv  management port sink for error records
// ==============================================================
module mrt_tb_mgmt (
  input  logic        mgmt_clk,
  input  logic        rst_mgmt_n,
  input  logic        core_up,
  input  logic        mgmt_err_valid,
  output logic        mgmt_err_ready,
  input  logic [31:0] mgmt_err_data
);
  timeunit 1ns;
  timeprecision 1ps;
  import mrt_tb_pkg::*;
  import mrt_tb_score::*;

  logic [63:0] random_state;
  logic        offer_held;
  logic [31:0] offer_data;
  int          reset_cycles;

  function automatic int random_percent();
    random_state = next_state(random_state);
    return int'(mix64(random_state) % 64'd100);
  endfunction

  initial begin
    random_state   = '0;
    offer_held     = 1'b0;
    offer_data     = '0;
    reset_cycles   = 0;
    mgmt_err_ready = 1'b0;
  end

  always @(posedge mgmt_clk) begin
    if (!checks_on) begin
      offer_held   <= 1'b0;
      random_state = run_seed ^ 64'h6D67_6D74;
    end else if (!rst_mgmt_n || !core_up) begin
      // The north port presents nothing while its domain is in reset
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 1 && mgmt_err_valid !== 1'b0)
        fail("mgmt_err_valid is not low in reset");
      offer_held <= 1'b0;
    end else begin
      reset_cycles <= 0;
      if ($isunknown(mgmt_err_valid))
        fail("mgmt_err_valid unknown");
      if (offer_held && (mgmt_err_valid !== 1'b1 || mgmt_err_data !== offer_data))
        fail("error record offer changed before it was taken");
      offer_held <= mgmt_err_valid === 1'b1 && !mgmt_err_ready;
      offer_data <= mgmt_err_data;
      if (mgmt_err_valid === 1'b1 && mgmt_err_ready)
        record_transfer(mgmt_err_data);
    end
    mgmt_err_ready <= random_percent() < mgmt_ready_pct;
  end

endmodule
