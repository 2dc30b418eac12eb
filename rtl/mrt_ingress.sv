// ==============================================================
// mrt_ingress.sv  link input registers, header FIFOs and accept
// ==============================================================

module mrt_ingress
  import mrt_pkg::HPA_LINE_W, mrt_pkg::HOST_TAG_W, mrt_pkg::LINE_W, mrt_pkg::WLINE_W;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // M2S Req
  input  logic                  m2s_req_valid,
  output logic                  m2s_req_ready,
  input  logic [2:0]            m2s_req_opcode,
  input  logic [HPA_LINE_W-1:0] m2s_req_addr,
  input  logic [HOST_TAG_W-1:0] m2s_req_tag,
  output logic                  m2s_req_credit,

  // M2S RwD
  input  logic                  m2s_rwd_valid,
  output logic                  m2s_rwd_ready,
  input  logic [1:0]            m2s_rwd_opcode,
  input  logic [HPA_LINE_W-1:0] m2s_rwd_addr,
  input  logic [HOST_TAG_W-1:0] m2s_rwd_tag,
  input  logic [LINE_W-1:0]     m2s_rwd_data,
  input  logic                  m2s_rwd_poison,

  // Line write into the write-line buffer
  output logic                  line_write_valid,
  output logic [LINE_W-1:0]     line_write_data,
  output logic                  line_write_poison,
  input  logic [WLINE_W-1:0]    line_reserved,
  output logic                  rwd_accepted,

  // Accepted header, a stage of the decode pipeline
  input  logic                  advance,
  output logic                  acc_valid,
  output logic                  acc_read,
  output logic                  acc_write,
  output logic                  acc_partial,
  output logic                  acc_config,
  output logic                  acc_reserved,
  output logic                  acc_rwd,
  output logic [HPA_LINE_W-1:0] acc_addr,
  output logic [HOST_TAG_W-1:0] acc_tag,
  output logic [WLINE_W-1:0]    acc_line
);

  localparam int REQ_DEPTH   = mrt_pkg::REQ_CREDITS;
  localparam int RWD_DEPTH   = mrt_pkg::RWD_CREDITS;
  localparam int ORDER_DEPTH = REQ_DEPTH + RWD_DEPTH;
  localparam int REQ_PTR_W   = $clog2(REQ_DEPTH);
  localparam int RWD_PTR_W   = $clog2(RWD_DEPTH);
  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH);

  // ------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------

  // Only the valids have a reset and the fields load in every cycle, so
  // the port sees plain registers. Registers behind a clock gate take no
  // port input, because a testbench that drives a port on the clock edge
  // races the gated clock in some simulators.
  logic                  ready_q;
  logic                  in_req_valid_q;
  logic [2:0]            in_req_opcode_q;
  logic [HPA_LINE_W-1:0] in_req_addr_q;
  logic [HOST_TAG_W-1:0] in_req_tag_q;
  logic                  in_rwd_valid_q;
  logic [1:0]            in_rwd_opcode_q;
  logic [HPA_LINE_W-1:0] in_rwd_addr_q;
  logic [HOST_TAG_W-1:0] in_rwd_tag_q;
  logic [LINE_W-1:0]     in_rwd_data_q;
  logic                  in_rwd_poison_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      in_req_valid_q <= 1'b0;
      in_rwd_valid_q <= 1'b0;
    end else begin
      ready_q        <= 1'b1;
      in_req_valid_q <= m2s_req_valid & ready_q;
      in_rwd_valid_q <= m2s_rwd_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    in_req_opcode_q <= m2s_req_opcode;
    in_req_addr_q   <= m2s_req_addr;
    in_req_tag_q    <= m2s_req_tag;
    in_rwd_opcode_q <= m2s_rwd_opcode;
    in_rwd_addr_q   <= m2s_rwd_addr;
    in_rwd_tag_q    <= m2s_rwd_tag;
    in_rwd_data_q   <= m2s_rwd_data;
    in_rwd_poison_q <= m2s_rwd_poison | (m2s_rwd_opcode == mrt_pkg::RWD_MEM_WR_PTL);
  end

  assign m2s_req_ready = ready_q;
  assign m2s_rwd_ready = ready_q;

  // Data goes to the reserved line in the cycle after the input register
  assign line_write_valid  = in_rwd_valid_q;
  assign line_write_data   = in_rwd_data_q;
  assign line_write_poison = in_rwd_poison_q;

  // ------------------------------------------------------------
  // Arrival order
  // ------------------------------------------------------------

  // One entry per arrival cycle: bit 0 a Req, bit 1 an RwD. The Req of an
  // entry holding both goes first, and req_taken_q marks it gone.
  logic [1:0]             order_mem [ORDER_DEPTH];
  logic [ORDER_PTR_W-1:0] order_rptr_q;
  logic [ORDER_PTR_W-1:0] order_wptr_q;
  logic [ORDER_PTR_W:0]   order_count_q;
  logic                   req_taken_q;

  logic order_empty;
  logic head_req;
  logic head_rwd;
  logic take_req;
  logic take_rwd;
  logic push_req;
  logic push_rwd;
  logic push_order;
  logic pop_order;

  // Head of the arrival order, or the input registers when nothing waits
  assign order_empty = (order_count_q == '0);
  assign head_req    = order_empty ? in_req_valid_q : (order_mem[order_rptr_q][0] & ~req_taken_q);
  assign head_rwd    = order_empty ? in_rwd_valid_q : order_mem[order_rptr_q][1];
  assign take_req    = advance & head_req;
  assign take_rwd    = advance & ~head_req & head_rwd;

  // Input headers not taken straight from the input registers are queued
  assign push_req   = in_req_valid_q & ~(order_empty & take_req);
  assign push_rwd   = in_rwd_valid_q & ~(order_empty & take_rwd);
  assign push_order = push_req | push_rwd;
  assign pop_order  = ~order_empty & (take_rwd | (take_req & ~order_mem[order_rptr_q][1]));

  always_ff @(posedge clk) begin
    if (push_order)
      order_mem[order_wptr_q] <= {push_rwd, push_req};
  end

  // ------------------------------------------------------------
  // Header FIFOs
  // ------------------------------------------------------------

  // Each entry has its own clock gate instead of a load mux
  logic [2:0]            req_opcode_mem [REQ_DEPTH];
  logic [HPA_LINE_W-1:0] req_addr_mem   [REQ_DEPTH];
  logic [HOST_TAG_W-1:0] req_tag_mem    [REQ_DEPTH];
  logic [REQ_PTR_W-1:0]  req_rptr_q;
  logic [REQ_PTR_W-1:0]  req_wptr_q;

  logic [1:0]            rwd_opcode_mem [RWD_DEPTH];
  logic [HPA_LINE_W-1:0] rwd_addr_mem   [RWD_DEPTH];
  logic [HOST_TAG_W-1:0] rwd_tag_mem    [RWD_DEPTH];
  logic [WLINE_W-1:0]    rwd_line_mem   [RWD_DEPTH];
  logic [RWD_PTR_W-1:0]  rwd_rptr_q;
  logic [RWD_PTR_W-1:0]  rwd_wptr_q;

  for (genvar i = 0; i < REQ_DEPTH; i++) begin : g_req_entry
    logic                  entry_clk;
    logic [2:0]            opcode_q;
    logic [HPA_LINE_W-1:0] addr_q;
    logic [HOST_TAG_W-1:0] tag_q;

    mrt_clk_gate u_gate (
      .clk         (clk),
      .enable      (push_req & (req_wptr_q == REQ_PTR_W'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      opcode_q <= in_req_opcode_q;
      addr_q   <= in_req_addr_q;
      tag_q    <= in_req_tag_q;
    end

    assign req_opcode_mem[i] = opcode_q;
    assign req_addr_mem[i]   = addr_q;
    assign req_tag_mem[i]    = tag_q;
  end

  for (genvar i = 0; i < RWD_DEPTH; i++) begin : g_rwd_entry
    logic                  entry_clk;
    logic [1:0]            opcode_q;
    logic [HPA_LINE_W-1:0] addr_q;
    logic [HOST_TAG_W-1:0] tag_q;
    logic [WLINE_W-1:0]    line_q;

    mrt_clk_gate u_gate (
      .clk         (clk),
      .enable      (push_rwd & (rwd_wptr_q == RWD_PTR_W'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      opcode_q <= in_rwd_opcode_q;
      addr_q   <= in_rwd_addr_q;
      tag_q    <= in_rwd_tag_q;
      line_q   <= line_reserved;
    end

    assign rwd_opcode_mem[i] = opcode_q;
    assign rwd_addr_mem[i]   = addr_q;
    assign rwd_tag_mem[i]    = tag_q;
    assign rwd_line_mem[i]   = line_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_rptr_q    <= '0;
      req_wptr_q    <= '0;
      rwd_rptr_q    <= '0;
      rwd_wptr_q    <= '0;
      order_rptr_q  <= '0;
      order_wptr_q  <= '0;
      order_count_q <= '0;
      req_taken_q   <= 1'b0;
    end else begin
      if (push_req)
        req_wptr_q <= req_wptr_q + 1'b1;
      if (~order_empty & take_req)
        req_rptr_q <= req_rptr_q + 1'b1;
      if (push_rwd)
        rwd_wptr_q <= rwd_wptr_q + 1'b1;
      if (~order_empty & take_rwd)
        rwd_rptr_q <= rwd_rptr_q + 1'b1;
      if (push_order)
        order_wptr_q <= order_wptr_q + 1'b1;
      if (pop_order)
        order_rptr_q <= order_rptr_q + 1'b1;
      order_count_q <= order_count_q + (ORDER_PTR_W+1)'(push_order) - (ORDER_PTR_W+1)'(pop_order);
      if (pop_order)
        req_taken_q <= 1'b0;
      else if (~order_empty & take_req)
        req_taken_q <= 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Accept register
  // ------------------------------------------------------------

  logic [2:0]            req_opcode;
  logic [HPA_LINE_W-1:0] req_addr;
  logic [HOST_TAG_W-1:0] req_tag;
  logic [1:0]            rwd_opcode;
  logic [HPA_LINE_W-1:0] rwd_addr;
  logic [HOST_TAG_W-1:0] rwd_tag;
  logic [WLINE_W-1:0]    rwd_line;

  assign req_opcode = order_empty ? in_req_opcode_q : req_opcode_mem[req_rptr_q];
  assign req_addr   = order_empty ? in_req_addr_q   : req_addr_mem[req_rptr_q];
  assign req_tag    = order_empty ? in_req_tag_q    : req_tag_mem[req_rptr_q];
  assign rwd_opcode = order_empty ? in_rwd_opcode_q : rwd_opcode_mem[rwd_rptr_q];
  assign rwd_addr   = order_empty ? in_rwd_addr_q   : rwd_addr_mem[rwd_rptr_q];
  assign rwd_tag    = order_empty ? in_rwd_tag_q    : rwd_tag_mem[rwd_rptr_q];
  assign rwd_line   = order_empty ? line_reserved   : rwd_line_mem[rwd_rptr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid    <= 1'b0;
      acc_read     <= 1'b0;
      acc_write    <= 1'b0;
      acc_partial  <= 1'b0;
      acc_config   <= 1'b0;
      acc_reserved <= 1'b0;
      acc_rwd      <= 1'b0;
    end else if (advance) begin
      acc_valid    <= take_req | take_rwd;
      acc_read     <= take_req & (req_opcode == mrt_pkg::REQ_MEM_RD || req_opcode == mrt_pkg::REQ_MEM_RD_DATA);
      acc_config   <= take_req & (req_opcode == mrt_pkg::REQ_CFG_WR);
      acc_write    <= take_rwd & (rwd_opcode == mrt_pkg::RWD_MEM_WR || rwd_opcode == mrt_pkg::RWD_MEM_WR_PTL);
      acc_partial  <= take_rwd & (rwd_opcode == mrt_pkg::RWD_MEM_WR_PTL);
      acc_reserved <= take_req ? (req_opcode inside {[3'd2:3'd6]}) : (take_rwd & rwd_opcode[1]);
      acc_rwd      <= take_rwd;
    end
  end

  logic acc_clk;

  mrt_clk_gate u_acc_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_addr <= head_req ? req_addr : rwd_addr;
    acc_tag  <= head_req ? req_tag  : rwd_tag;
    acc_line <= rwd_line;
  end

  // ------------------------------------------------------------
  // Credit pulses
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2s_req_credit <= 1'b0;
      rwd_accepted   <= 1'b0;
    end else begin
      m2s_req_credit <= take_req;
      rwd_accepted   <= take_rwd;
    end
  end

endmodule
