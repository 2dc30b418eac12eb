// ==============================================================
// xstate_tb.sv  four-state reset and clock phase check
// ==============================================================

module xstate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // ==============================================================
  // Settings
  // ==============================================================

  // Times in ns, counts in clk_core cycles unless named otherwise
  localparam real CORE_HALF     = 0.5;
  localparam real SCAN_HALF     = 5.0;
  localparam real CORE_SAMPLE   = 0.25;
  localparam real SCAN_SAMPLE   = 2.5;
  localparam int  RESET_CYCLES  = 32;
  localparam int  STOP_CYCLES   = 8;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  START_LIMIT   = 8;
  localparam int  IDLE_CYCLES   = 40;
  localparam int  REFUSE_CYCLES = 24;
  localparam int  RUN_CYCLES    = 200;
  localparam int  SHIFT_CYCLES  = 64;
  localparam int  CAPTURE_EVERY = 16;
  localparam real TIME_LIMIT    = 20000.0;

  // ==============================================================
  // Design ports
  // ==============================================================

  // Clocks, resets and test
  logic                clk_core;
  logic                clk_scan;
  logic                rst_core_n;
  logic                rst_mgmt_n;
  logic [7:0]          rst_ch_n;
  logic                scan_en;
  logic                scan_mode;
  logic [15:0]         scan_in;
  wire  [15:0]         scan_out;

  // M2S Req and RwD
  logic                m2s_req_valid;
  wire                 m2s_req_ready;
  logic [2:0]          m2s_req_opcode;
  logic [45:0]         m2s_req_addr;
  logic [15:0]         m2s_req_tag;
  wire                 m2s_req_credit;
  logic                m2s_rwd_valid;
  wire                 m2s_rwd_ready;
  logic [1:0]          m2s_rwd_opcode;
  logic [45:0]         m2s_rwd_addr;
  logic [15:0]         m2s_rwd_tag;
  logic [511:0]        m2s_rwd_data;
  logic                m2s_rwd_poison;
  wire                 m2s_rwd_credit;

  // S2M NDR and DRS
  wire                 s2m_ndr_valid;
  logic                s2m_ndr_ready;
  wire  [15:0]         s2m_ndr_tag;
  wire                 s2m_drs_valid;
  logic                s2m_drs_ready;
  wire  [15:0]         s2m_drs_tag;
  wire  [511:0]        s2m_drs_data;
  wire                 s2m_drs_poison;

  // Management
  wire                 mgmt_clk;
  wire                 mgmt_err_valid;
  logic                mgmt_err_ready;
  wire  [31:0]         mgmt_err_data;

  // Controller ports, index N for mcN_
  wire  [7:0]          mc_clk;
  wire  [7:0]          mc_req_valid;
  wire  [7:0]          mc_req_write;
  wire  [7:0]          mc_req_second;
  wire  [7:0][4:0]     mc_req_id;
  wire  [7:0][30:0]    mc_req_addr;
  wire  [7:0][255:0]   mc_req_data;
  wire  [7:0]          mc_req_poison;
  logic [7:0]          mc_req_refuse;
  logic [7:0]          mc_rsp_valid;
  wire  [7:0]          mc_rsp_ready;
  logic [7:0][4:0]     mc_rsp_id;
  logic [7:0]          mc_rsp_write;
  logic [7:0][255:0]   mc_rsp_data;
  logic [7:0]          mc_rsp_poison;

  // ==============================================================
  // Design under test
  // ==============================================================

  mrt_top u_dut (
    .clk_core           (clk_core),
    .clk_scan           (clk_scan),
    .rst_core_n         (rst_core_n),
    .rst_mgmt_n         (rst_mgmt_n),
    .rst_ch_n           (rst_ch_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .m2s_req_valid      (m2s_req_valid),
    .m2s_req_ready      (m2s_req_ready),
    .m2s_req_opcode     (m2s_req_opcode),
    .m2s_req_addr       (m2s_req_addr),
    .m2s_req_tag        (m2s_req_tag),
    .m2s_req_credit     (m2s_req_credit),
    .m2s_rwd_valid      (m2s_rwd_valid),
    .m2s_rwd_ready      (m2s_rwd_ready),
    .m2s_rwd_opcode     (m2s_rwd_opcode),
    .m2s_rwd_addr       (m2s_rwd_addr),
    .m2s_rwd_tag        (m2s_rwd_tag),
    .m2s_rwd_data       (m2s_rwd_data),
    .m2s_rwd_poison     (m2s_rwd_poison),
    .m2s_rwd_credit     (m2s_rwd_credit),
    .s2m_ndr_valid      (s2m_ndr_valid),
    .s2m_ndr_ready      (s2m_ndr_ready),
    .s2m_ndr_tag        (s2m_ndr_tag),
    .s2m_drs_valid      (s2m_drs_valid),
    .s2m_drs_ready      (s2m_drs_ready),
    .s2m_drs_tag        (s2m_drs_tag),
    .s2m_drs_data       (s2m_drs_data),
    .s2m_drs_poison     (s2m_drs_poison),
    .mgmt_clk           (mgmt_clk),
    .mgmt_err_valid     (mgmt_err_valid),
    .mgmt_err_ready     (mgmt_err_ready),
    .mgmt_err_data      (mgmt_err_data),

    .mc0_clk            (mc_clk[0]),
    .mc0_req_valid      (mc_req_valid[0]),
    .mc0_req_write      (mc_req_write[0]),
    .mc0_req_second     (mc_req_second[0]),
    .mc0_req_id         (mc_req_id[0]),
    .mc0_req_addr       (mc_req_addr[0]),
    .mc0_req_data       (mc_req_data[0]),
    .mc0_req_poison     (mc_req_poison[0]),
    .mc0_req_refuse     (mc_req_refuse[0]),
    .mc0_rsp_valid      (mc_rsp_valid[0]),
    .mc0_rsp_ready      (mc_rsp_ready[0]),
    .mc0_rsp_id         (mc_rsp_id[0]),
    .mc0_rsp_write      (mc_rsp_write[0]),
    .mc0_rsp_data       (mc_rsp_data[0]),
    .mc0_rsp_poison     (mc_rsp_poison[0]),

    .mc1_clk            (mc_clk[1]),
    .mc1_req_valid      (mc_req_valid[1]),
    .mc1_req_write      (mc_req_write[1]),
    .mc1_req_second     (mc_req_second[1]),
    .mc1_req_id         (mc_req_id[1]),
    .mc1_req_addr       (mc_req_addr[1]),
    .mc1_req_data       (mc_req_data[1]),
    .mc1_req_poison     (mc_req_poison[1]),
    .mc1_req_refuse     (mc_req_refuse[1]),
    .mc1_rsp_valid      (mc_rsp_valid[1]),
    .mc1_rsp_ready      (mc_rsp_ready[1]),
    .mc1_rsp_id         (mc_rsp_id[1]),
    .mc1_rsp_write      (mc_rsp_write[1]),
    .mc1_rsp_data       (mc_rsp_data[1]),
    .mc1_rsp_poison     (mc_rsp_poison[1]),

    .mc2_clk            (mc_clk[2]),
    .mc2_req_valid      (mc_req_valid[2]),
    .mc2_req_write      (mc_req_write[2]),
    .mc2_req_second     (mc_req_second[2]),
    .mc2_req_id         (mc_req_id[2]),
    .mc2_req_addr       (mc_req_addr[2]),
    .mc2_req_data       (mc_req_data[2]),
    .mc2_req_poison     (mc_req_poison[2]),
    .mc2_req_refuse     (mc_req_refuse[2]),
    .mc2_rsp_valid      (mc_rsp_valid[2]),
    .mc2_rsp_ready      (mc_rsp_ready[2]),
    .mc2_rsp_id         (mc_rsp_id[2]),
    .mc2_rsp_write      (mc_rsp_write[2]),
    .mc2_rsp_data       (mc_rsp_data[2]),
    .mc2_rsp_poison     (mc_rsp_poison[2]),

    .mc3_clk            (mc_clk[3]),
    .mc3_req_valid      (mc_req_valid[3]),
    .mc3_req_write      (mc_req_write[3]),
    .mc3_req_second     (mc_req_second[3]),
    .mc3_req_id         (mc_req_id[3]),
    .mc3_req_addr       (mc_req_addr[3]),
    .mc3_req_data       (mc_req_data[3]),
    .mc3_req_poison     (mc_req_poison[3]),
    .mc3_req_refuse     (mc_req_refuse[3]),
    .mc3_rsp_valid      (mc_rsp_valid[3]),
    .mc3_rsp_ready      (mc_rsp_ready[3]),
    .mc3_rsp_id         (mc_rsp_id[3]),
    .mc3_rsp_write      (mc_rsp_write[3]),
    .mc3_rsp_data       (mc_rsp_data[3]),
    .mc3_rsp_poison     (mc_rsp_poison[3]),

    .mc4_clk            (mc_clk[4]),
    .mc4_req_valid      (mc_req_valid[4]),
    .mc4_req_write      (mc_req_write[4]),
    .mc4_req_second     (mc_req_second[4]),
    .mc4_req_id         (mc_req_id[4]),
    .mc4_req_addr       (mc_req_addr[4]),
    .mc4_req_data       (mc_req_data[4]),
    .mc4_req_poison     (mc_req_poison[4]),
    .mc4_req_refuse     (mc_req_refuse[4]),
    .mc4_rsp_valid      (mc_rsp_valid[4]),
    .mc4_rsp_ready      (mc_rsp_ready[4]),
    .mc4_rsp_id         (mc_rsp_id[4]),
    .mc4_rsp_write      (mc_rsp_write[4]),
    .mc4_rsp_data       (mc_rsp_data[4]),
    .mc4_rsp_poison     (mc_rsp_poison[4]),

    .mc5_clk            (mc_clk[5]),
    .mc5_req_valid      (mc_req_valid[5]),
    .mc5_req_write      (mc_req_write[5]),
    .mc5_req_second     (mc_req_second[5]),
    .mc5_req_id         (mc_req_id[5]),
    .mc5_req_addr       (mc_req_addr[5]),
    .mc5_req_data       (mc_req_data[5]),
    .mc5_req_poison     (mc_req_poison[5]),
    .mc5_req_refuse     (mc_req_refuse[5]),
    .mc5_rsp_valid      (mc_rsp_valid[5]),
    .mc5_rsp_ready      (mc_rsp_ready[5]),
    .mc5_rsp_id         (mc_rsp_id[5]),
    .mc5_rsp_write      (mc_rsp_write[5]),
    .mc5_rsp_data       (mc_rsp_data[5]),
    .mc5_rsp_poison     (mc_rsp_poison[5]),

    .mc6_clk            (mc_clk[6]),
    .mc6_req_valid      (mc_req_valid[6]),
    .mc6_req_write      (mc_req_write[6]),
    .mc6_req_second     (mc_req_second[6]),
    .mc6_req_id         (mc_req_id[6]),
    .mc6_req_addr       (mc_req_addr[6]),
    .mc6_req_data       (mc_req_data[6]),
    .mc6_req_poison     (mc_req_poison[6]),
    .mc6_req_refuse     (mc_req_refuse[6]),
    .mc6_rsp_valid      (mc_rsp_valid[6]),
    .mc6_rsp_ready      (mc_rsp_ready[6]),
    .mc6_rsp_id         (mc_rsp_id[6]),
    .mc6_rsp_write      (mc_rsp_write[6]),
    .mc6_rsp_data       (mc_rsp_data[6]),
    .mc6_rsp_poison     (mc_rsp_poison[6]),

    .mc7_clk            (mc_clk[7]),
    .mc7_req_valid      (mc_req_valid[7]),
    .mc7_req_write      (mc_req_write[7]),
    .mc7_req_second     (mc_req_second[7]),
    .mc7_req_id         (mc_req_id[7]),
    .mc7_req_addr       (mc_req_addr[7]),
    .mc7_req_data       (mc_req_data[7]),
    .mc7_req_poison     (mc_req_poison[7]),
    .mc7_req_refuse     (mc_req_refuse[7]),
    .mc7_rsp_valid      (mc_rsp_valid[7]),
    .mc7_rsp_ready      (mc_rsp_ready[7]),
    .mc7_rsp_id         (mc_rsp_id[7]),
    .mc7_rsp_write      (mc_rsp_write[7]),
    .mc7_rsp_data       (mc_rsp_data[7]),
    .mc7_rsp_poison     (mc_rsp_poison[7])
  );

  // ==============================================================
  // Check state
  // ==============================================================

  bit         core_clock_on;
  bit         scan_clock_on;
  string      stage;
  int         reset_cycle;
  int         run_cycle;
  int         scan_cycle;
  int         mc_first_rise;
  int         mgmt_first_rise;
  logic [7:0] mc_at_rise;
  logic       mgmt_at_rise;
  int         failures;
  int         samples;
  int         failed_samples[string];
  bit         data_unknown_idle[string];
  bit         control_unknown_reset[string];
  bit         note_only;

  // ==============================================================
  // Clocks
  // ==============================================================

  // Each clock is held low while it is switched off, as the chip's
  // clock and test controllers do around shift.
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_HALF);
      clk_core = core_clock_on ? ~clk_core : 1'b0;
    end
  end

  initial begin
    clk_scan = 1'b0;
    forever begin
      #(SCAN_HALF);
      clk_scan = scan_clock_on ? ~clk_scan : 1'b0;
    end
  end

  // ==============================================================
  // Reporting
  // ==============================================================

  function automatic string location();
    if (stage == "shift")
      return $sformatf("shift, scan cycle %0d", scan_cycle);
    if (run_cycle < 0)
      return $sformatf("%s, core cycle %0d of reset", stage, reset_cycle);
    return $sformatf("%s, core cycle %0d after release", stage, run_cycle);
  endfunction

  // The first failure of each signal and rule is printed, later ones are counted
  function automatic void fail(string signal, string rule, string seen);
    string key;

    key = {stage, ": ", signal, " ", rule};
    failures++;
    if (failed_samples.exists(key)) begin
      failed_samples[key]++;
    end else begin
      failed_samples[key] = 1;
      $display("XSTATE ERROR %s %s, seen %s (%s, %0.2f ns)",
               signal, rule, seen, location(), $realtime);
    end
  endfunction

  function automatic void expect_known(string signal, logic [511:0] value);
    if (!$isunknown(value))
      return;
    if (note_only)
      control_unknown_reset[signal] = 1'b1;
    else
      fail(signal, "is unknown", $sformatf("%b", value[0]));
  endfunction

  function automatic void expect_bit(string signal, logic value, logic expected, string rule);
    if (value !== expected)
      fail(signal, rule, $sformatf("%b", value));
  endfunction

  // ==============================================================
  // Checks
  // ==============================================================

  // Control outputs, every valid, ready, credit and forwarded clock
  function automatic void check_controls_known();
    expect_known("m2s_req_ready", m2s_req_ready);
    expect_known("m2s_req_credit", m2s_req_credit);
    expect_known("m2s_rwd_ready", m2s_rwd_ready);
    expect_known("m2s_rwd_credit", m2s_rwd_credit);
    expect_known("s2m_ndr_valid", s2m_ndr_valid);
    expect_known("s2m_drs_valid", s2m_drs_valid);
    expect_known("mgmt_clk", mgmt_clk);
    expect_known("mgmt_err_valid", mgmt_err_valid);
    for (int n = 0; n < 8; n++) begin
      expect_known($sformatf("mc%0d_clk", n), mc_clk[n]);
      expect_known($sformatf("mc%0d_req_valid", n), mc_req_valid[n]);
      expect_known($sformatf("mc%0d_req_write", n), mc_req_write[n]);
      expect_known($sformatf("mc%0d_req_second", n), mc_req_second[n]);
      expect_known($sformatf("mc%0d_rsp_ready", n), mc_rsp_ready[n]);
    end
  endfunction

  // Data outputs must be known while their valid is 1. Those unknown while
  // their valid is 0 are only noted.
  function automatic void check_data(string signal, logic valid, logic [511:0] data);
    if (valid === 1'b1 && $isunknown(data))
      fail(signal, "is unknown while its valid is 1", "x");
    else if (valid === 1'b0 && $isunknown(data))
      data_unknown_idle[signal] = 1'b1;
  endfunction

  function automatic void check_data_known();
    check_data("s2m_ndr_tag", s2m_ndr_valid, s2m_ndr_tag);
    check_data("s2m_drs_tag", s2m_drs_valid, s2m_drs_tag);
    check_data("s2m_drs_data", s2m_drs_valid, s2m_drs_data);
    check_data("s2m_drs_poison", s2m_drs_valid, s2m_drs_poison);
    check_data("mgmt_err_data", mgmt_err_valid, mgmt_err_data);
    for (int n = 0; n < 8; n++) begin
      check_data($sformatf("mc%0d_req_id", n), mc_req_valid[n], mc_req_id[n]);
      check_data($sformatf("mc%0d_req_addr", n), mc_req_valid[n], mc_req_addr[n]);
      check_data($sformatf("mc%0d_req_data", n), mc_req_valid[n], mc_req_data[n]);
      check_data($sformatf("mc%0d_req_poison", n), mc_req_valid[n], mc_req_poison[n]);
    end
  endfunction

  // With every input idle and every domain out of reset
  function automatic void check_idle();
    string rule;

    rule = "differs from its idle value";
    expect_bit("m2s_req_ready", m2s_req_ready, 1'b1, rule);
    expect_bit("m2s_rwd_ready", m2s_rwd_ready, 1'b1, rule);
    expect_bit("m2s_req_credit", m2s_req_credit, 1'b0, rule);
    expect_bit("m2s_rwd_credit", m2s_rwd_credit, 1'b0, rule);
    expect_bit("s2m_ndr_valid", s2m_ndr_valid, 1'b0, rule);
    expect_bit("s2m_drs_valid", s2m_drs_valid, 1'b0, rule);
    expect_bit("mgmt_err_valid", mgmt_err_valid, 1'b0, rule);
    for (int n = 0; n < 8; n++) begin
      expect_bit($sformatf("mc%0d_req_valid", n), mc_req_valid[n], 1'b0, rule);
      expect_bit($sformatf("mc%0d_rsp_ready", n), mc_rsp_ready[n], 1'b1, rule);
    end
  endfunction

  // Divided clocks stop low while rst_core_n is asserted
  function automatic void check_stopped();
    string rule;

    rule = "is not held low in reset";
    expect_bit("mgmt_clk", mgmt_clk, 1'b0, rule);
    for (int n = 0; n < 8; n++)
      expect_bit($sformatf("mc%0d_clk", n), mc_clk[n], 1'b0, rule);
  endfunction

  // All eight mcN_clk rise on one clk_core edge and then toggle on every
  // rising clk_core edge, and mgmt_clk runs at a quarter of clk_core.
  function automatic void check_phase(bit rising);
    logic expected;
    logic mgmt_expected;

    if (rising) begin
      if (mc_first_rise < 0) begin
        if ($isunknown(mc_clk)) begin
          fail("mcN_clk", "is unknown before the first rise", $sformatf("mc7..mc0 %b", mc_clk));
        end else if (mc_clk != 8'h00) begin
          mc_first_rise = run_cycle;
          if (mc_clk == 8'hff)
            $display("XSTATE NOTE %s: all eight mcN_clk rise on core edge %0d after release",
                     stage, run_cycle);
          else
            $display("XSTATE NOTE %s: first mcN_clk rise on core edge %0d after release, mc7..mc0 %b",
                     stage, run_cycle, mc_clk);
        end else if (run_cycle > START_LIMIT) begin
          fail("mcN_clk", "not started", $sformatf("mc7..mc0 %b", mc_clk));
        end
      end

      if (mc_first_rise >= 0) begin
        expected = ((run_cycle - mc_first_rise) % 2) == 0;
        for (int n = 0; n < 8; n++)
          if (mc_clk[n] !== expected)
            fail($sformatf("mc%0d_clk", n), "out of phase with the first mcN_clk rise",
                 $sformatf("%b, expected %b, mc7..mc0 %b", mc_clk[n], expected, mc_clk));
      end

      if (mgmt_first_rise < 0) begin
        if (mgmt_clk === 1'b1)
          mgmt_first_rise = run_cycle;
        else if (mgmt_clk !== 1'b0)
          fail("mgmt_clk", "is unknown before it starts", $sformatf("%b", mgmt_clk));
        else if (run_cycle > START_LIMIT)
          fail("mgmt_clk", "not started", "0");
      end else begin
        mgmt_expected = ((run_cycle - mgmt_first_rise) % 4) < 2;
        if (mgmt_clk !== mgmt_expected)
          fail("mgmt_clk", "not divided by 4", $sformatf("%b, expected %b", mgmt_clk, mgmt_expected));
      end

      mc_at_rise   = mc_clk;
      mgmt_at_rise = mgmt_clk;
    end else if (run_cycle > 0) begin
      if (mc_clk !== mc_at_rise)
        fail("mcN_clk", "changes at a falling clk_core edge", $sformatf("mc7..mc0 %b", mc_clk));
      if (mgmt_clk !== mgmt_at_rise)
        fail("mgmt_clk", "changes at a falling clk_core edge", $sformatf("%b", mgmt_clk));
    end
  endfunction

  // In shift the forwarded clocks carry clk_scan, and the functional
  // valids, readies and credits are held low.
  function automatic void check_shift(logic level);
    string rule;

    expect_bit("mgmt_clk", mgmt_clk, level, "does not carry clk_scan");
    for (int n = 0; n < 8; n++)
      expect_bit($sformatf("mc%0d_clk", n), mc_clk[n], level, "does not carry clk_scan");

    rule = "is not held low in shift";
    expect_bit("m2s_req_ready", m2s_req_ready, 1'b0, rule);
    expect_bit("m2s_rwd_ready", m2s_rwd_ready, 1'b0, rule);
    expect_bit("m2s_req_credit", m2s_req_credit, 1'b0, rule);
    expect_bit("m2s_rwd_credit", m2s_rwd_credit, 1'b0, rule);
    expect_bit("s2m_ndr_valid", s2m_ndr_valid, 1'b0, rule);
    expect_bit("s2m_drs_valid", s2m_drs_valid, 1'b0, rule);
    expect_bit("mgmt_err_valid", mgmt_err_valid, 1'b0, rule);
    for (int n = 0; n < 8; n++) begin
      expect_bit($sformatf("mc%0d_req_valid", n), mc_req_valid[n], 1'b0, rule);
      expect_bit($sformatf("mc%0d_rsp_ready", n), mc_rsp_ready[n], 1'b0, rule);
    end
  endfunction

  // ==============================================================
  // Sampling, a quarter period after each clock edge
  // ==============================================================

  function automatic void sample_core(bit rising);
    samples++;
    if (rst_core_n === 1'b0) begin
      if (reset_cycle >= STOP_CYCLES) begin
        check_stopped();
        note_only = 1'b1;
        check_controls_known();
        note_only = 1'b0;
      end
    end else begin
      if (run_cycle >= SETTLE_CYCLES) begin
        check_controls_known();
        check_data_known();
      end
      if (run_cycle >= IDLE_CYCLES)
        check_idle();
      check_phase(rising);
    end
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0)
      reset_cycle++;
    else
      run_cycle++;
    #(CORE_SAMPLE);
    sample_core(1'b1);
  end

  always @(negedge clk_core) begin
    #(CORE_SAMPLE);
    sample_core(1'b0);
  end

  always @(posedge clk_scan) begin
    scan_cycle++;
    #(SCAN_SAMPLE);
    if (scan_mode === 1'b1) begin
      samples++;
      check_shift(1'b1);
    end
  end

  always @(negedge clk_scan) begin
    #(SCAN_SAMPLE);
    if (scan_mode === 1'b1) begin
      samples++;
      check_shift(1'b0);
    end
  end

  // ==============================================================
  // Stimulus
  // ==============================================================

  // Link and controller inputs idle, every ready input 1
  task automatic drive_idle();
    m2s_req_valid  = 1'b0;
    m2s_req_opcode = '0;
    m2s_req_addr   = '0;
    m2s_req_tag    = '0;
    m2s_rwd_valid  = 1'b0;
    m2s_rwd_opcode = '0;
    m2s_rwd_addr   = '0;
    m2s_rwd_tag    = '0;
    m2s_rwd_data   = '0;
    m2s_rwd_poison = 1'b0;
    s2m_ndr_ready  = 1'b1;
    s2m_drs_ready  = 1'b1;
    mgmt_err_ready = 1'b1;
    mc_rsp_valid   = '0;
    mc_rsp_id      = '0;
    mc_rsp_write   = '0;
    mc_rsp_data    = '0;
    mc_rsp_poison  = '0;
    scan_en        = 1'b0;
    scan_in        = '0;
  endtask

  // The controllers refuse from reset assertion until they can accept
  task automatic assert_resets(string name);
    stage         = name;
    rst_core_n    = 1'b0;
    rst_mgmt_n    = 1'b0;
    rst_ch_n      = '0;
    mc_req_refuse = '1;
    reset_cycle   = 0;
    run_cycle     = -1;
  endtask

  task automatic release_resets();
    @(negedge clk_core);
    report_reset();
    mc_first_rise   = -1;
    mgmt_first_rise = -1;
    mc_at_rise      = mc_clk;
    mgmt_at_rise    = mgmt_clk;
    run_cycle       = 0;
    reset_cycle     = -1;
    rst_core_n      = 1'b1;
    rst_mgmt_n      = 1'b1;
    rst_ch_n        = '1;

    repeat (REFUSE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    mc_req_refuse = '0;

    repeat (RUN_CYCLES - REFUSE_CYCLES) @(posedge clk_core);
    #(2 * CORE_HALF);
    report_stage();
  endtask

  // Outputs unknown while rst_core_n is still asserted are reported, not
  // checked, because a clock stopped by the reset never loads them.
  function automatic void report_reset();
    string names;

    names = "";
    foreach (control_unknown_reset[signal])
      names = {names, " ", signal};
    if (names != "")
      $display("XSTATE NOTE %s: unknown while rst_core_n is asserted:%s", stage, names);
    control_unknown_reset.delete();
  endfunction

  function automatic void report_stage();
    string names;

    if (mc_first_rise < 0)
      fail("mcN_clk", "never started", $sformatf("mc7..mc0 %b", mc_clk));
    names = "";
    foreach (data_unknown_idle[signal])
      names = {names, " ", signal};
    if (names != "")
      $display("XSTATE NOTE %s: unknown only while their valid is 0:%s", stage, names);
    data_unknown_idle.delete();
  endfunction

  // The chip holds rst_core_n asserted across shift, with clk_core stopped
  task automatic run_shift();
    @(negedge clk_core);
    core_clock_on = 1'b0;
    #(SCAN_HALF);
    stage      = "shift";
    scan_cycle = 0;
    scan_mode  = 1'b1;
    #(SCAN_HALF);
    scan_clock_on = 1'b1;

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_scan);
      scan_en = (cycle % CAPTURE_EVERY) != CAPTURE_EVERY - 1;
      scan_in = cycle[0] ? 16'h5a5a : 16'ha5a5;
    end

    @(negedge clk_scan);
    scan_clock_on = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    #(SCAN_HALF);
    stage     = "after shift";
    scan_mode = 1'b0;
    #(SCAN_HALF);
    core_clock_on = 1'b1;
  endtask

  // ==============================================================
  // Sequence
  // ==============================================================

  // Nothing in the design is initialized, so every register starts unknown
  initial begin
    failures      = 0;
    samples       = 0;
    note_only     = 1'b0;
    scan_cycle    = 0;
    core_clock_on = 1'b1;
    scan_clock_on = 1'b0;
    scan_mode     = 1'b0;
    drive_idle();

    // Power-up reset
    assert_resets("power-up");
    repeat (RESET_CYCLES) @(posedge clk_core);
    release_resets();

    // Reset, shift, reset release
    @(negedge clk_core);
    assert_resets("shift entry");
    repeat (RESET_CYCLES) @(posedge clk_core);
    run_shift();
    reset_cycle = 0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    release_resets();

    finish_run();
  end

  task automatic finish_run();
    if (failures == 0) begin
      $display("XSTATE PASS: %0d samples, no unknown control output, all eight mcN_clk in phase after reset and after shift",
               samples);
    end else begin
      $display("XSTATE FAIL: %0d failed checks in %0d samples", failures, samples);
      foreach (failed_samples[key])
        $display("  %s, in %0d samples", key, failed_samples[key]);
      $fatal(1, "four-state check failed");
    end
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    $display("XSTATE FAIL: time limit of %0.0f ns reached", TIME_LIMIT);
    $fatal(1, "four-state check did not finish");
  end

endmodule
