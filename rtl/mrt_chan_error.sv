// ==============================================================
// mrt_chan_error.sv  partition error events sent on credits
// ==============================================================

module mrt_chan_error
  import mrt_pkg::ID_W, mrt_pkg::ERR_CREDITS;
(
  input  logic            clk_core,
  input  logic            core_reset,
  input  logic            first_half,

  // Error events
  input  logic            error_push,
  input  logic [2:0]      error_kind,
  input  logic [ID_W-1:0] error_id,
  output logic            error_room,

  // Error port
  output logic            err_valid,
  output logic [7:0]      err_code,
  input  logic            err_credit
);

  localparam int ENTRIES  = 2;
  localparam int CREDIT_W = $clog2(ERR_CREDITS + 1);

  logic [7:0]          code_q [ENTRIES];
  logic [1:0]          count_q;
  logic [1:0]          count_next;
  logic                room_q;
  logic                credit_in_q;
  logic [CREDIT_W-1:0] credits_q;
  logic                err_valid_q;
  logic [7:0]          err_code_q;

  logic                fire;
  logic [7:0]          code_new;

  // ==============================================================
  // Event queue
  // ==============================================================

  // Two entries cover every event the response port can raise after it sees
  // the queue empty, one for the beat it is taking and one for the next
  assign code_new   = {error_kind, error_id};
  assign fire       = (count_q != 2'd0) & (credits_q != '0);
  assign count_next = count_q + 2'(error_push) - 2'(fire);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_next;
      if (fire) begin
        code_q[0] <= (error_push && count_q == 2'd1) ? code_new : code_q[1];
        if (error_push)
          code_q[1] <= code_new;
      end else if (error_push) begin
        code_q[count_q[0]] <= code_new;
      end
    end
  end

  // Read by clk_ch registers, so it changes only at the core edge in the
  // middle of a clk_ch cycle
  always_ff @(posedge clk_core) begin
    if (core_reset)
      room_q <= 1'b0;
    else if (first_half)
      room_q <= count_next == 2'd0;
  end

  assign error_room = room_q;

  // ==============================================================
  // Error port
  // ==============================================================

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      credit_in_q <= 1'b0;
      credits_q   <= CREDIT_W'(ERR_CREDITS);
      err_valid_q <= 1'b0;
      err_code_q  <= '0;
    end else begin
      credit_in_q <= err_credit;
      credits_q   <= credits_q + CREDIT_W'(credit_in_q) - CREDIT_W'(fire);
      err_valid_q <= fire;
      err_code_q  <= fire ? code_q[0] : '0;
    end
  end

  assign err_valid = err_valid_q;
  assign err_code  = err_code_q;

endmodule
