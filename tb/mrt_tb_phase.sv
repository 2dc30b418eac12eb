// ==============================================================
// mrt_tb_phase.sv  phase checks of the forwarded divided clocks
// ==============================================================
module mrt_tb_phase (
  input  logic       clk_core,
  input  logic       functional,
  input  logic       core_reset,
  input  logic       mgmt_up,
  input  logic [7:0] mc_clk,
  input  logic [7:0] mc_req_valid,
  input  logic [7:0] mc_rsp_ready,
  input  logic       mgmt_clk
);
  timeunit 1ns;
  timeprecision 1ps;
  import mrt_tb_pkg::*;

  logic [7:0] rise_sample;
  logic [7:0] last_sample;
  logic       mgmt_rise_sample;
  logic       mgmt_last;
  bit         mc_running;
  bit         mgmt_running;
  int         mgmt_since;
  longint     mc_start_cycle;
  int         reset_cycles;
  bit         reset_reported;

  initial begin
    rise_sample      = '0;
    last_sample      = '0;
    mgmt_rise_sample = 1'b0;
    mgmt_last        = 1'b0;
    mc_running       = 1'b0;
    mgmt_running     = 1'b0;
    mgmt_since       = 0;
    mc_start_cycle   = 0;
    reset_cycles     = 0;
    reset_reported   = 1'b0;
  end

  // Sample a quarter period after each clk_core edge, away from every edge
  always @(posedge clk_core) begin
    #(period_ns / 4.0);
    rise_sample      = mc_clk;
    mgmt_rise_sample = mgmt_clk;

    // In core reset the dividers stop with their clocks low, and the controller ports rest
    reset_cycles = core_reset ? reset_cycles + 1 : 0;
    if (reset_cycles == 0)
      reset_reported = 1'b0;
    if (checks_on && reset_cycles > 3 && !reset_reported) begin
      if (mc_clk !== 8'h00 || mgmt_clk !== 1'b0) begin
        fail($sformatf("divided clocks not held low in core reset: mcN_clk %b, mgmt_clk %b",
                       mc_clk, mgmt_clk));
        reset_reported = 1'b1;
      end
    end

    if (!checks_on || !functional || !mgmt_up) begin
      mgmt_running = 1'b0;
      mgmt_since   = 0;
    end
    if (!checks_on || !functional) begin
      mc_running   = 1'b0;
    end else begin
      if (rise_sample != {8{rise_sample[0]}})
        fail($sformatf("controller clocks out of phase: mcN_clk = %b", rise_sample));
      if (rise_sample != last_sample) begin
        if (!mc_running) begin
          mc_running     = 1'b1;
          mc_start_cycle = core_cycle;
        end
      end else if (mc_running)
        fail($sformatf("controller clocks stopped or not divided by 2: mcN_clk = %b", rise_sample));

      if (mgmt_up && mgmt_rise_sample != mgmt_last) begin
        if (mgmt_running && mgmt_since != 2)
          fail($sformatf("mgmt_clk half period of %0d core cycles, expected 2", mgmt_since));
        mgmt_running = 1'b1;
        mgmt_since   = 1;
      end else if (mgmt_up) begin
        mgmt_since++;
        if (mgmt_running && mgmt_since > 2)
          fail("mgmt_clk stopped");
      end
    end
    last_sample = rise_sample;
    mgmt_last   = mgmt_rise_sample;
  end

  // The divided clocks change only at rising clk_core edges
  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    if (checks_on && functional && mc_running &&
        (mc_clk !== rise_sample || (mgmt_up && mgmt_clk !== mgmt_rise_sample)))
      fail("divided clock changed at a falling clk_core edge");
  end

endmodule
