// ==============================================================
// mrt_chan.sv  channel partition of Altona-MRT
// ==============================================================

module mrt_chan
  import mrt_pkg::CHAN_ADDR_W, mrt_pkg::TAG_W, mrt_pkg::SLOT_W, mrt_pkg::ID_W;
  import mrt_pkg::LINE_W, mrt_pkg::BEAT_W, mrt_pkg::WD_BUFFERS;
#(
  parameter int QUEUE_DEPTH = mrt_pkg::QUEUE_DEPTH
) (
  // Clocks, resets and test
  input  logic                   clk_core,
  input  logic                   div_run,
  input  logic                   rst_core_sync_n,
  input  logic                   rst_ch_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched in layout, so the RTL leaves scan_in open
  input  logic [1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]             scan_out,

  // Dispatched requests
  input  logic                   dsp_valid,
  input  logic                   dsp_cmd,
  input  logic [CHAN_ADDR_W-1:0] dsp_addr,
  input  logic [TAG_W-1:0]       dsp_tag,
  input  logic [SLOT_W-1:0]      dsp_slot,
  output logic                   dsp_credit,

  // Write data
  input  logic                   wd_valid,
  input  logic [LINE_W-1:0]      wd_data,
  input  logic                   wd_poison,
  output logic                   wd_credit,

  // Read line return
  output logic                   rd_req,
  input  logic                   rd_gnt,
  output logic                   rd_valid,
  output logic [BEAT_W-1:0]      rd_data,
  output logic [SLOT_W-1:0]      rd_slot,
  output logic                   rd_poison,

  // Write completions
  output logic                   cpl_valid,
  output logic [TAG_W-1:0]       cpl_tag,
  output logic                   cpl_err,
  input  logic                   cpl_credit,

  // Error events
  output logic                   err_valid,
  output logic [7:0]             err_code,
  input  logic                   err_credit,

  // Controller port
  output logic                   mc_clk,
  output logic                   mc_req_valid,
  output logic                   mc_req_write,
  output logic                   mc_req_second,
  output logic [ID_W-1:0]        mc_req_id,
  output logic [CHAN_ADDR_W-1:0] mc_req_addr,
  output logic [BEAT_W-1:0]      mc_req_data,
  output logic                   mc_req_poison,
  input  logic                   mc_req_refuse,
  input  logic                   mc_rsp_valid,
  input  logic [ID_W-1:0]        mc_rsp_id,
  input  logic                   mc_rsp_write,
  input  logic [BEAT_W-1:0]      mc_rsp_data,
  input  logic                   mc_rsp_poison,
  output logic                   mc_rsp_ready
);

  localparam int BUFFER_W = $clog2(WD_BUFFERS);

  // Clocks and resets
  logic                              clk_ch;
  logic                              core_reset;
  logic                              ch_reset;
  logic                              first_half;

  // Queue
  logic                              dsp_credit_q;
  logic                              grant_valid;
  logic                              grant_write;
  logic [CHAN_ADDR_W-1:0]            grant_addr;
  logic [TAG_W-1:0]                  grant_tag;

  // Write buffers
  logic                              wd_credit_q;
  logic                              wd_ready;
  logic [BUFFER_W-1:0]               wd_issue_buffer;
  logic [WD_BUFFERS-1:0][LINE_W-1:0] wd_line;
  logic [WD_BUFFERS-1:0]             wd_line_poison;

  // Controller port
  logic                              mc_req_valid_q;
  logic                              mc_rsp_ready_q;
  logic                              issue_valid;
  logic                              port_refusable;
  logic                              port_write;
  logic [CHAN_ADDR_W-1:0]            port_addr;
  logic [ID_W-1:0]                   port_id;
  logic                              window_refusable;
  logic [CHAN_ADDR_W-1:0]            window_addr;
  logic [ID_W-1:0]                   window_id;
  logic                              park_valid;
  logic [CHAN_ADDR_W-1:0]            park_addr;
  logic [ID_W-1:0]                   park_id;
  logic                              accept_valid;
  logic                              accept_write;
  logic [ID_W-1:0]                   accept_id;
  logic                              rsp_valid;
  logic                              rsp_second;
  logic                              rsp_write;
  logic [ID_W-1:0]                   rsp_id;
  logic                              rsp_poison;
  logic [BEAT_W-1:0]                 rsp_data;

  // In-flight table
  logic                              id_valid;
  logic [ID_W-1:0]                   id_next;
  logic                              line_open;
  logic [SLOT_W-1:0]                 line_slot;
  logic                              line_close;
  logic                              line_good;
  logic                              line_poison;
  logic                              flush_valid;
  logic [SLOT_W-1:0]                 flush_slot;
  logic                              flush_take;
  logic                              flush_pending;
  logic                              error_push;
  logic [2:0]                        error_kind;
  logic [ID_W-1:0]                   error_id;
  logic                              cpl_valid_q;

  // Read buffers and errors
  logic                              line_free;
  logic                              rd_req_q;
  logic                              rd_valid_q;
  logic                              error_room;
  logic                              err_valid_q;

  // Port events, taken once in the core cycle after the clk_ch edge
  logic                              issue_event;
  logic                              accept_event;
  logic                              rsp_event;

  // ==============================================================
  // Clocks and resets
  // ==============================================================

  mrt_chan_clock u_clock (
    .clk_core        (clk_core),
    .div_run         (div_run),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_ch_n        (rst_ch_n),
    .scan_mode       (scan_mode),
    .clk_ch          (clk_ch),
    .core_reset      (core_reset),
    .ch_reset        (ch_reset),
    .first_half      (first_half)
  );

  assign mc_clk = clk_ch;

  assign issue_event  = first_half & issue_valid;
  assign accept_event = first_half & accept_valid;
  assign rsp_event    = first_half & rsp_valid;

  // ==============================================================
  // Request queue
  // ==============================================================

  mrt_chan_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .ch_reset         (ch_reset),
    .first_half       (first_half),
    .dsp_valid        (dsp_valid),
    .dsp_cmd          (dsp_cmd),
    .dsp_addr         (dsp_addr),
    .dsp_tag          (dsp_tag),
    .dsp_slot         (dsp_slot),
    .dsp_credit       (dsp_credit_q),
    .wd_ready         (wd_ready),
    .issue_event      (issue_event),
    .issue_write      (port_write),
    .port_refusable   (port_refusable),
    .port_addr        (port_addr),
    .port_id          (port_id),
    .window_refusable (window_refusable),
    .window_addr      (window_addr),
    .window_id        (window_id),
    .park_valid       (park_valid),
    .park_addr        (park_addr),
    .park_id          (park_id),
    .accept_event     (accept_event),
    .accept_id        (accept_id),
    .grant_valid      (grant_valid),
    .grant_write      (grant_write),
    .grant_addr       (grant_addr),
    .grant_tag        (grant_tag)
  );

  // ==============================================================
  // Write data buffers
  // ==============================================================

  mrt_chan_write u_write (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .ch_reset        (ch_reset),
    .scan_en         (scan_en),
    .wd_valid        (wd_valid),
    .wd_data         (wd_data),
    .wd_poison       (wd_poison),
    .wd_credit       (wd_credit_q),
    .issue_write     (issue_event & port_write),
    .accept_write    (accept_event & accept_write),
    .wd_ready        (wd_ready),
    .wd_issue_buffer (wd_issue_buffer),
    .wd_line         (wd_line),
    .wd_line_poison  (wd_line_poison)
  );

  // ==============================================================
  // Controller port
  // ==============================================================

  mrt_chan_port u_port (
    .clk_ch           (clk_ch),
    .ch_reset         (ch_reset),
    .grant_valid      (grant_valid),
    .grant_write      (grant_write),
    .grant_addr       (grant_addr),
    .id_valid         (id_valid),
    .id_next          (id_next),
    .wd_issue_buffer  (wd_issue_buffer),
    .wd_line          (wd_line),
    .wd_line_poison   (wd_line_poison),
    .line_free        (line_free),
    .error_room       (error_room),
    .flush_pending    (flush_pending),
    .mc_req_valid     (mc_req_valid_q),
    .mc_req_write     (mc_req_write),
    .mc_req_second    (mc_req_second),
    .mc_req_id        (mc_req_id),
    .mc_req_addr      (mc_req_addr),
    .mc_req_data      (mc_req_data),
    .mc_req_poison    (mc_req_poison),
    .mc_req_refuse    (mc_req_refuse),
    .mc_rsp_valid     (mc_rsp_valid),
    .mc_rsp_id        (mc_rsp_id),
    .mc_rsp_write     (mc_rsp_write),
    .mc_rsp_data      (mc_rsp_data),
    .mc_rsp_poison    (mc_rsp_poison),
    .mc_rsp_ready     (mc_rsp_ready_q),
    .issue_valid      (issue_valid),
    .port_refusable   (port_refusable),
    .port_write       (port_write),
    .port_addr        (port_addr),
    .port_id          (port_id),
    .window_refusable (window_refusable),
    .window_addr      (window_addr),
    .window_id        (window_id),
    .park_valid       (park_valid),
    .park_addr        (park_addr),
    .park_id          (park_id),
    .accept_valid     (accept_valid),
    .accept_write     (accept_write),
    .accept_id        (accept_id),
    .rsp_valid        (rsp_valid),
    .rsp_second       (rsp_second),
    .rsp_write        (rsp_write),
    .rsp_id           (rsp_id),
    .rsp_poison       (rsp_poison),
    .rsp_data         (rsp_data)
  );

  // ==============================================================
  // In-flight table and completions
  // ==============================================================

  mrt_chan_inflight u_inflight (
    .clk_core      (clk_core),
    .core_reset    (core_reset),
    .ch_reset      (ch_reset),
    .first_half    (first_half),
    .issue_event   (issue_event),
    .issue_write   (port_write),
    .issue_id      (port_id),
    .issue_tag     (grant_tag),
    .id_valid      (id_valid),
    .id_next       (id_next),
    .rsp_event     (rsp_event),
    .rsp_second    (rsp_second),
    .rsp_write     (rsp_write),
    .rsp_id        (rsp_id),
    .rsp_poison    (rsp_poison),
    .line_open     (line_open),
    .line_slot     (line_slot),
    .line_close    (line_close),
    .line_good     (line_good),
    .line_poison   (line_poison),
    .flush_valid   (flush_valid),
    .flush_slot    (flush_slot),
    .flush_take    (flush_take),
    .flush_pending (flush_pending),
    .error_push    (error_push),
    .error_kind    (error_kind),
    .error_id      (error_id),
    .cpl_valid     (cpl_valid_q),
    .cpl_tag       (cpl_tag),
    .cpl_err       (cpl_err),
    .cpl_credit    (cpl_credit)
  );

  // ==============================================================
  // Read line buffers
  // ==============================================================

  mrt_chan_read u_read (
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .ch_reset    (ch_reset),
    .first_half  (first_half),
    .scan_en     (scan_en),
    .rsp_data    (rsp_data),
    .line_open   (line_open),
    .line_slot   (line_slot),
    .line_close  (line_close),
    .line_good   (line_good),
    .line_poison (line_poison),
    .line_free   (line_free),
    .flush_valid (flush_valid),
    .flush_slot  (flush_slot),
    .flush_take  (flush_take),
    .rd_req      (rd_req_q),
    .rd_gnt      (rd_gnt),
    .rd_valid    (rd_valid_q),
    .rd_data     (rd_data),
    .rd_slot     (rd_slot),
    .rd_poison   (rd_poison)
  );

  // ==============================================================
  // Error events
  // ==============================================================

  mrt_chan_error u_error (
    .clk_core   (clk_core),
    .core_reset (core_reset),
    .first_half (first_half),
    .error_push (error_push),
    .error_kind (error_kind),
    .error_id   (error_id),
    .error_room (error_room),
    .err_valid  (err_valid_q),
    .err_code   (err_code),
    .err_credit (err_credit)
  );

  // ==============================================================
  // Port valids in shift
  // ==============================================================

  // scan_mode holds every functional valid and ready low while the chains
  // shift through the registers behind them
  assign dsp_credit   = dsp_credit_q & ~scan_mode;
  assign wd_credit    = wd_credit_q & ~scan_mode;
  assign rd_req       = rd_req_q & ~scan_mode;
  assign rd_valid     = rd_valid_q & ~scan_mode;
  assign cpl_valid    = cpl_valid_q & ~scan_mode;
  assign err_valid    = err_valid_q & ~scan_mode;
  assign mc_req_valid = mc_req_valid_q & ~scan_mode;
  assign mc_rsp_ready = mc_rsp_ready_q & ~scan_mode;

  // Chains are stitched in layout
  assign scan_out = 2'b00;

endmodule
