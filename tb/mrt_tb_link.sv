// ==============================================================
// mrt_tb_link.sv  link layer model with credits, S2M sinks
// ==============================================================
module mrt_tb_link (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_mode,

  output logic         m2s_req_valid,
  input  logic         m2s_req_ready,
  output logic [2:0]   m2s_req_opcode,
  output logic [45:0]  m2s_req_addr,
  output logic [15:0]  m2s_req_tag,
  input  logic         m2s_req_credit,

  output logic         m2s_rwd_valid,
  input  logic         m2s_rwd_ready,
  output logic [1:0]   m2s_rwd_opcode,
  output logic [45:0]  m2s_rwd_addr,
  output logic [15:0]  m2s_rwd_tag,
  output logic [511:0] m2s_rwd_data,
  output logic         m2s_rwd_poison,
  input  logic         m2s_rwd_credit,

  input  logic         s2m_ndr_valid,
  output logic         s2m_ndr_ready,
  input  logic [15:0]  s2m_ndr_tag,

  input  logic         s2m_drs_valid,
  output logic         s2m_drs_ready,
  input  logic [15:0]  s2m_drs_tag,
  input  logic [511:0] s2m_drs_data,
  input  logic         s2m_drs_poison
);
  timeunit 1ns;
  timeprecision 1ps;
  import mrt_tb_pkg::*;
  import mrt_tb_score::*;

  // ------------------------------------------------------------
  // State
  // ------------------------------------------------------------
  logic [63:0]  random_state;
  logic [63:0]  sink_state;
  int           req_credits;
  int           rwd_credits;
  int           req_current;
  int           rwd_current;
  logic         req_valid_q;
  logic         rwd_valid_q;
  logic         reset_seen;
  int           reset_edges;
  logic         scan_seen;
  logic         req_ready_up;
  logic         rwd_ready_up;
  longint       first_ready_cycle;
  logic         ndr_hold;
  logic [15:0]  ndr_tag_q;
  logic         drs_hold;
  logic [528:0] drs_payload_q;

  // Valid falls with the reset itself, so nothing is offered to logic in reset
  assign m2s_req_valid = req_valid_q && rst_core_n && !scan_mode;
  assign m2s_rwd_valid = rwd_valid_q && rst_core_n && !scan_mode;

  function automatic int random_percent();
    random_state = next_state(random_state);
    return int'(mix64(random_state) % 64'd100);
  endfunction

  function automatic int sink_percent();
    sink_state = next_state(sink_state);
    return int'(mix64(sink_state) % 64'd100);
  endfunction

  function automatic bit may_send(int num);
    return requests[num].not_before <= longint'(core_cycle) + 1;
  endfunction

  initial begin
    random_state      = '0;
    sink_state        = '0;
    req_credits       = REQ_CREDITS;
    rwd_credits       = RWD_CREDITS;
    req_current       = -1;
    rwd_current       = -1;
    req_valid_q       = 1'b0;
    rwd_valid_q       = 1'b0;
    reset_seen        = 1'b1;
    reset_edges       = 0;
    scan_seen         = 1'b0;
    req_ready_up      = 1'b0;
    rwd_ready_up      = 1'b0;
    first_ready_cycle = 0;
    ndr_hold          = 1'b0;
    ndr_tag_q         = '0;
    drs_hold          = 1'b0;
    drs_payload_q     = '0;
    m2s_req_opcode    = '0;
    m2s_req_addr      = '0;
    m2s_req_tag       = '0;
    m2s_rwd_opcode    = '0;
    m2s_rwd_addr      = '0;
    m2s_rwd_tag       = '0;
    m2s_rwd_data      = '0;
    m2s_rwd_poison    = 1'b0;
    s2m_ndr_ready     = 1'b0;
    s2m_drs_ready     = 1'b0;
  end

  // ------------------------------------------------------------
  // Core reset edges
  // ------------------------------------------------------------
  // Edges already seen with rst_core_n low, before this one
  always @(posedge clk_core) begin
    if (rst_core_n)
      reset_edges <= 0;
    else
      reset_edges <= reset_edges + 1;
  end

  // ------------------------------------------------------------
  // M2S Req and RwD
  // ------------------------------------------------------------
  always @(posedge clk_core) begin
    if (!rst_core_n || scan_mode) begin
      // Credits restart full at the release: the link layer is reset with the block
      req_credits  <= REQ_CREDITS;
      rwd_credits  <= RWD_CREDITS;
      req_current  <= -1;
      rwd_current  <= -1;
      req_valid_q  <= 1'b0;
      rwd_valid_q  <= 1'b0;
      req_ready_up <= 1'b0;
      rwd_ready_up <= 1'b0;
      first_ready_cycle = 0;
      random_state      = run_seed ^ 64'h6C69_6E6B;
      // scan shift is checked on clk_scan by the shift test. The reset
      // reaches the port registers at the second edge after it falls.
      if (checks_on && reset_seen && !rst_core_n && reset_edges >= 2 &&
          (m2s_req_ready !== 1'b0 || m2s_rwd_ready !== 1'b0))
        fail("M2S ready is not low in reset");
      if (checks_on && reset_seen && !rst_core_n && reset_edges >= 2 &&
          (m2s_req_credit === 1'b1 || m2s_rwd_credit === 1'b1))
        fail("M2S credit pulse in reset");
      reset_seen <= 1'b1;
    end else begin
      int  req_now;
      int  rwd_now;
      int  req_pending;
      int  rwd_pending;
      req_now     = req_credits;
      rwd_now     = rwd_credits;
      req_pending = req_current;
      rwd_pending = rwd_current;
      reset_seen <= 1'b0;

      // ready rules
      if (checks_on) begin
        if ($isunknown({m2s_req_ready, m2s_rwd_ready, m2s_req_credit, m2s_rwd_credit}))
          fail("M2S ready or credit unknown");
        if (m2s_req_ready === 1'b1 && !req_ready_up && first_ready_cycle == 0)
          first_ready_cycle = core_cycle;
        if (!req_ready_up && !rwd_ready_up && m2s_req_ready !== m2s_rwd_ready)
          fail("m2s_req_ready and m2s_rwd_ready did not rise on one edge after the reset");
        if (req_ready_up && m2s_req_ready !== 1'b1)
          fail("m2s_req_ready fell outside reset and scan");
        if (rwd_ready_up && m2s_rwd_ready !== 1'b1)
          fail("m2s_rwd_ready fell outside reset and scan");
        if (m2s_req_ready === 1'b1)
          req_ready_up <= 1'b1;
        if (m2s_rwd_ready === 1'b1)
          rwd_ready_up <= 1'b1;
      end

      // transfers, the Req first
      if (m2s_req_valid && m2s_req_ready === 1'b1) begin
        port_accept(req_pending);
        req_times.push_back(core_cycle);
        req_pending = -1;
      end
      if (m2s_rwd_valid && m2s_rwd_ready === 1'b1) begin
        port_accept(rwd_pending);
        rwd_times.push_back(core_cycle);
        rwd_pending = -1;
      end

      // credits returned by the block
      if (m2s_req_credit === 1'b1)
        req_now++;
      if (m2s_rwd_credit === 1'b1)
        rwd_now++;
      if (req_now + (req_pending >= 0 ? 1 : 0) > REQ_CREDITS)
        fail("more M2S Req credits returned than taken");
      if (rwd_now + (rwd_pending >= 0 ? 1 : 0) > RWD_CREDITS)
        fail("more M2S RwD credits returned than taken");

      // next offers, each with a credit
      if (req_pending < 0 && !link_hold && req_now > 0 && link_req_queue.size() != 0 &&
          may_send(link_req_queue[0]) && random_percent() >= link_gap_pct) begin
        req_pending = link_req_queue.pop_front();
        req_now--;
        m2s_req_opcode <= requests[req_pending].opcode;
        m2s_req_addr   <= requests[req_pending].addr;
        m2s_req_tag    <= requests[req_pending].tag;
      end
      if (rwd_pending < 0 && !link_hold && rwd_now > 0 && link_rwd_queue.size() != 0 &&
          may_send(link_rwd_queue[0]) && random_percent() >= link_gap_pct) begin
        rwd_pending = link_rwd_queue.pop_front();
        rwd_now--;
        m2s_rwd_opcode <= requests[rwd_pending].opcode[1:0];
        m2s_rwd_addr   <= requests[rwd_pending].addr;
        m2s_rwd_tag    <= requests[rwd_pending].tag;
        m2s_rwd_data   <= requests[rwd_pending].data;
        m2s_rwd_poison <= requests[rwd_pending].poison;
      end

      req_credits <= req_now;
      rwd_credits <= rwd_now;
      req_current <= req_pending;
      rwd_current <= rwd_pending;
      req_valid_q <= req_pending >= 0;
      rwd_valid_q <= rwd_pending >= 0;
    end
  end

  // ------------------------------------------------------------
  // S2M NDR and DRS
  // ------------------------------------------------------------
  always @(posedge clk_core) begin
    if (!rst_core_n || scan_mode) begin
      if (checks_on && reset_seen && !rst_core_n && reset_edges >= 2 &&
          (s2m_ndr_valid !== 1'b0 || s2m_drs_valid !== 1'b0))
        fail("S2M valid is not low in reset");
      ndr_hold   <= 1'b0;
      drs_hold   <= 1'b0;
      sink_state = run_seed ^ 64'h7369_6E6B;
    end else if (checks_on) begin
      if (s2m_ndr_valid === 1'bx || s2m_drs_valid === 1'bx)
        fail("S2M valid unknown");

      // held offers stay unchanged until taken
      if (ndr_hold && (s2m_ndr_valid !== 1'b1 || s2m_ndr_tag !== ndr_tag_q))
        fail("s2m_ndr offer changed before it was taken");
      if (drs_hold && (s2m_drs_valid !== 1'b1 ||
                       {s2m_drs_tag, s2m_drs_data, s2m_drs_poison} !== drs_payload_q))
        fail("s2m_drs offer changed before it was taken");
      ndr_hold      <= s2m_ndr_valid === 1'b1 && !s2m_ndr_ready;
      ndr_tag_q     <= s2m_ndr_tag;
      drs_hold      <= s2m_drs_valid === 1'b1 && !s2m_drs_ready;
      drs_payload_q <= {s2m_drs_tag, s2m_drs_data, s2m_drs_poison};

      if (s2m_drs_valid === 1'b1 && s2m_drs_ready)
        drs_transfer(s2m_drs_tag, s2m_drs_data, s2m_drs_poison);
      if (s2m_ndr_valid === 1'b1 && s2m_ndr_ready)
        ndr_transfer(s2m_ndr_tag);
    end
    s2m_ndr_ready <= sink_percent() < ndr_ready_pct;
    s2m_drs_ready <= sink_percent() < drs_ready_pct;
  end

endmodule
