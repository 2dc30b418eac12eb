// ==============================================================
// mrt_top.sv  Altona-MRT top level
// ==============================================================

module mrt_top (
  // Clocks, resets and test
  input  logic         clk_core,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_mgmt_n,
  input  logic [7:0]   rst_ch_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // M2S Req
  input  logic         m2s_req_valid,
  output logic         m2s_req_ready,
  input  logic [2:0]   m2s_req_opcode,
  input  logic [45:0]  m2s_req_addr,
  input  logic [15:0]  m2s_req_tag,
  output logic         m2s_req_credit,

  // M2S RwD
  input  logic         m2s_rwd_valid,
  output logic         m2s_rwd_ready,
  input  logic [1:0]   m2s_rwd_opcode,
  input  logic [45:0]  m2s_rwd_addr,
  input  logic [15:0]  m2s_rwd_tag,
  input  logic [511:0] m2s_rwd_data,
  input  logic         m2s_rwd_poison,
  output logic         m2s_rwd_credit,

  // S2M NDR
  output logic         s2m_ndr_valid,
  input  logic         s2m_ndr_ready,
  output logic [15:0]  s2m_ndr_tag,

  // S2M DRS
  output logic         s2m_drs_valid,
  input  logic         s2m_drs_ready,
  output logic [15:0]  s2m_drs_tag,
  output logic [511:0] s2m_drs_data,
  output logic         s2m_drs_poison,

  // Management
  output logic         mgmt_clk,
  output logic         mgmt_err_valid,
  input  logic         mgmt_err_ready,
  output logic [31:0]  mgmt_err_data,

  // Controller 0
  output logic         mc0_clk,
  output logic         mc0_req_valid,
  output logic         mc0_req_write,
  output logic         mc0_req_second,
  output logic [4:0]   mc0_req_id,
  output logic [30:0]  mc0_req_addr,
  output logic [255:0] mc0_req_data,
  output logic         mc0_req_poison,
  input  logic         mc0_req_refuse,
  input  logic         mc0_rsp_valid,
  output logic         mc0_rsp_ready,
  input  logic [4:0]   mc0_rsp_id,
  input  logic         mc0_rsp_write,
  input  logic [255:0] mc0_rsp_data,
  input  logic         mc0_rsp_poison,

  // Controller 1
  output logic         mc1_clk,
  output logic         mc1_req_valid,
  output logic         mc1_req_write,
  output logic         mc1_req_second,
  output logic [4:0]   mc1_req_id,
  output logic [30:0]  mc1_req_addr,
  output logic [255:0] mc1_req_data,
  output logic         mc1_req_poison,
  input  logic         mc1_req_refuse,
  input  logic         mc1_rsp_valid,
  output logic         mc1_rsp_ready,
  input  logic [4:0]   mc1_rsp_id,
  input  logic         mc1_rsp_write,
  input  logic [255:0] mc1_rsp_data,
  input  logic         mc1_rsp_poison,

  // Controller 2
  output logic         mc2_clk,
  output logic         mc2_req_valid,
  output logic         mc2_req_write,
  output logic         mc2_req_second,
  output logic [4:0]   mc2_req_id,
  output logic [30:0]  mc2_req_addr,
  output logic [255:0] mc2_req_data,
  output logic         mc2_req_poison,
  input  logic         mc2_req_refuse,
  input  logic         mc2_rsp_valid,
  output logic         mc2_rsp_ready,
  input  logic [4:0]   mc2_rsp_id,
  input  logic         mc2_rsp_write,
  input  logic [255:0] mc2_rsp_data,
  input  logic         mc2_rsp_poison,

  // Controller 3
  output logic         mc3_clk,
  output logic         mc3_req_valid,
  output logic         mc3_req_write,
  output logic         mc3_req_second,
  output logic [4:0]   mc3_req_id,
  output logic [30:0]  mc3_req_addr,
  output logic [255:0] mc3_req_data,
  output logic         mc3_req_poison,
  input  logic         mc3_req_refuse,
  input  logic         mc3_rsp_valid,
  output logic         mc3_rsp_ready,
  input  logic [4:0]   mc3_rsp_id,
  input  logic         mc3_rsp_write,
  input  logic [255:0] mc3_rsp_data,
  input  logic         mc3_rsp_poison,

  // Controller 4
  output logic         mc4_clk,
  output logic         mc4_req_valid,
  output logic         mc4_req_write,
  output logic         mc4_req_second,
  output logic [4:0]   mc4_req_id,
  output logic [30:0]  mc4_req_addr,
  output logic [255:0] mc4_req_data,
  output logic         mc4_req_poison,
  input  logic         mc4_req_refuse,
  input  logic         mc4_rsp_valid,
  output logic         mc4_rsp_ready,
  input  logic [4:0]   mc4_rsp_id,
  input  logic         mc4_rsp_write,
  input  logic [255:0] mc4_rsp_data,
  input  logic         mc4_rsp_poison,

  // Controller 5
  output logic         mc5_clk,
  output logic         mc5_req_valid,
  output logic         mc5_req_write,
  output logic         mc5_req_second,
  output logic [4:0]   mc5_req_id,
  output logic [30:0]  mc5_req_addr,
  output logic [255:0] mc5_req_data,
  output logic         mc5_req_poison,
  input  logic         mc5_req_refuse,
  input  logic         mc5_rsp_valid,
  output logic         mc5_rsp_ready,
  input  logic [4:0]   mc5_rsp_id,
  input  logic         mc5_rsp_write,
  input  logic [255:0] mc5_rsp_data,
  input  logic         mc5_rsp_poison,

  // Controller 6
  output logic         mc6_clk,
  output logic         mc6_req_valid,
  output logic         mc6_req_write,
  output logic         mc6_req_second,
  output logic [4:0]   mc6_req_id,
  output logic [30:0]  mc6_req_addr,
  output logic [255:0] mc6_req_data,
  output logic         mc6_req_poison,
  input  logic         mc6_req_refuse,
  input  logic         mc6_rsp_valid,
  output logic         mc6_rsp_ready,
  input  logic [4:0]   mc6_rsp_id,
  input  logic         mc6_rsp_write,
  input  logic [255:0] mc6_rsp_data,
  input  logic         mc6_rsp_poison,

  // Controller 7
  output logic         mc7_clk,
  output logic         mc7_req_valid,
  output logic         mc7_req_write,
  output logic         mc7_req_second,
  output logic [4:0]   mc7_req_id,
  output logic [30:0]  mc7_req_addr,
  output logic [255:0] mc7_req_data,
  output logic         mc7_req_poison,
  input  logic         mc7_req_refuse,
  input  logic         mc7_rsp_valid,
  output logic         mc7_rsp_ready,
  input  logic [4:0]   mc7_rsp_id,
  input  logic         mc7_rsp_write,
  input  logic [255:0] mc7_rsp_data,
  input  logic         mc7_rsp_poison
);

  // ------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------

  logic       clk_root;
  logic       clk_mgmt;
  logic       core_release_n;
  logic       rst_core_sync_n;
  logic       rst_rob_sync_n;
  logic       rst_cpl_sync_n;
  logic       rst_err_sync_n;
  logic [7:0] chan_rst_core_n;
  logic [7:0] div_run;
  logic       rst_mgmt_sync_n;

  mrt_clk_rst u_clk_rst (
    .clk_core        (clk_core),
    .clk_scan        (clk_scan),
    .scan_mode       (scan_mode),
    .rst_core_n      (rst_core_n),
    .rst_mgmt_n      (rst_mgmt_n),
    .clk_root        (clk_root),
    .clk_mgmt        (clk_mgmt),
    .mgmt_clk        (mgmt_clk),
    .core_release_n  (core_release_n),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_rob_sync_n  (rst_rob_sync_n),
    .rst_cpl_sync_n  (rst_cpl_sync_n),
    .rst_err_sync_n  (rst_err_sync_n),
    .chan_rst_core_n (chan_rst_core_n),
    .div_run         (div_run),
    .rst_mgmt_sync_n (rst_mgmt_sync_n)
  );

  // ------------------------------------------------------------
  // Partition west ports
  // ------------------------------------------------------------

  // Dispatch fields come from a register set beside each partition, and
  // write data from one bus for each half of the column
  logic [7:0]        dsp_valid;
  logic [7:0]        dsp_cmd;
  logic [7:0][30:0]  dsp_addr;
  logic [7:0][8:0]   dsp_tag;
  logic [7:0][6:0]   dsp_slot;
  logic [7:0]        dsp_credit;
  logic [7:0]        wd_valid;
  logic [1:0][511:0] wd_data;
  logic [1:0]        wd_poison;
  logic [7:0]        wd_credit;
  logic [7:0]        rd_req;
  logic [7:0]        rd_gnt;
  logic [7:0]        rd_valid;
  logic [7:0][255:0] rd_data;
  logic [7:0][6:0]   rd_slot;
  logic [7:0]        rd_poison;
  logic [7:0]        cpl_valid;
  logic [7:0][8:0]   cpl_tag;
  logic [7:0]        cpl_err;
  logic [7:0]        cpl_credit;
  logic [7:0]        err_valid;
  logic [7:0][7:0]   err_code;
  logic [7:0]        err_credit;

  // ------------------------------------------------------------
  // Request path
  // ------------------------------------------------------------

  logic        rob_alloc_valid;
  logic [8:0]  rob_alloc_tag;
  logic [2:0]  rob_alloc_chan;
  logic        rob_alloc_miss;
  logic        rob_alloc_ready;
  logic [6:0]  rob_alloc_slot;
  logic        drs_lookup_valid;
  logic [8:0]  drs_lookup_tag;
  logic [15:0] drs_lookup_host_tag;
  logic        ndr_lookup_valid;
  logic [8:0]  ndr_lookup_tag;
  logic        ndr_lookup_ready;
  logic [15:0] ndr_lookup_host_tag;
  logic        lndr_valid;
  logic [15:0] lndr_tag;
  logic        lndr_ready;
  logic        terr_valid;
  logic [3:0]  terr_code;
  logic [15:0] terr_info;

  mrt_req_path u_req_path (
    .clk                 (clk_root),
    .rst_n               (rst_core_sync_n),
    .core_release_n      (core_release_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .m2s_req_valid       (m2s_req_valid),
    .m2s_req_ready       (m2s_req_ready),
    .m2s_req_opcode      (m2s_req_opcode),
    .m2s_req_addr        (m2s_req_addr),
    .m2s_req_tag         (m2s_req_tag),
    .m2s_req_credit      (m2s_req_credit),
    .m2s_rwd_valid       (m2s_rwd_valid),
    .m2s_rwd_ready       (m2s_rwd_ready),
    .m2s_rwd_opcode      (m2s_rwd_opcode),
    .m2s_rwd_addr        (m2s_rwd_addr),
    .m2s_rwd_tag         (m2s_rwd_tag),
    .m2s_rwd_data        (m2s_rwd_data),
    .m2s_rwd_poison      (m2s_rwd_poison),
    .m2s_rwd_credit      (m2s_rwd_credit),
    .dsp_valid           (dsp_valid),
    .dsp_cmd             (dsp_cmd),
    .dsp_addr            (dsp_addr),
    .dsp_tag             (dsp_tag),
    .dsp_slot            (dsp_slot),
    .dsp_credit          (dsp_credit),
    .wd_valid            (wd_valid),
    .wd_data             (wd_data),
    .wd_poison           (wd_poison),
    .wd_credit           (wd_credit),
    .rob_alloc_valid     (rob_alloc_valid),
    .rob_alloc_tag       (rob_alloc_tag),
    .rob_alloc_chan      (rob_alloc_chan),
    .rob_alloc_miss      (rob_alloc_miss),
    .rob_alloc_ready     (rob_alloc_ready),
    .rob_alloc_slot      (rob_alloc_slot),
    .drs_lookup_valid    (drs_lookup_valid),
    .drs_lookup_tag      (drs_lookup_tag),
    .drs_lookup_host_tag (drs_lookup_host_tag),
    .ndr_lookup_valid    (ndr_lookup_valid),
    .ndr_lookup_tag      (ndr_lookup_tag),
    .ndr_lookup_ready    (ndr_lookup_ready),
    .ndr_lookup_host_tag (ndr_lookup_host_tag),
    .lndr_valid          (lndr_valid),
    .lndr_tag            (lndr_tag),
    .lndr_ready          (lndr_ready),
    .terr_valid          (terr_valid),
    .terr_code           (terr_code),
    .terr_info           (terr_info)
  );

  // ------------------------------------------------------------
  // Read reorder buffer
  // ------------------------------------------------------------

  mrt_rob u_rob (
    .clk                 (clk_root),
    .rst_n               (rst_rob_sync_n),
    .core_release_n      (core_release_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .rob_alloc_valid     (rob_alloc_valid),
    .rob_alloc_tag       (rob_alloc_tag),
    .rob_alloc_chan      (rob_alloc_chan),
    .rob_alloc_miss      (rob_alloc_miss),
    .rob_alloc_ready     (rob_alloc_ready),
    .rob_alloc_slot      (rob_alloc_slot),
    .rd_req              (rd_req),
    .rd_gnt              (rd_gnt),
    .rd_valid            (rd_valid),
    .rd_data             (rd_data),
    .rd_slot             (rd_slot),
    .rd_poison           (rd_poison),
    .drs_lookup_valid    (drs_lookup_valid),
    .drs_lookup_tag      (drs_lookup_tag),
    .drs_lookup_host_tag (drs_lookup_host_tag),
    .s2m_drs_valid       (s2m_drs_valid),
    .s2m_drs_ready       (s2m_drs_ready),
    .s2m_drs_tag         (s2m_drs_tag),
    .s2m_drs_data        (s2m_drs_data),
    .s2m_drs_poison      (s2m_drs_poison)
  );

  // ------------------------------------------------------------
  // Completions
  // ------------------------------------------------------------

  logic        cerr_valid;
  logic [2:0]  cerr_chan;
  logic [15:0] cerr_info;

  mrt_cpl u_cpl (
    .clk                 (clk_root),
    .rst_n               (rst_cpl_sync_n),
    .core_release_n      (core_release_n),
    .scan_mode           (scan_mode),
    .cpl_valid           (cpl_valid),
    .cpl_tag             (cpl_tag),
    .cpl_err             (cpl_err),
    .cpl_credit          (cpl_credit),
    .ndr_lookup_valid    (ndr_lookup_valid),
    .ndr_lookup_tag      (ndr_lookup_tag),
    .ndr_lookup_ready    (ndr_lookup_ready),
    .ndr_lookup_host_tag (ndr_lookup_host_tag),
    .lndr_valid          (lndr_valid),
    .lndr_tag            (lndr_tag),
    .lndr_ready          (lndr_ready),
    .s2m_ndr_valid       (s2m_ndr_valid),
    .s2m_ndr_ready       (s2m_ndr_ready),
    .s2m_ndr_tag         (s2m_ndr_tag),
    .cerr_valid          (cerr_valid),
    .cerr_chan           (cerr_chan),
    .cerr_info           (cerr_info)
  );

  // ------------------------------------------------------------
  // Error records and management port
  // ------------------------------------------------------------

  mrt_err_mgmt u_err_mgmt (
    .clk             (clk_root),
    .rst_n           (rst_err_sync_n),
    .scan_mode       (scan_mode),
    .err_valid       (err_valid),
    .err_code        (err_code),
    .err_credit      (err_credit),
    .terr_valid      (terr_valid),
    .terr_code       (terr_code),
    .terr_info       (terr_info),
    .cerr_valid      (cerr_valid),
    .cerr_chan       (cerr_chan),
    .cerr_info       (cerr_info),
    .clk_mgmt        (clk_mgmt),
    .rst_mgmt_sync_n (rst_mgmt_sync_n),
    .mgmt_err_valid  (mgmt_err_valid),
    .mgmt_err_ready  (mgmt_err_ready),
    .mgmt_err_data   (mgmt_err_data)
  );

  // ------------------------------------------------------------
  // Channel partitions, channel 0 at the south
  // ------------------------------------------------------------

  mrt_chan u_chan_0 (
    .clk_core        (clk_root),
    .div_run         (div_run[0]),
    .rst_core_sync_n (chan_rst_core_n[0]),
    .rst_ch_n        (rst_ch_n[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .dsp_valid       (dsp_valid[0]),
    .dsp_cmd         (dsp_cmd[0]),
    .dsp_addr        (dsp_addr[0]),
    .dsp_tag         (dsp_tag[0]),
    .dsp_slot        (dsp_slot[0]),
    .dsp_credit      (dsp_credit[0]),
    .wd_valid        (wd_valid[0]),
    .wd_data         (wd_data[0]),
    .wd_poison       (wd_poison[0]),
    .wd_credit       (wd_credit[0]),
    .rd_req          (rd_req[0]),
    .rd_gnt          (rd_gnt[0]),
    .rd_valid        (rd_valid[0]),
    .rd_data         (rd_data[0]),
    .rd_slot         (rd_slot[0]),
    .rd_poison       (rd_poison[0]),
    .cpl_valid       (cpl_valid[0]),
    .cpl_tag         (cpl_tag[0]),
    .cpl_err         (cpl_err[0]),
    .cpl_credit      (cpl_credit[0]),
    .err_valid       (err_valid[0]),
    .err_code        (err_code[0]),
    .err_credit      (err_credit[0]),
    .mc_clk          (mc0_clk),
    .mc_req_valid    (mc0_req_valid),
    .mc_req_write    (mc0_req_write),
    .mc_req_second   (mc0_req_second),
    .mc_req_id       (mc0_req_id),
    .mc_req_addr     (mc0_req_addr),
    .mc_req_data     (mc0_req_data),
    .mc_req_poison   (mc0_req_poison),
    .mc_req_refuse   (mc0_req_refuse),
    .mc_rsp_valid    (mc0_rsp_valid),
    .mc_rsp_ready    (mc0_rsp_ready),
    .mc_rsp_id       (mc0_rsp_id),
    .mc_rsp_write    (mc0_rsp_write),
    .mc_rsp_data     (mc0_rsp_data),
    .mc_rsp_poison   (mc0_rsp_poison)
  );

  mrt_chan u_chan_1 (
    .clk_core        (clk_root),
    .div_run         (div_run[1]),
    .rst_core_sync_n (chan_rst_core_n[1]),
    .rst_ch_n        (rst_ch_n[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .dsp_valid       (dsp_valid[1]),
    .dsp_cmd         (dsp_cmd[1]),
    .dsp_addr        (dsp_addr[1]),
    .dsp_tag         (dsp_tag[1]),
    .dsp_slot        (dsp_slot[1]),
    .dsp_credit      (dsp_credit[1]),
    .wd_valid        (wd_valid[1]),
    .wd_data         (wd_data[0]),
    .wd_poison       (wd_poison[0]),
    .wd_credit       (wd_credit[1]),
    .rd_req          (rd_req[1]),
    .rd_gnt          (rd_gnt[1]),
    .rd_valid        (rd_valid[1]),
    .rd_data         (rd_data[1]),
    .rd_slot         (rd_slot[1]),
    .rd_poison       (rd_poison[1]),
    .cpl_valid       (cpl_valid[1]),
    .cpl_tag         (cpl_tag[1]),
    .cpl_err         (cpl_err[1]),
    .cpl_credit      (cpl_credit[1]),
    .err_valid       (err_valid[1]),
    .err_code        (err_code[1]),
    .err_credit      (err_credit[1]),
    .mc_clk          (mc1_clk),
    .mc_req_valid    (mc1_req_valid),
    .mc_req_write    (mc1_req_write),
    .mc_req_second   (mc1_req_second),
    .mc_req_id       (mc1_req_id),
    .mc_req_addr     (mc1_req_addr),
    .mc_req_data     (mc1_req_data),
    .mc_req_poison   (mc1_req_poison),
    .mc_req_refuse   (mc1_req_refuse),
    .mc_rsp_valid    (mc1_rsp_valid),
    .mc_rsp_ready    (mc1_rsp_ready),
    .mc_rsp_id       (mc1_rsp_id),
    .mc_rsp_write    (mc1_rsp_write),
    .mc_rsp_data     (mc1_rsp_data),
    .mc_rsp_poison   (mc1_rsp_poison)
  );

  mrt_chan u_chan_2 (
    .clk_core        (clk_root),
    .div_run         (div_run[2]),
    .rst_core_sync_n (chan_rst_core_n[2]),
    .rst_ch_n        (rst_ch_n[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .dsp_valid       (dsp_valid[2]),
    .dsp_cmd         (dsp_cmd[2]),
    .dsp_addr        (dsp_addr[2]),
    .dsp_tag         (dsp_tag[2]),
    .dsp_slot        (dsp_slot[2]),
    .dsp_credit      (dsp_credit[2]),
    .wd_valid        (wd_valid[2]),
    .wd_data         (wd_data[0]),
    .wd_poison       (wd_poison[0]),
    .wd_credit       (wd_credit[2]),
    .rd_req          (rd_req[2]),
    .rd_gnt          (rd_gnt[2]),
    .rd_valid        (rd_valid[2]),
    .rd_data         (rd_data[2]),
    .rd_slot         (rd_slot[2]),
    .rd_poison       (rd_poison[2]),
    .cpl_valid       (cpl_valid[2]),
    .cpl_tag         (cpl_tag[2]),
    .cpl_err         (cpl_err[2]),
    .cpl_credit      (cpl_credit[2]),
    .err_valid       (err_valid[2]),
    .err_code        (err_code[2]),
    .err_credit      (err_credit[2]),
    .mc_clk          (mc2_clk),
    .mc_req_valid    (mc2_req_valid),
    .mc_req_write    (mc2_req_write),
    .mc_req_second   (mc2_req_second),
    .mc_req_id       (mc2_req_id),
    .mc_req_addr     (mc2_req_addr),
    .mc_req_data     (mc2_req_data),
    .mc_req_poison   (mc2_req_poison),
    .mc_req_refuse   (mc2_req_refuse),
    .mc_rsp_valid    (mc2_rsp_valid),
    .mc_rsp_ready    (mc2_rsp_ready),
    .mc_rsp_id       (mc2_rsp_id),
    .mc_rsp_write    (mc2_rsp_write),
    .mc_rsp_data     (mc2_rsp_data),
    .mc_rsp_poison   (mc2_rsp_poison)
  );

  mrt_chan u_chan_3 (
    .clk_core        (clk_root),
    .div_run         (div_run[3]),
    .rst_core_sync_n (chan_rst_core_n[3]),
    .rst_ch_n        (rst_ch_n[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .dsp_valid       (dsp_valid[3]),
    .dsp_cmd         (dsp_cmd[3]),
    .dsp_addr        (dsp_addr[3]),
    .dsp_tag         (dsp_tag[3]),
    .dsp_slot        (dsp_slot[3]),
    .dsp_credit      (dsp_credit[3]),
    .wd_valid        (wd_valid[3]),
    .wd_data         (wd_data[0]),
    .wd_poison       (wd_poison[0]),
    .wd_credit       (wd_credit[3]),
    .rd_req          (rd_req[3]),
    .rd_gnt          (rd_gnt[3]),
    .rd_valid        (rd_valid[3]),
    .rd_data         (rd_data[3]),
    .rd_slot         (rd_slot[3]),
    .rd_poison       (rd_poison[3]),
    .cpl_valid       (cpl_valid[3]),
    .cpl_tag         (cpl_tag[3]),
    .cpl_err         (cpl_err[3]),
    .cpl_credit      (cpl_credit[3]),
    .err_valid       (err_valid[3]),
    .err_code        (err_code[3]),
    .err_credit      (err_credit[3]),
    .mc_clk          (mc3_clk),
    .mc_req_valid    (mc3_req_valid),
    .mc_req_write    (mc3_req_write),
    .mc_req_second   (mc3_req_second),
    .mc_req_id       (mc3_req_id),
    .mc_req_addr     (mc3_req_addr),
    .mc_req_data     (mc3_req_data),
    .mc_req_poison   (mc3_req_poison),
    .mc_req_refuse   (mc3_req_refuse),
    .mc_rsp_valid    (mc3_rsp_valid),
    .mc_rsp_ready    (mc3_rsp_ready),
    .mc_rsp_id       (mc3_rsp_id),
    .mc_rsp_write    (mc3_rsp_write),
    .mc_rsp_data     (mc3_rsp_data),
    .mc_rsp_poison   (mc3_rsp_poison)
  );

  mrt_chan u_chan_4 (
    .clk_core        (clk_root),
    .div_run         (div_run[4]),
    .rst_core_sync_n (chan_rst_core_n[4]),
    .rst_ch_n        (rst_ch_n[4]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .dsp_valid       (dsp_valid[4]),
    .dsp_cmd         (dsp_cmd[4]),
    .dsp_addr        (dsp_addr[4]),
    .dsp_tag         (dsp_tag[4]),
    .dsp_slot        (dsp_slot[4]),
    .dsp_credit      (dsp_credit[4]),
    .wd_valid        (wd_valid[4]),
    .wd_data         (wd_data[1]),
    .wd_poison       (wd_poison[1]),
    .wd_credit       (wd_credit[4]),
    .rd_req          (rd_req[4]),
    .rd_gnt          (rd_gnt[4]),
    .rd_valid        (rd_valid[4]),
    .rd_data         (rd_data[4]),
    .rd_slot         (rd_slot[4]),
    .rd_poison       (rd_poison[4]),
    .cpl_valid       (cpl_valid[4]),
    .cpl_tag         (cpl_tag[4]),
    .cpl_err         (cpl_err[4]),
    .cpl_credit      (cpl_credit[4]),
    .err_valid       (err_valid[4]),
    .err_code        (err_code[4]),
    .err_credit      (err_credit[4]),
    .mc_clk          (mc4_clk),
    .mc_req_valid    (mc4_req_valid),
    .mc_req_write    (mc4_req_write),
    .mc_req_second   (mc4_req_second),
    .mc_req_id       (mc4_req_id),
    .mc_req_addr     (mc4_req_addr),
    .mc_req_data     (mc4_req_data),
    .mc_req_poison   (mc4_req_poison),
    .mc_req_refuse   (mc4_req_refuse),
    .mc_rsp_valid    (mc4_rsp_valid),
    .mc_rsp_ready    (mc4_rsp_ready),
    .mc_rsp_id       (mc4_rsp_id),
    .mc_rsp_write    (mc4_rsp_write),
    .mc_rsp_data     (mc4_rsp_data),
    .mc_rsp_poison   (mc4_rsp_poison)
  );

  mrt_chan u_chan_5 (
    .clk_core        (clk_root),
    .div_run         (div_run[5]),
    .rst_core_sync_n (chan_rst_core_n[5]),
    .rst_ch_n        (rst_ch_n[5]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10]),
    .dsp_valid       (dsp_valid[5]),
    .dsp_cmd         (dsp_cmd[5]),
    .dsp_addr        (dsp_addr[5]),
    .dsp_tag         (dsp_tag[5]),
    .dsp_slot        (dsp_slot[5]),
    .dsp_credit      (dsp_credit[5]),
    .wd_valid        (wd_valid[5]),
    .wd_data         (wd_data[1]),
    .wd_poison       (wd_poison[1]),
    .wd_credit       (wd_credit[5]),
    .rd_req          (rd_req[5]),
    .rd_gnt          (rd_gnt[5]),
    .rd_valid        (rd_valid[5]),
    .rd_data         (rd_data[5]),
    .rd_slot         (rd_slot[5]),
    .rd_poison       (rd_poison[5]),
    .cpl_valid       (cpl_valid[5]),
    .cpl_tag         (cpl_tag[5]),
    .cpl_err         (cpl_err[5]),
    .cpl_credit      (cpl_credit[5]),
    .err_valid       (err_valid[5]),
    .err_code        (err_code[5]),
    .err_credit      (err_credit[5]),
    .mc_clk          (mc5_clk),
    .mc_req_valid    (mc5_req_valid),
    .mc_req_write    (mc5_req_write),
    .mc_req_second   (mc5_req_second),
    .mc_req_id       (mc5_req_id),
    .mc_req_addr     (mc5_req_addr),
    .mc_req_data     (mc5_req_data),
    .mc_req_poison   (mc5_req_poison),
    .mc_req_refuse   (mc5_req_refuse),
    .mc_rsp_valid    (mc5_rsp_valid),
    .mc_rsp_ready    (mc5_rsp_ready),
    .mc_rsp_id       (mc5_rsp_id),
    .mc_rsp_write    (mc5_rsp_write),
    .mc_rsp_data     (mc5_rsp_data),
    .mc_rsp_poison   (mc5_rsp_poison)
  );

  mrt_chan u_chan_6 (
    .clk_core        (clk_root),
    .div_run         (div_run[6]),
    .rst_core_sync_n (chan_rst_core_n[6]),
    .rst_ch_n        (rst_ch_n[6]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12]),
    .dsp_valid       (dsp_valid[6]),
    .dsp_cmd         (dsp_cmd[6]),
    .dsp_addr        (dsp_addr[6]),
    .dsp_tag         (dsp_tag[6]),
    .dsp_slot        (dsp_slot[6]),
    .dsp_credit      (dsp_credit[6]),
    .wd_valid        (wd_valid[6]),
    .wd_data         (wd_data[1]),
    .wd_poison       (wd_poison[1]),
    .wd_credit       (wd_credit[6]),
    .rd_req          (rd_req[6]),
    .rd_gnt          (rd_gnt[6]),
    .rd_valid        (rd_valid[6]),
    .rd_data         (rd_data[6]),
    .rd_slot         (rd_slot[6]),
    .rd_poison       (rd_poison[6]),
    .cpl_valid       (cpl_valid[6]),
    .cpl_tag         (cpl_tag[6]),
    .cpl_err         (cpl_err[6]),
    .cpl_credit      (cpl_credit[6]),
    .err_valid       (err_valid[6]),
    .err_code        (err_code[6]),
    .err_credit      (err_credit[6]),
    .mc_clk          (mc6_clk),
    .mc_req_valid    (mc6_req_valid),
    .mc_req_write    (mc6_req_write),
    .mc_req_second   (mc6_req_second),
    .mc_req_id       (mc6_req_id),
    .mc_req_addr     (mc6_req_addr),
    .mc_req_data     (mc6_req_data),
    .mc_req_poison   (mc6_req_poison),
    .mc_req_refuse   (mc6_req_refuse),
    .mc_rsp_valid    (mc6_rsp_valid),
    .mc_rsp_ready    (mc6_rsp_ready),
    .mc_rsp_id       (mc6_rsp_id),
    .mc_rsp_write    (mc6_rsp_write),
    .mc_rsp_data     (mc6_rsp_data),
    .mc_rsp_poison   (mc6_rsp_poison)
  );

  mrt_chan u_chan_7 (
    .clk_core        (clk_root),
    .div_run         (div_run[7]),
    .rst_core_sync_n (chan_rst_core_n[7]),
    .rst_ch_n        (rst_ch_n[7]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14]),
    .dsp_valid       (dsp_valid[7]),
    .dsp_cmd         (dsp_cmd[7]),
    .dsp_addr        (dsp_addr[7]),
    .dsp_tag         (dsp_tag[7]),
    .dsp_slot        (dsp_slot[7]),
    .dsp_credit      (dsp_credit[7]),
    .wd_valid        (wd_valid[7]),
    .wd_data         (wd_data[1]),
    .wd_poison       (wd_poison[1]),
    .wd_credit       (wd_credit[7]),
    .rd_req          (rd_req[7]),
    .rd_gnt          (rd_gnt[7]),
    .rd_valid        (rd_valid[7]),
    .rd_data         (rd_data[7]),
    .rd_slot         (rd_slot[7]),
    .rd_poison       (rd_poison[7]),
    .cpl_valid       (cpl_valid[7]),
    .cpl_tag         (cpl_tag[7]),
    .cpl_err         (cpl_err[7]),
    .cpl_credit      (cpl_credit[7]),
    .err_valid       (err_valid[7]),
    .err_code        (err_code[7]),
    .err_credit      (err_credit[7]),
    .mc_clk          (mc7_clk),
    .mc_req_valid    (mc7_req_valid),
    .mc_req_write    (mc7_req_write),
    .mc_req_second   (mc7_req_second),
    .mc_req_id       (mc7_req_id),
    .mc_req_addr     (mc7_req_addr),
    .mc_req_data     (mc7_req_data),
    .mc_req_poison   (mc7_req_poison),
    .mc_req_refuse   (mc7_req_refuse),
    .mc_rsp_valid    (mc7_rsp_valid),
    .mc_rsp_ready    (mc7_rsp_ready),
    .mc_rsp_id       (mc7_rsp_id),
    .mc_rsp_write    (mc7_rsp_write),
    .mc_rsp_data     (mc7_rsp_data),
    .mc_rsp_poison   (mc7_rsp_poison)
  );

endmodule
