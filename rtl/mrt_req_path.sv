// ==============================================================
// mrt_req_path.sv  request path from the link to the partitions
// ==============================================================

module mrt_req_path
  import mrt_pkg::NUM_CHAN, mrt_pkg::HPA_LINE_W, mrt_pkg::HOST_TAG_W, mrt_pkg::LINE_W;
  import mrt_pkg::WLINE_W, mrt_pkg::TAG_W, mrt_pkg::SLOT_W, mrt_pkg::CHAN_ADDR_W;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 core_release_n,
  input  logic                                 scan_en,
  input  logic                                 scan_mode,

  // M2S Req
  input  logic                                 m2s_req_valid,
  output logic                                 m2s_req_ready,
  input  logic [2:0]                           m2s_req_opcode,
  input  logic [HPA_LINE_W-1:0]                m2s_req_addr,
  input  logic [HOST_TAG_W-1:0]                m2s_req_tag,
  output logic                                 m2s_req_credit,

  // M2S RwD
  input  logic                                 m2s_rwd_valid,
  output logic                                 m2s_rwd_ready,
  input  logic [1:0]                           m2s_rwd_opcode,
  input  logic [HPA_LINE_W-1:0]                m2s_rwd_addr,
  input  logic [HOST_TAG_W-1:0]                m2s_rwd_tag,
  input  logic [LINE_W-1:0]                    m2s_rwd_data,
  input  logic                                 m2s_rwd_poison,
  output logic                                 m2s_rwd_credit,

  // Partition requests, one field set for each partition
  output logic [NUM_CHAN-1:0]                  dsp_valid,
  output logic [NUM_CHAN-1:0]                  dsp_cmd,
  output logic [NUM_CHAN-1:0][CHAN_ADDR_W-1:0] dsp_addr,
  output logic [NUM_CHAN-1:0][TAG_W-1:0]       dsp_tag,
  output logic [NUM_CHAN-1:0][SLOT_W-1:0]      dsp_slot,
  input  logic [NUM_CHAN-1:0]                  dsp_credit,

  // Write-data bus, one data set for each half of the column
  output logic [NUM_CHAN-1:0]                  wd_valid,
  output logic [1:0][LINE_W-1:0]               wd_data,
  output logic [1:0]                           wd_poison,
  input  logic [NUM_CHAN-1:0]                  wd_credit,

  // ROB slot allocation
  output logic                                 rob_alloc_valid,
  output logic [TAG_W-1:0]                     rob_alloc_tag,
  output logic [2:0]                           rob_alloc_chan,
  output logic                                 rob_alloc_miss,
  input  logic                                 rob_alloc_ready,
  input  logic [SLOT_W-1:0]                    rob_alloc_slot,

  // Tag lookups
  input  logic                                 drs_lookup_valid,
  input  logic [TAG_W-1:0]                     drs_lookup_tag,
  output logic [HOST_TAG_W-1:0]                drs_lookup_host_tag,
  input  logic                                 ndr_lookup_valid,
  input  logic [TAG_W-1:0]                     ndr_lookup_tag,
  output logic                                 ndr_lookup_ready,
  output logic [HOST_TAG_W-1:0]                ndr_lookup_host_tag,

  // Local NDR
  output logic                                 lndr_valid,
  output logic [HOST_TAG_W-1:0]                lndr_tag,
  input  logic                                 lndr_ready,

  // Error records
  output logic                                 terr_valid,
  output logic [3:0]                           terr_code,
  output logic [HOST_TAG_W-1:0]                terr_info
);

  // ------------------------------------------------------------
  // Link ingress
  // ------------------------------------------------------------

  logic                  req_ready;
  logic                  req_credit;
  logic                  rwd_ready;
  logic                  line_write_valid;
  logic [LINE_W-1:0]     line_write_data;
  logic [WLINE_W-1:0]    line_reserved;
  logic                  line_write_poison;
  logic                  rwd_accepted;
  logic                  advance;
  logic                  acc_valid;
  logic                  acc_read;
  logic                  acc_write;
  logic                  acc_partial;
  logic                  acc_config;
  logic                  acc_reserved;
  logic                  acc_rwd;
  logic [HPA_LINE_W-1:0] acc_addr;
  logic [HOST_TAG_W-1:0] acc_tag;
  logic [WLINE_W-1:0]    acc_line;

  mrt_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .m2s_req_valid     (m2s_req_valid),
    .m2s_req_ready     (req_ready),
    .m2s_req_opcode    (m2s_req_opcode),
    .m2s_req_addr      (m2s_req_addr),
    .m2s_req_tag       (m2s_req_tag),
    .m2s_req_credit    (req_credit),
    .m2s_rwd_valid     (m2s_rwd_valid),
    .m2s_rwd_ready     (rwd_ready),
    .m2s_rwd_opcode    (m2s_rwd_opcode),
    .m2s_rwd_addr      (m2s_rwd_addr),
    .m2s_rwd_tag       (m2s_rwd_tag),
    .m2s_rwd_data      (m2s_rwd_data),
    .m2s_rwd_poison    (m2s_rwd_poison),
    .line_write_valid  (line_write_valid),
    .line_write_data   (line_write_data),
    .line_write_poison (line_write_poison),
    .line_reserved     (line_reserved),
    .rwd_accepted      (rwd_accepted),
    .advance           (advance),
    .acc_valid         (acc_valid),
    .acc_read          (acc_read),
    .acc_write         (acc_write),
    .acc_partial       (acc_partial),
    .acc_config        (acc_config),
    .acc_reserved      (acc_reserved),
    .acc_rwd           (acc_rwd),
    .acc_addr          (acc_addr),
    .acc_tag           (acc_tag),
    .acc_line          (acc_line)
  );

  // ------------------------------------------------------------
  // Decoder registers
  // ------------------------------------------------------------

  logic [3:0][23:0] dec_base;
  logic [3:0][24:0] dec_limit;
  logic [3:0]       dec_usable;
  logic [3:0]       dec_divide;
  logic [3:0][1:0]  dec_ways_log;
  logic [3:0][2:0]  dec_ig;
  logic [3:0][2:0]  dec_cg;
  logic [3:0][11:0] dec_dpa_base;

  mrt_cfg_regs u_cfg_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (acc_valid & acc_config & advance),
    .write_index    (acc_addr[45:44]),
    .write_register (acc_addr[43:42]),
    .write_value    (acc_addr[23:0]),
    .dec_base       (dec_base),
    .dec_limit      (dec_limit),
    .dec_usable     (dec_usable),
    .dec_divide     (dec_divide),
    .dec_ways_log   (dec_ways_log),
    .dec_ig         (dec_ig),
    .dec_cg         (dec_cg),
    .dec_dpa_base   (dec_dpa_base)
  );

  // ------------------------------------------------------------
  // HDM decode
  // ------------------------------------------------------------

  logic                   dec_valid;
  logic                   dec_read;
  logic                   dec_read_miss;
  logic                   dec_write;
  logic                   dec_local_ndr;
  logic                   dec_line_free;
  logic [2:0]             dec_error;
  logic [HOST_TAG_W-1:0]  dec_tag;
  logic [WLINE_W-1:0]     dec_line;
  logic [2:0]             dec_chan;
  logic [CHAN_ADDR_W-1:0] dec_addr;

  mrt_hdm_decode u_hdm_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .acc_valid     (acc_valid),
    .acc_read      (acc_read),
    .acc_write     (acc_write),
    .acc_partial   (acc_partial),
    .acc_config    (acc_config),
    .acc_reserved  (acc_reserved),
    .acc_rwd       (acc_rwd),
    .acc_addr      (acc_addr),
    .acc_tag       (acc_tag),
    .acc_line      (acc_line),
    .dec_base      (dec_base),
    .dec_limit     (dec_limit),
    .dec_usable    (dec_usable),
    .dec_divide    (dec_divide),
    .dec_ways_log  (dec_ways_log),
    .dec_ig        (dec_ig),
    .dec_cg        (dec_cg),
    .dec_dpa_base  (dec_dpa_base),
    .out_valid     (dec_valid),
    .out_read      (dec_read),
    .out_read_miss (dec_read_miss),
    .out_write     (dec_write),
    .out_local_ndr (dec_local_ndr),
    .out_line_free (dec_line_free),
    .out_error     (dec_error),
    .out_tag       (dec_tag),
    .out_line      (dec_line),
    .out_chan      (dec_chan),
    .out_addr      (dec_addr)
  );

  // ------------------------------------------------------------
  // Tag store
  // ------------------------------------------------------------

  logic                  alloc_request;
  logic [HOST_TAG_W-1:0] alloc_host_tag;
  logic                  alloc_ready;
  logic [TAG_W-1:0]      alloc_tag;
  logic                  alloc_valid;

  mrt_tag_store u_tag_store (
    .clk                 (clk),
    .rst_n               (rst_n),
    .alloc_request       (alloc_request),
    .alloc_host_tag      (alloc_host_tag),
    .alloc_ready         (alloc_ready),
    .alloc_tag           (alloc_tag),
    .alloc_valid         (alloc_valid),
    .drs_lookup_valid    (drs_lookup_valid),
    .drs_lookup_tag      (drs_lookup_tag),
    .drs_lookup_host_tag (drs_lookup_host_tag),
    .ndr_lookup_valid    (ndr_lookup_valid),
    .ndr_lookup_tag      (ndr_lookup_tag),
    .ndr_lookup_ready    (ndr_lookup_ready),
    .ndr_lookup_host_tag (ndr_lookup_host_tag)
  );

  // ------------------------------------------------------------
  // Dispatch
  // ------------------------------------------------------------

  mrt_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .in_valid        (dec_valid),
    .in_read         (dec_read),
    .in_read_miss    (dec_read_miss),
    .in_write        (dec_write),
    .in_local_ndr    (dec_local_ndr),
    .in_error        (dec_error),
    .in_tag          (dec_tag),
    .in_chan         (dec_chan),
    .in_addr         (dec_addr),
    .alloc_request   (alloc_request),
    .alloc_host_tag  (alloc_host_tag),
    .alloc_ready     (alloc_ready),
    .alloc_tag       (alloc_tag),
    .alloc_valid     (alloc_valid),
    .rob_alloc_valid (rob_alloc_valid),
    .rob_alloc_tag   (rob_alloc_tag),
    .rob_alloc_chan  (rob_alloc_chan),
    .rob_alloc_miss  (rob_alloc_miss),
    .rob_alloc_ready (rob_alloc_ready),
    .rob_alloc_slot  (rob_alloc_slot),
    .dsp_valid       (dsp_valid),
    .dsp_cmd         (dsp_cmd),
    .dsp_addr        (dsp_addr),
    .dsp_tag         (dsp_tag),
    .dsp_slot        (dsp_slot),
    .dsp_credit      (dsp_credit),
    .lndr_valid      (lndr_valid),
    .lndr_tag        (lndr_tag),
    .lndr_ready      (lndr_ready),
    .terr_valid      (terr_valid),
    .terr_code       (terr_code),
    .terr_info       (terr_info)
  );

  // ------------------------------------------------------------
  // Write lines and write-data bus
  // ------------------------------------------------------------

  logic                rwd_credit;
  logic                read_valid;
  logic [WLINE_W-1:0]  read_line;
  logic [NUM_CHAN-1:0] sent_pick;
  logic [WLINE_W-1:0]  sent_line;

  // Write data leaves for its partition independently of the header, in the
  // partition's dispatch order, and can reach the partition first.
  mrt_wd_sched u_wd_sched (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (dec_valid & dec_write & advance),
    .write_chan  (dec_chan),
    .write_line  (dec_line),
    .wd_credit   (wd_credit),
    .read_valid  (read_valid),
    .read_line   (read_line),
    .sent_pick   (sent_pick),
    .sent_line   (sent_line)
  );

  mrt_wline_buffer u_wline_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .line_write_valid  (line_write_valid),
    .line_write_data   (line_write_data),
    .line_write_poison (line_write_poison),
    .line_reserved     (line_reserved),
    .rwd_accepted      (rwd_accepted),
    .m2s_rwd_credit    (rwd_credit),
    .release_valid     (dec_valid & dec_line_free & advance),
    .release_line      (dec_line),
    .read_valid        (read_valid),
    .read_line         (read_line),
    .sent_pick         (sent_pick),
    .sent_line         (sent_line),
    .wd_valid          (wd_valid),
    .wd_data           (wd_data),
    .wd_poison         (wd_poison)
  );

  // ------------------------------------------------------------
  // Link handshakes
  // ------------------------------------------------------------

  // The port registers shift in scan, and the reset's registered copies
  // hold chain data until the second clk_core edge after shift. The
  // synchronizer's own output is outside the chains, so it holds ready and
  // credit at 0 until the reset ends.
  assign m2s_req_ready  = req_ready & core_release_n & ~scan_mode;
  assign m2s_rwd_ready  = rwd_ready & core_release_n & ~scan_mode;
  assign m2s_req_credit = req_credit & core_release_n & ~scan_mode;
  assign m2s_rwd_credit = rwd_credit & core_release_n & ~scan_mode;

endmodule
