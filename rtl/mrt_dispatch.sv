// ==============================================================
// mrt_dispatch.sv  in-order dispatch with queue credits
// ==============================================================

module mrt_dispatch
  import mrt_pkg::NUM_CHAN, mrt_pkg::HOST_TAG_W, mrt_pkg::TAG_W, mrt_pkg::SLOT_W, mrt_pkg::CHAN_ADDR_W;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Decoded request
  output logic                                 advance,
  input  logic                                 in_valid,
  input  logic                                 in_read,
  input  logic                                 in_read_miss,
  input  logic                                 in_write,
  input  logic                                 in_local_ndr,
  input  logic [2:0]                           in_error,
  input  logic [HOST_TAG_W-1:0]                in_tag,
  input  logic [2:0]                           in_chan,
  input  logic [CHAN_ADDR_W-1:0]               in_addr,

  // Tag allocation
  output logic                                 alloc_request,
  output logic [HOST_TAG_W-1:0]                alloc_host_tag,
  input  logic                                 alloc_ready,
  input  logic [TAG_W-1:0]                     alloc_tag,
  output logic                                 alloc_valid,

  // ROB slot allocation
  output logic                                 rob_alloc_valid,
  output logic [TAG_W-1:0]                     rob_alloc_tag,
  output logic [2:0]                           rob_alloc_chan,
  output logic                                 rob_alloc_miss,
  input  logic                                 rob_alloc_ready,
  input  logic [SLOT_W-1:0]                    rob_alloc_slot,

  // Partition requests, one register set beside each partition
  output logic [NUM_CHAN-1:0]                  dsp_valid,
  output logic [NUM_CHAN-1:0]                  dsp_cmd,
  output logic [NUM_CHAN-1:0][CHAN_ADDR_W-1:0] dsp_addr,
  output logic [NUM_CHAN-1:0][TAG_W-1:0]       dsp_tag,
  output logic [NUM_CHAN-1:0][SLOT_W-1:0]      dsp_slot,
  input  logic [NUM_CHAN-1:0]                  dsp_credit,

  // Local NDR
  output logic                                 lndr_valid,
  output logic [HOST_TAG_W-1:0]                lndr_tag,
  input  logic                                 lndr_ready,

  // Error records
  output logic                                 terr_valid,
  output logic [3:0]                           terr_code,
  output logic [HOST_TAG_W-1:0]                terr_info
);

  localparam int CREDIT_W = $clog2(mrt_pkg::QUEUE_DEPTH + 1);

  typedef struct packed {
    logic                   read;
    logic                   read_miss;
    logic                   write;
    logic                   local_ndr;
    logic [2:0]             error;
    logic [2:0]             chan;
    logic [CHAN_ADDR_W-1:0] addr;
    logic [HOST_TAG_W-1:0]  tag;
  } request_t;

  // ------------------------------------------------------------
  // Head and skid registers
  // ------------------------------------------------------------

  // A head that cannot go parks the next request in the skid register, and
  // a full skid register freezes the decode stages and the accept from the
  // next cycle on. The freeze is a register, so no resource check reaches
  // the stage enables.
  request_t         incoming;
  request_t         head_q;
  request_t         skid_q;
  logic             head_valid_q;
  logic             skid_valid_q;
  logic [NUM_CHAN-1:0] head_chan_q;
  logic             arrive;
  logic             go;
  logic             head_load;
  request_t         head_next;

  assign incoming.read      = in_read;
  assign incoming.read_miss = in_read_miss;
  assign incoming.write     = in_write;
  assign incoming.local_ndr = in_local_ndr;
  assign incoming.error     = in_error;
  assign incoming.chan      = in_chan;
  assign incoming.addr      = in_addr;
  assign incoming.tag       = in_tag;

  assign advance   = ~skid_valid_q;
  assign arrive    = in_valid & advance;
  assign head_load = ~head_valid_q | go;
  assign head_next = skid_valid_q ? skid_q : incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (head_load)
        head_valid_q <= skid_valid_q | arrive;
      skid_valid_q <= ~head_load & (skid_valid_q | arrive);
    end
  end

  // The head loads through a clock gate, so the dispatch decision reaches
  // one gate enable rather than the load select of every head bit
  logic head_clk;

  mrt_clk_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q      <= head_next;
    head_chan_q <= NUM_CHAN'(1) << head_next.chan;
  end

  always_ff @(posedge clk) begin
    if (~skid_valid_q)
      skid_q <= incoming;
  end

  // ------------------------------------------------------------
  // Resources of the head request
  // ------------------------------------------------------------

  logic [NUM_CHAN-1:0][CREDIT_W-1:0] queue_credit_q;
  logic [NUM_CHAN-1:0]               dsp_credit_q;
  logic [NUM_CHAN-1:0]               queue_open;
  logic [1:0]                     lndr_count_q;
  logic                           need_tag;
  logic                           need_slot;
  logic                           need_queue;
  logic                           queue_ok;
  logic                           lndr_space;
  logic [NUM_CHAN-1:0]               dispatch;

  for (genvar p = 0; p < NUM_CHAN; p++) begin : g_open
    assign queue_open[p] = (queue_credit_q[p] != '0);
  end

  assign need_tag   = head_q.read | head_q.read_miss | head_q.write;
  assign need_slot  = head_q.read | head_q.read_miss;
  assign need_queue = head_q.read | head_q.write;
  assign queue_ok   = |(head_chan_q & queue_open);
  assign lndr_space = (lndr_count_q != 2'd2);

  assign go = head_valid_q
            & (~need_tag   | alloc_ready)
            & (~need_slot  | rob_alloc_ready)
            & (~need_queue | queue_ok)
            & (~head_q.local_ndr | lndr_space);

  assign dispatch = {NUM_CHAN{go & need_queue}} & head_chan_q;

  // ------------------------------------------------------------
  // Tag and slot allocation
  // ------------------------------------------------------------

  assign alloc_request   = head_valid_q & need_tag;
  assign alloc_host_tag  = head_q.tag;
  assign alloc_valid     = go & need_tag;
  assign rob_alloc_valid = go & need_slot;
  assign rob_alloc_tag   = alloc_tag;
  assign rob_alloc_chan  = head_q.chan;
  assign rob_alloc_miss  = head_q.read_miss;

  // ------------------------------------------------------------
  // Queue credits
  // ------------------------------------------------------------

  for (genvar p = 0; p < NUM_CHAN; p++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_credit_q[p] <= CREDIT_W'(mrt_pkg::QUEUE_DEPTH);
        dsp_credit_q[p]   <= 1'b0;
      end else begin
        queue_credit_q[p] <= queue_credit_q[p] + CREDIT_W'(dsp_credit_q[p]) - CREDIT_W'(dispatch[p]);
        dsp_credit_q[p]   <= dsp_credit[p];
      end
    end
  end

  // ------------------------------------------------------------
  // Dispatch registers
  // ------------------------------------------------------------

  logic [NUM_CHAN-1:0]    spine_valid;
  logic                   spine_cmd;
  logic [CHAN_ADDR_W-1:0] spine_addr;
  logic [TAG_W-1:0]       spine_tag;
  logic [SLOT_W-1:0]      spine_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      spine_valid <= '0;
    else
      spine_valid <= dispatch;
  end

  always_ff @(posedge clk) begin
    spine_cmd  <= head_q.write;
    spine_addr <= head_q.addr;
    spine_tag  <= alloc_tag;
    spine_slot <= rob_alloc_slot;
  end

  // The spine registers feed a copy beside each partition, so no wire
  // crosses the whole partition column in one cycle. Queue credits are
  // spent at dispatch, so a request in either stage holds its credit.
  for (genvar p = 0; p < NUM_CHAN; p++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n)
        dsp_valid[p] <= 1'b0;
      else
        dsp_valid[p] <= spine_valid[p];
    end

    always_ff @(posedge clk) begin
      dsp_cmd[p]  <= spine_cmd;
      dsp_addr[p] <= spine_addr;
      dsp_tag[p]  <= spine_tag;
      dsp_slot[p] <= spine_slot;
    end
  end

  // ------------------------------------------------------------
  // Local NDR, two entries
  // ------------------------------------------------------------

  logic                  lndr_push;
  logic                  lndr_pop;
  logic [HOST_TAG_W-1:0] lndr_second_q;

  assign lndr_push  = go & head_q.local_ndr;
  assign lndr_pop   = lndr_valid & lndr_ready;
  assign lndr_valid = (lndr_count_q != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      lndr_count_q <= '0;
    else
      lndr_count_q <= lndr_count_q + 2'(lndr_push) - 2'(lndr_pop);
  end

  always_ff @(posedge clk) begin
    if (lndr_push & (lndr_count_q == 2'd0 || (lndr_count_q == 2'd1 && lndr_pop)))
      lndr_tag <= head_q.tag;
    else if (lndr_pop)
      lndr_tag <= lndr_second_q;
    if (lndr_push)
      lndr_second_q <= head_q.tag;
  end

  // ------------------------------------------------------------
  // Error records
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      terr_valid <= 1'b0;
    else
      terr_valid <= go & (head_q.error != 3'd0);
  end

  always_ff @(posedge clk) begin
    terr_code <= {1'b0, head_q.error};
    terr_info <= head_q.tag;
  end

endmodule
