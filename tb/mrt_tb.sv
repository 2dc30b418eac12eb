// ==============================================================
// mrt_tb.sv  self-checking top-level testbench of mrt_top
// ==============================================================
module mrt_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import mrt_tb_pkg::*;
  import mrt_tb_score::*;

  // ------------------------------------------------------------
  // Ports of the block
  // ------------------------------------------------------------
  logic         clk_core;
  logic         clk_scan;
  logic         rst_core_n;
  logic         rst_mgmt_n;
  logic [7:0]   rst_ch_n;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         m2s_req_valid;
  logic         m2s_req_ready;
  logic [2:0]   m2s_req_opcode;
  logic [45:0]  m2s_req_addr;
  logic [15:0]  m2s_req_tag;
  logic         m2s_req_credit;
  logic         m2s_rwd_valid;
  logic         m2s_rwd_ready;
  logic [1:0]   m2s_rwd_opcode;
  logic [45:0]  m2s_rwd_addr;
  logic [15:0]  m2s_rwd_tag;
  logic [511:0] m2s_rwd_data;
  logic         m2s_rwd_poison;
  logic         m2s_rwd_credit;
  logic         s2m_ndr_valid;
  logic         s2m_ndr_ready;
  logic [15:0]  s2m_ndr_tag;
  logic         s2m_drs_valid;
  logic         s2m_drs_ready;
  logic [15:0]  s2m_drs_tag;
  logic [511:0] s2m_drs_data;
  logic         s2m_drs_poison;

  logic         mgmt_clk;
  logic         mgmt_err_valid;
  logic         mgmt_err_ready;
  logic [31:0]  mgmt_err_data;

  logic [7:0]   mc_clk;
  logic [7:0]   mc_req_valid;
  logic [7:0]   mc_req_write;
  logic [7:0]   mc_req_second;
  logic [4:0]   mc_req_id     [8];
  logic [30:0]  mc_req_addr   [8];
  logic [255:0] mc_req_data   [8];
  logic [7:0]   mc_req_poison;
  logic [7:0]   mc_req_refuse;
  logic [7:0]   mc_rsp_valid;
  logic [7:0]   mc_rsp_ready;
  logic [4:0]   mc_rsp_id     [8];
  logic [7:0]   mc_rsp_write;
  logic [255:0] mc_rsp_data   [8];
  logic [7:0]   mc_rsp_poison;

  // ------------------------------------------------------------
  // Design
  // ------------------------------------------------------------
  mrt_top dut (
    .clk_core        (clk_core),
    .clk_scan        (clk_scan),
    .rst_core_n      (rst_core_n),
    .rst_mgmt_n      (rst_mgmt_n),
    .rst_ch_n        (rst_ch_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .m2s_req_valid   (m2s_req_valid),
    .m2s_req_ready   (m2s_req_ready),
    .m2s_req_opcode  (m2s_req_opcode),
    .m2s_req_addr    (m2s_req_addr),
    .m2s_req_tag     (m2s_req_tag),
    .m2s_req_credit  (m2s_req_credit),
    .m2s_rwd_valid   (m2s_rwd_valid),
    .m2s_rwd_ready   (m2s_rwd_ready),
    .m2s_rwd_opcode  (m2s_rwd_opcode),
    .m2s_rwd_addr    (m2s_rwd_addr),
    .m2s_rwd_tag     (m2s_rwd_tag),
    .m2s_rwd_data    (m2s_rwd_data),
    .m2s_rwd_poison  (m2s_rwd_poison),
    .m2s_rwd_credit  (m2s_rwd_credit),
    .s2m_ndr_valid   (s2m_ndr_valid),
    .s2m_ndr_ready   (s2m_ndr_ready),
    .s2m_ndr_tag     (s2m_ndr_tag),
    .s2m_drs_valid   (s2m_drs_valid),
    .s2m_drs_ready   (s2m_drs_ready),
    .s2m_drs_tag     (s2m_drs_tag),
    .s2m_drs_data    (s2m_drs_data),
    .s2m_drs_poison  (s2m_drs_poison),
    .mgmt_clk        (mgmt_clk),
    .mgmt_err_valid  (mgmt_err_valid),
    .mgmt_err_ready  (mgmt_err_ready),
    .mgmt_err_data   (mgmt_err_data),
    .mc0_clk         (mc_clk[0]),
    .mc0_req_valid   (mc_req_valid[0]),
    .mc0_req_write   (mc_req_write[0]),
    .mc0_req_second  (mc_req_second[0]),
    .mc0_req_id      (mc_req_id[0]),
    .mc0_req_addr    (mc_req_addr[0]),
    .mc0_req_data    (mc_req_data[0]),
    .mc0_req_poison  (mc_req_poison[0]),
    .mc0_req_refuse  (mc_req_refuse[0]),
    .mc0_rsp_valid   (mc_rsp_valid[0]),
    .mc0_rsp_ready   (mc_rsp_ready[0]),
    .mc0_rsp_id      (mc_rsp_id[0]),
    .mc0_rsp_write   (mc_rsp_write[0]),
    .mc0_rsp_data    (mc_rsp_data[0]),
    .mc0_rsp_poison  (mc_rsp_poison[0]),
    .mc1_clk         (mc_clk[1]),
    .mc1_req_valid   (mc_req_valid[1]),
    .mc1_req_write   (mc_req_write[1]),
    .mc1_req_second  (mc_req_second[1]),
    .mc1_req_id      (mc_req_id[1]),
    .mc1_req_addr    (mc_req_addr[1]),
    .mc1_req_data    (mc_req_data[1]),
    .mc1_req_poison  (mc_req_poison[1]),
    .mc1_req_refuse  (mc_req_refuse[1]),
    .mc1_rsp_valid   (mc_rsp_valid[1]),
    .mc1_rsp_ready   (mc_rsp_ready[1]),
    .mc1_rsp_id      (mc_rsp_id[1]),
    .mc1_rsp_write   (mc_rsp_write[1]),
    .mc1_rsp_data    (mc_rsp_data[1]),
    .mc1_rsp_poison  (mc_rsp_poison[1]),
    .mc2_clk         (mc_clk[2]),
    .mc2_req_valid   (mc_req_valid[2]),
    .mc2_req_write   (mc_req_write[2]),
    .mc2_req_second  (mc_req_second[2]),
    .mc2_req_id      (mc_req_id[2]),
    .mc2_req_addr    (mc_req_addr[2]),
    .mc2_req_data    (mc_req_data[2]),
    .mc2_req_poison  (mc_req_poison[2]),
    .mc2_req_refuse  (mc_req_refuse[2]),
    .mc2_rsp_valid   (mc_rsp_valid[2]),
    .mc2_rsp_ready   (mc_rsp_ready[2]),
    .mc2_rsp_id      (mc_rsp_id[2]),
    .mc2_rsp_write   (mc_rsp_write[2]),
    .mc2_rsp_data    (mc_rsp_data[2]),
    .mc2_rsp_poison  (mc_rsp_poison[2]),
    .mc3_clk         (mc_clk[3]),
    .mc3_req_valid   (mc_req_valid[3]),
    .mc3_req_write   (mc_req_write[3]),
    .mc3_req_second  (mc_req_second[3]),
    .mc3_req_id      (mc_req_id[3]),
    .mc3_req_addr    (mc_req_addr[3]),
    .mc3_req_data    (mc_req_data[3]),
    .mc3_req_poison  (mc_req_poison[3]),
    .mc3_req_refuse  (mc_req_refuse[3]),
    .mc3_rsp_valid   (mc_rsp_valid[3]),
    .mc3_rsp_ready   (mc_rsp_ready[3]),
    .mc3_rsp_id      (mc_rsp_id[3]),
    .mc3_rsp_write   (mc_rsp_write[3]),
    .mc3_rsp_data    (mc_rsp_data[3]),
    .mc3_rsp_poison  (mc_rsp_poison[3]),
    .mc4_clk         (mc_clk[4]),
    .mc4_req_valid   (mc_req_valid[4]),
    .mc4_req_write   (mc_req_write[4]),
    .mc4_req_second  (mc_req_second[4]),
    .mc4_req_id      (mc_req_id[4]),
    .mc4_req_addr    (mc_req_addr[4]),
    .mc4_req_data    (mc_req_data[4]),
    .mc4_req_poison  (mc_req_poison[4]),
    .mc4_req_refuse  (mc_req_refuse[4]),
    .mc4_rsp_valid   (mc_rsp_valid[4]),
    .mc4_rsp_ready   (mc_rsp_ready[4]),
    .mc4_rsp_id      (mc_rsp_id[4]),
    .mc4_rsp_write   (mc_rsp_write[4]),
    .mc4_rsp_data    (mc_rsp_data[4]),
    .mc4_rsp_poison  (mc_rsp_poison[4]),
    .mc5_clk         (mc_clk[5]),
    .mc5_req_valid   (mc_req_valid[5]),
    .mc5_req_write   (mc_req_write[5]),
    .mc5_req_second  (mc_req_second[5]),
    .mc5_req_id      (mc_req_id[5]),
    .mc5_req_addr    (mc_req_addr[5]),
    .mc5_req_data    (mc_req_data[5]),
    .mc5_req_poison  (mc_req_poison[5]),
    .mc5_req_refuse  (mc_req_refuse[5]),
    .mc5_rsp_valid   (mc_rsp_valid[5]),
    .mc5_rsp_ready   (mc_rsp_ready[5]),
    .mc5_rsp_id      (mc_rsp_id[5]),
    .mc5_rsp_write   (mc_rsp_write[5]),
    .mc5_rsp_data    (mc_rsp_data[5]),
    .mc5_rsp_poison  (mc_rsp_poison[5]),
    .mc6_clk         (mc_clk[6]),
    .mc6_req_valid   (mc_req_valid[6]),
    .mc6_req_write   (mc_req_write[6]),
    .mc6_req_second  (mc_req_second[6]),
    .mc6_req_id      (mc_req_id[6]),
    .mc6_req_addr    (mc_req_addr[6]),
    .mc6_req_data    (mc_req_data[6]),
    .mc6_req_poison  (mc_req_poison[6]),
    .mc6_req_refuse  (mc_req_refuse[6]),
    .mc6_rsp_valid   (mc_rsp_valid[6]),
    .mc6_rsp_ready   (mc_rsp_ready[6]),
    .mc6_rsp_id      (mc_rsp_id[6]),
    .mc6_rsp_write   (mc_rsp_write[6]),
    .mc6_rsp_data    (mc_rsp_data[6]),
    .mc6_rsp_poison  (mc_rsp_poison[6]),
    .mc7_clk         (mc_clk[7]),
    .mc7_req_valid   (mc_req_valid[7]),
    .mc7_req_write   (mc_req_write[7]),
    .mc7_req_second  (mc_req_second[7]),
    .mc7_req_id      (mc_req_id[7]),
    .mc7_req_addr    (mc_req_addr[7]),
    .mc7_req_data    (mc_req_data[7]),
    .mc7_req_poison  (mc_req_poison[7]),
    .mc7_req_refuse  (mc_req_refuse[7]),
    .mc7_rsp_valid   (mc_rsp_valid[7]),
    .mc7_rsp_ready   (mc_rsp_ready[7]),
    .mc7_rsp_id      (mc_rsp_id[7]),
    .mc7_rsp_write   (mc_rsp_write[7]),
    .mc7_rsp_data    (mc_rsp_data[7]),
    .mc7_rsp_poison  (mc_rsp_poison[7])
  );

  // ------------------------------------------------------------
  // Models around the block
  // ------------------------------------------------------------
  logic       core_up;
  logic [7:0] ctrl_rst_n;

  assign core_up = rst_core_n && !scan_mode;

  mrt_tb_link link (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .m2s_req_valid   (m2s_req_valid),
    .m2s_req_ready   (m2s_req_ready),
    .m2s_req_opcode  (m2s_req_opcode),
    .m2s_req_addr    (m2s_req_addr),
    .m2s_req_tag     (m2s_req_tag),
    .m2s_req_credit  (m2s_req_credit),
    .m2s_rwd_valid   (m2s_rwd_valid),
    .m2s_rwd_ready   (m2s_rwd_ready),
    .m2s_rwd_opcode  (m2s_rwd_opcode),
    .m2s_rwd_addr    (m2s_rwd_addr),
    .m2s_rwd_tag     (m2s_rwd_tag),
    .m2s_rwd_data    (m2s_rwd_data),
    .m2s_rwd_poison  (m2s_rwd_poison),
    .m2s_rwd_credit  (m2s_rwd_credit),
    .s2m_ndr_valid   (s2m_ndr_valid),
    .s2m_ndr_ready   (s2m_ndr_ready),
    .s2m_ndr_tag     (s2m_ndr_tag),
    .s2m_drs_valid   (s2m_drs_valid),
    .s2m_drs_ready   (s2m_drs_ready),
    .s2m_drs_tag     (s2m_drs_tag),
    .s2m_drs_data    (s2m_drs_data),
    .s2m_drs_poison  (s2m_drs_poison)
  );

  for (genvar c = 0; c < NUM_CHAN; c++) begin : g_ctrl
    logic [2:0] start_edges;
    logic [2:0] pin_edges;

    // The run holds the core reset from time 0, so core_up may never fall
    // before the first release. The counts start at 0 here, not at what a
    // random start leaves in them.
    initial begin
      start_edges = 3'd0;
      pin_edges   = 3'd0;
    end

    // The mcN_ outputs are defined from the fifth mcN_clk edge after a core
    // reset, so the controller stays in reset through the first four.
    always @(posedge mc_clk[c] or negedge core_up) begin
      if (!core_up)
        start_edges <= 3'd0;
      else if (start_edges != 3'd4)
        start_edges <= start_edges + 3'd1;
    end

    // The clk_ch logic is held in reset for four clk_ch cycles and works
    // from the fifth rising edge of mcN_clk. mcN_rsp_ready is 0 from the
    // first edge and mcN_req_valid from the second, so the controller sees
    // ready 0 at edges 2 to 5 and valid 0 at edges 3 to 5.
    always @(posedge mc_clk[c] or negedge core_up) begin
      if (!core_up) begin
        pin_edges <= 3'd0;
      end else begin
        if (checks_on && pin_edges >= 3'd1 && pin_edges <= 3'd4 && mc_rsp_ready[c] !== 1'b0)
          fail($sformatf("mc%0d_rsp_ready is %b at mc%0d_clk edge %0d after the core reset, before the channel logic works",
                         c, mc_rsp_ready[c], c, pin_edges + 3'd1));
        if (checks_on && pin_edges >= 3'd2 && pin_edges <= 3'd4 && mc_req_valid[c] !== 1'b0)
          fail($sformatf("mc%0d_req_valid is %b at mc%0d_clk edge %0d after the core reset, before the channel logic works",
                         c, mc_req_valid[c], c, pin_edges + 3'd1));
        if (pin_edges != 3'd7)
          pin_edges <= pin_edges + 3'd1;
      end
    end

    assign ctrl_rst_n[c] = rst_ch_n[c] && core_up && start_edges == 3'd4;

    mrt_tb_ctrl ctrl (
      .rst_n       (ctrl_rst_n[c]),
      .core_up     (core_up && start_edges == 3'd4),
      .channel     (3'(c)),
      .mc_clk      (mc_clk[c]),
      .req_valid   (mc_req_valid[c]),
      .req_write   (mc_req_write[c]),
      .req_second  (mc_req_second[c]),
      .req_id      (mc_req_id[c]),
      .req_addr    (mc_req_addr[c]),
      .req_data    (mc_req_data[c]),
      .req_poison  (mc_req_poison[c]),
      .req_refuse  (mc_req_refuse[c]),
      .rsp_valid   (mc_rsp_valid[c]),
      .rsp_ready   (mc_rsp_ready[c]),
      .rsp_id      (mc_rsp_id[c]),
      .rsp_write   (mc_rsp_write[c]),
      .rsp_data    (mc_rsp_data[c]),
      .rsp_poison  (mc_rsp_poison[c])
    );
  end

  mrt_tb_mgmt mgmt (
    .mgmt_clk        (mgmt_clk),
    .rst_mgmt_n      (rst_mgmt_n),
    .core_up         (core_up),
    .mgmt_err_valid  (mgmt_err_valid),
    .mgmt_err_ready  (mgmt_err_ready),
    .mgmt_err_data   (mgmt_err_data)
  );

  mrt_tb_phase phase (
    .clk_core        (clk_core),
    .mc_req_valid    (mc_req_valid),
    .mc_rsp_ready    (mc_rsp_ready),
    .functional      (core_up),
    .core_reset      (!rst_core_n && !scan_mode),
    .mgmt_up         (1'b1),
    .mc_clk          (mc_clk),
    .mgmt_clk        (mgmt_clk)
  );

  // ------------------------------------------------------------
  // Test state
  // ------------------------------------------------------------
  string          test_name;
  int             seed;
  logic [63:0]    test_state;
  decoder_t [3:0] bench_decoders;
  int             fresh_line [NUM_CHAN];
  bit             finishing;

  // ------------------------------------------------------------
  // Clocks, cycle count and watchdog
  // ------------------------------------------------------------
  real    scan_period_ns;
  bit     scan_clock_on;
  longint watchdog_cycles;

  initial begin
    clk_core = 1'b0;
    wait (period_ns > 0.0);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_scan = 1'b0;
    wait (scan_clock_on);
    forever #(scan_period_ns / 2.0) clk_scan = ~clk_scan;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name,
                     watchdog_cycles));
      finish_run(1'b0);
    end
    if (error_count > 25) begin
      $display("cycle %0d: stopping after %0d errors", core_cycle, error_count);
      finish_run(1'b0);
    end
  end

  // ------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------
  function automatic logic [63:0] rand64();
    test_state = next_state(test_state);
    return mix64(test_state);
  endfunction

  function automatic int rand_below(int limit);
    return int'(rand64() % 64'(limit));
  endfunction

  function automatic logic [511:0] rand_line();
    logic [511:0] value;
    for (int i = 0; i < 8; i++)
      value[i*64 +: 64] = rand64();
    return value;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Host line address reaching channel line (channel, line) through decoder d
  function automatic logic [45:0] host_addr(int d, logic [2:0] channel, logic [30:0] line,
                                            int way = 0);
    logic [45:0] addr;
    decode_t     route;
    addr  = encode(bench_decoders[d], channel, line, way);
    route = decode(bench_decoders, addr);
    if (!route.hit || route.decoder != 2'(d) || route.channel != channel || route.line != line)
      fail($sformatf("bench address helper: decoder %0d channel %0d line %h gave addr %h", d,
                     channel, line, addr));
    return addr;
  endfunction

  // Host line address of the device line dpa_base + offset through decoder d
  function automatic logic [45:0] device_addr(int d, int offset, int way = 0);
    logic [39:0] dpa;
    logic [33:0] line;
    logic [33:0] below;
    int          cg;
    dpa   = {bench_decoders[d].ctrl[22:11], 28'b0} + {6'(0), 34'(offset)} * 40'd64;
    cg    = bench_decoders[d].ctrl[10:8];
    line  = dpa[39:6];
    below = line & ((34'd1 << cg) - 34'd1);
    return host_addr(d, 3'((line >> cg) & 34'd7), 31'(((line >> (cg + 3)) << cg) | below), way);
  endfunction

  function automatic logic [45:0] miss_addr();
    return {24'h3F0000, 22'(rand64())};
  endfunction

  function automatic logic [30:0] next_line(int channel);
    fresh_line[channel]++;
    return 31'(20000 + fresh_line[channel]);
  endfunction

  // ------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------
  function automatic int send_read(logic [45:0] addr, longint not_before = 0,
                                   logic [2:0] opcode = REQ_MEMRD);
    return new_request(1'b0, opcode, addr, '0, 1'b0, not_before);
  endfunction

  function automatic int send_write(logic [45:0] addr, logic [511:0] data, logic poison = 1'b0,
                                    logic [1:0] opcode = RWD_MEMWR, longint not_before = 0);
    return new_request(1'b1, 3'(opcode), addr, data, poison, not_before);
  endfunction

  function automatic int send_config(int d, logic [1:0] register, logic [23:0] value,
                                     longint not_before = 0);
    return new_request(1'b0, REQ_CFGWR, {2'(d), register, 18'h0, value}, '0, 1'b0, not_before);
  endfunction

  function automatic void program_decoder(int d, logic [23:0] base, logic [23:0] size,
                                          logic [22:0] ctrl);
    void'(send_config(d, REG_BASE, base));
    void'(send_config(d, REG_SIZE, size));
    void'(send_config(d, REG_CTRL, {1'b0, ctrl}));
    bench_decoders[d].base = base;
    bench_decoders[d].size = size;
    bench_decoders[d].ctrl = ctrl;
  endfunction

  // Random reads and writes over a set of device lines of decoder d
  function automatic void random_traffic(int count, int d, int lines, int read_pct, int miss_pct,
                                         int poison_pct);
    for (int i = 0; i < count; i++) begin
      int          pick;
      logic [45:0] addr;
      pick = rand_below(100);
      addr = device_addr(d, rand_below(lines), rand_below(24));
      if (pick < miss_pct / 2)
        void'(send_read(miss_addr()));
      else if (pick < miss_pct)
        void'(send_write(miss_addr(), rand_line()));
      else if (pick < miss_pct + read_pct)
        void'(send_read(addr, 0, rand_below(4) == 0 ? REQ_MEMRDDATA : REQ_MEMRD));
      else
        void'(send_write(addr, rand_line(), rand_below(100) < poison_pct));
    end
  endfunction

  // Reads and writes to lines used once each, over all channels
  function automatic void fresh_traffic(int count, int d, int read_pct);
    for (int i = 0; i < count; i++) begin
      logic [2:0] channel;
      channel = 3'(rand_below(NUM_CHAN));
      if (rand_below(100) < read_pct)
        void'(send_read(host_addr(d, channel, next_line(channel), rand_below(12))));
      else
        void'(send_write(host_addr(d, channel, next_line(channel), rand_below(12)), rand_line()));
    end
  endfunction

  // ------------------------------------------------------------
  // Waiting
  // ------------------------------------------------------------
  function automatic bit quiet();
    return open_requests == 0 && link_req_queue.size() == 0 && link_rwd_queue.size() == 0 &&
           records_missing() <= lost_total;
  endfunction

  task automatic wait_quiet(int limit = 20000);
    longint start;
    start = core_cycle;
    while (!quiet() && core_cycle - start < limit)
      @(posedge clk_core);
    if (!quiet()) begin
      fail($sformatf("no quiet state after %0d cycles: %0d requests open, %0d records missing",
                     limit, open_requests, records_missing() - lost_total));
      check_closed();
    end
    cycles(24);
  endtask

  task automatic wait_link_empty();
    while (link_req_queue.size() != 0 || link_rwd_queue.size() != 0)
      @(posedge clk_core);
    cycles(2);
  endtask

  // Ready after a reset release, within a bound
  task automatic wait_ready(int limit = 64);
    longint start;
    start = core_cycle;
    while ((m2s_req_ready !== 1'b1 || m2s_rwd_ready !== 1'b1) && core_cycle - start < limit)
      @(posedge clk_core);
    if (m2s_req_ready !== 1'b1 || m2s_rwd_ready !== 1'b1)
      fail($sformatf("M2S ready not high %0d cycles after the reset release", limit));
    while (!phase.mc_running && core_cycle - start < limit)
      @(posedge clk_core);
    if (!phase.mc_running)
      fail($sformatf("controller clocks not running %0d cycles after the reset release", limit));
  endtask

  function automatic int total_accepted();
    int total;
    total = 0;
    for (int c = 0; c < NUM_CHAN; c++)
      total += accepted_reads[c] + accepted_writes[c];
    return total;
  endfunction

  function automatic int window_rate(longint times[$], int warm, int window);
    longint start;
    int     count;
    if (times.size() == 0)
      return 0;
    start = times[0] + warm;
    count = 0;
    foreach (times[i])
      if (times[i] >= start && times[i] < start + window)
        count++;
    return count * 1000 / window;
  endfunction

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  // The core reset moves a quarter period after a clk_core edge, away from
  // the edge, so every simulator orders it the same against the registers.
  task automatic bring_up();
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    rst_ch_n   = 8'h00;
    cycles(12);
    checks_on  = 1'b1;
    cycles(4);
    #(period_ns / 4.0) rst_core_n = 1'b1;
    rst_mgmt_n <= 1'b1;
    rst_ch_n   <= 8'hFF;
    @(posedge clk_core);
    wait_ready();
  endtask

  task automatic core_reset_pulse(int length);
    #(period_ns / 4.0) rst_core_n = 1'b0;
    @(posedge clk_core);
    core_reset();
    bench_decoders = '0;
    cycles(length);
    #(period_ns / 4.0) rst_core_n = 1'b1;
    @(posedge clk_core);
  endtask

  // The first access after a reset: offered from the release, taken in the first ready cycle
  task automatic check_first_access(int read_num, int write_num);
    wait_ready();
    cycles(4);
    if (requests[read_num].accept_cycle != link.first_ready_cycle)
      fail($sformatf("first Req after reset accepted in cycle %0d, ready rose in cycle %0d",
                     requests[read_num].accept_cycle, link.first_ready_cycle));
    if (write_num >= 0 && requests[write_num].accept_cycle != link.first_ready_cycle)
      fail($sformatf("first RwD after reset accepted in cycle %0d, ready rose in cycle %0d",
                     requests[write_num].accept_cycle, link.first_ready_cycle));
  endtask

  // ------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------
  task automatic finish_run(bit drain);
    if (finishing)
      return;
    finishing = 1'b1;
    if (drain) begin
      wait_quiet();
      check_closed();
      check_records();
      check_memory();
      if (link.req_credits != REQ_CREDITS || link.rwd_credits != RWD_CREDITS)
        fail($sformatf("link credits at the end: Req %0d of %0d, RwD %0d of %0d", link.req_credits,
                       REQ_CREDITS, link.rwd_credits, RWD_CREDITS));
    end
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // ==============================================================
  // Tests
  // ==============================================================
  // ------------------------------------------------------------
  // workload: steady read and write windows, 3-way over eight channels
  // ------------------------------------------------------------
  localparam int WORK_LINES  = 2600;
  localparam int WORK_WARM   = 300;
  localparam int WORK_WINDOW = 2000;

  task automatic test_workload();
    int write_rate;
    int read_in_rate;
    int read_out_rate;
    bring_up();
    program_decoder(0, 24'h010, 24'h030, make_ctrl(1'b1, IW_3, 3'd0, 3'd0, 12'h000));
    wait_quiet();

    // write phase
    rwd_times.delete();
    for (int i = 0; i < WORK_LINES; i++)
      void'(send_write(host_addr(0, 3'(i % 8), 31'(i / 8), i % 3), rand_line()));
    wait_quiet();
    write_rate = window_rate(rwd_times, WORK_WARM, WORK_WINDOW);

    // read phase, the lines just written
    req_times.delete();
    drs_times.delete();
    for (int i = 0; i < WORK_LINES; i++)
      void'(send_read(host_addr(0, 3'(i % 8), 31'(i / 8), (i + 1) % 3)));
    wait_quiet();
    read_in_rate  = window_rate(req_times, WORK_WARM, WORK_WINDOW);
    read_out_rate = window_rate(drs_times, WORK_WARM, WORK_WINDOW);

    $display("FIGURE read_in_per_kcycle %0d", read_in_rate);
    $display("FIGURE read_out_per_kcycle %0d", read_out_rate);
    $display("FIGURE write_in_per_kcycle %0d", write_rate);
    if (read_in_rate < 1000)
      fail($sformatf("read requests in: %0d per 1000 cycles, target 1000", read_in_rate));
    if (read_out_rate < 1000)
      fail($sformatf("read data out: %0d per 1000 cycles, target 1000", read_out_rate));
    if (write_rate < 1000)
      fail($sformatf("write lines in: %0d per 1000 cycles, target 1000", write_rate));
  endtask

  // ------------------------------------------------------------
  // mixed: random traffic, refusals, back-pressure and bursts
  // ------------------------------------------------------------
  function automatic void mixed_traffic(int count, int read_pct, int miss_pct, int poison_pct);
    for (int i = 0; i < count; i++) begin
      int          pick;
      logic [45:0] addr;
      pick = rand_below(100);
      addr = device_addr(rand_below(4), rand_below(40), rand_below(24));
      if (pick < miss_pct / 2)
        void'(send_read(miss_addr()));
      else if (pick < miss_pct)
        void'(send_write(miss_addr(), rand_line()));
      else if (pick < miss_pct + read_pct)
        void'(send_read(addr, 0, rand_below(4) == 0 ? REQ_MEMRDDATA : REQ_MEMRD));
      else
        void'(send_write(addr, rand_line(), rand_below(100) < poison_pct));
    end
  endfunction

  task automatic test_mixed();
    int start;
    bring_up();
    program_decoder(0, 24'h010, 24'h030,
                    make_ctrl(1'b1, IW_3, 3'(rand_below(3)), 3'(rand_below(3)), 12'h000));
    program_decoder(1, 24'h040, 24'h040,
                    make_ctrl(1'b1, IW_4, 3'(rand_below(3)), 3'(rand_below(4)), 12'h010));
    program_decoder(2, 24'h080, 24'h0C0,
                    make_ctrl(1'b1, rand_below(2) == 0 ? IW_6 : IW_12, 3'(rand_below(2)),
                              3'(rand_below(3)), 12'h020));
    program_decoder(3, 24'h200, 24'h008,
                    make_ctrl(1'b1, rand_below(2) == 0 ? IW_2 : IW_8, 3'(rand_below(4)),
                              3'(rand_below(3)), 12'h000));
    wait_quiet();

    // random traffic with refusals, reordering and back-pressure
    for (int c = 0; c < NUM_CHAN; c++) begin
      refuse_read_pct[c]  = rand_below(30);
      refuse_write_pct[c] = rand_below(20);
      latency_max[c]      = 2 + rand_below(14);
      reorder[c]          = 1'b1;
      rsp_gap_pct[c]      = rand_below(20);
    end
    link_gap_pct   = 15;
    ndr_ready_pct  = 85;
    drs_ready_pct  = 85;
    mgmt_ready_pct = 60;
    mixed_traffic(1500, 50, 4, 8);
    wait_quiet();

    // completions in a burst while NDR is held (DR-02)
    note("write completions held, then released with NDR held");
    for (int c = 0; c < NUM_CHAN; c++)
      write_rsp_hold[c] = 1'b1;
    ndr_ready_pct = 0;
    for (int i = 0; i < NUM_CHAN * 36; i++)
      void'(send_write(host_addr(0, 3'(i % 8), next_line(i % 8), rand_below(3)), rand_line()));
    cycles(600);
    for (int c = 0; c < NUM_CHAN; c++)
      write_rsp_hold[c] = 1'b0;
    cycles(300);
    ndr_ready_pct = 100;
    wait_quiet();

    // all eight partitions return at once (DR-12)
    note("eight partitions return read lines together");
    for (int c = 0; c < NUM_CHAN; c++) begin
      rsp_hold[c]        = 1'b1;
      refuse_read_pct[c] = 0;
      latency_max[c]     = 1;
    end
    drs_ready_pct = 100;
    start = total_accepted();
    for (int i = 0; i < 64; i++)
      void'(send_read(device_addr(0, rand_below(40) * 8 + i % 8, rand_below(3))));
    while (total_accepted() < start + 64 && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    rsp_release_cycle = core_cycle + 6;
    for (int c = 0; c < NUM_CHAN; c++)
      rsp_hold[c] = 1'b0;
    wait_quiet();

    // reads refused around write starts (DR-01) with mixed tag-bank traffic (DR-11)
    note("refused reads around write starts");
    for (int c = 0; c < NUM_CHAN; c++) begin
      refuse_read_pct[c]  = 50;
      refuse_write_pct[c] = 10;
      latency_max[c]      = 6;
    end
    ndr_ready_pct = 90;
    drs_ready_pct = 90;
    mixed_traffic(1000, 55, 2, 5);
    wait_quiet();
  endtask

  // ------------------------------------------------------------
  // hazard: same-line sequences in one channel
  // ------------------------------------------------------------
  task automatic test_hazard();
    logic [45:0] addr;
    int          pair_read  [24];
    int          pair_write [24];
    // The same-line waits in every queue entry take about 80000 cycles
    watchdog_cycles = 120000;
    bring_up();
    program_decoder(0, 24'h010, 24'h010, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h000));
    wait_quiet();

    // random reads and writes to four lines of channel 2, with refusals
    refuse_read_pct[2]  = 40;
    refuse_write_pct[2] = 40;
    latency_max[2]      = 8;
    reorder[2]          = 1'b1;
    link_gap_pct        = 30;
    for (int i = 0; i < 300; i++) begin
      addr = host_addr(0, 3'd2, 31'(5 + rand_below(4)));
      if (rand_below(2) == 0)
        void'(send_read(addr));
      else
        void'(send_write(addr, rand_line(), rand_below(10) == 0));
    end
    wait_quiet();

    // Req and RwD in one cycle to one line: the Req is ordered first
    note("Req and RwD to one line in one cycle");
    link_gap_pct        = 0;
    refuse_read_pct[2]  = 0;
    refuse_write_pct[2] = 0;
    for (int k = 0; k < 24; k++) begin
      longint when;
      addr          = host_addr(0, 3'(k % 8), 31'(40 + k / 8));
      when          = core_cycle + 4;
      pair_read[k]  = send_read(addr, when);
      pair_write[k] = send_write(addr, rand_line(), 1'b0, RWD_MEMWR, when);
      wait_link_empty();
    end
    wait_quiet();
    for (int k = 0; k < 24; k++)
      if (requests[pair_read[k]].accept_cycle != requests[pair_write[k]].accept_cycle)
        fail($sformatf("bench: pair %0d not accepted in one cycle (%0d, %0d)", k,
                       requests[pair_read[k]].accept_cycle, requests[pair_write[k]].accept_cycle));

    // write after write, then read, with refusals
    note("write after write with refusals");
    refuse_read_pct[3]  = 50;
    refuse_write_pct[3] = 50;
    reorder[3]          = 1'b1;
    latency_max[3]      = 8;
    for (int k = 0; k < 30; k++) begin
      addr = host_addr(0, 3'd3, 31'(60 + k % 3));
      void'(send_write(addr, rand_line()));
      void'(send_write(addr, rand_line()));
      void'(send_read(addr));
    end
    wait_quiet();

    // read after write with refusals, every channel
    note("read after write with refusals on every channel");
    for (int c = 0; c < NUM_CHAN; c++) begin
      refuse_read_pct[c]  = 60;
      refuse_write_pct[c] = 30;
      latency_max[c]      = 6;
      reorder[c]          = 1'b1;
    end
    for (int k = 0; k < 200; k++) begin
      addr = host_addr(0, 3'(rand_below(8)), 31'(80 + rand_below(2)));
      void'(send_write(addr, rand_line()));
      void'(send_read(addr));
    end
    wait_quiet();

    // Long responses keep most ids of channel 0 in flight, so the same-line
    // waits fall on many queue entries and many ids
    note("same-line waits on channel 0 over many ids");
    refuse_read_pct[0]  = 40;
    refuse_write_pct[0] = 40;
    latency_max[0]      = 40;
    reorder[0]          = 1'b1;
    for (int k = 0; k < 400; k++) begin
      addr = host_addr(0, 3'd0, 31'(100 + rand_below(6)));
      if (rand_below(2) == 0)
        void'(send_read(addr));
      else
        void'(send_write(addr, rand_line()));
      if (rand_below(2) == 0)
        void'(send_read(host_addr(0, 3'd0, next_line(0))));
    end
    wait_quiet();

    // Reads of a refused line hold the first entries of channel 0, so the
    // read that follows a write to its line waits in entry depth on the
    // write's id. Reads sent just before the write vary that id. No write
    // starts while the first read replays two or three cycles apart, so the
    // refusals end after 50, once each depth's requests are sent.
    note("same-line waits in every queue entry of channel 0");
    refuse_read_pct[0]  = 0;
    refuse_write_pct[0] = 50;
    latency_max[0]      = 12;
    for (int depth = 0; depth < QUEUE_DEPTH - 2; depth++) begin
      logic [30:0] held;
      held                 = next_line(0);
      refuse_line[0]       = held;
      refuse_line_count[0] = 50;
      void'(send_read(host_addr(0, 3'd0, held)));
      cycles(12);
      for (int k = 0; k < depth; k++)
        void'(send_read(host_addr(0, 3'd0, held)));
      wait_link_empty();
      cycles(6);
      for (int k = 0; k < 6; k++) begin
        longint when;
        int     extra;
        extra = (k * 5 + depth) % (QUEUE_DEPTH - 1 - depth);
        when  = core_cycle + 4;
        for (int j = 0; j < extra; j++)
          void'(send_read(host_addr(0, 3'd0, next_line(0)), when));
        when = when + extra + 2;
        addr = host_addr(0, 3'd0, next_line(0));
        void'(send_write(addr, rand_line(), 1'b0, RWD_MEMWR, when));
        void'(send_read(addr, when + 2 + k % 4));
        wait_link_empty();
        cycles(k % 3);
      end
      cycles(24);
      refuse_line_count[0] = 0;
      wait_quiet();
    end
    refuse_read_pct[0]  = 0;
    refuse_write_pct[0] = 0;
    latency_max[0]      = 6;

    // Decoders 1 and 2 reach channel lines with bits 26 to 30 set, and alias
    // decoder 0's lines in their lower bits
    note("channel 0 lines with high address bits");
    program_decoder(1, 24'h020, 24'h010, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'hF80));
    program_decoder(2, 24'h030, 24'h010, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h480));
    wait_quiet();
    for (int k = 0; k < 48; k++) begin
      logic [30:0] low;
      low = 31'(300 + k * 37);
      void'(send_write(host_addr(0, 3'd0, low), rand_line()));
      void'(send_write(host_addr(1, 3'd0, low | 31'h7C00_0000), rand_line()));
      void'(send_write(host_addr(2, 3'd0, low | 31'h2400_0000), rand_line()));
    end
    for (int k = 0; k < 48; k++) begin
      logic [30:0] low;
      low = 31'(300 + k * 37);
      void'(send_read(host_addr(0, 3'd0, low)));
      void'(send_read(host_addr(1, 3'd0, low | 31'h7C00_0000)));
      void'(send_read(host_addr(2, 3'd0, low | 31'h2400_0000)));
    end
    wait_quiet();

    // same line in a reused entry
    note("same line in a reused queue entry");
    for (int c = 0; c < NUM_CHAN; c++) begin
      refuse_read_pct[c]  = 0;
      refuse_write_pct[c] = 0;
      reorder[c]          = 1'b0;
    end
    for (int first = 0; first < NUM_CHAN; first += 4)
      stepped_queue_round(first);
  endtask

  // ------------------------------------------------------------
  // config: packets among requests to the decoder they change
  // ------------------------------------------------------------
  function automatic logic [45:0] near_base_addr();
    return {24'h010 + 24'(rand_below(8)), 4'h0, 18'(rand_below(1 << 12))};
  endfunction

  task automatic test_config();
    logic [191:0] cases [0:4095];
    string        path;
    int           count;
    bring_up();

    // changes of decoder 0 with requests on both sides of the packet (DR-06)
    for (int k = 0; k < 24; k++) begin
      longint      when;
      logic [1:0]  register;
      logic [23:0] value;
      program_decoder(0, 24'h010, 24'h008, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h000));
      wait_link_empty();
      case (k % 8)
        0: begin register = REG_CTRL; value = {1'b0, make_ctrl(1'b1, IW_3, 3'd0, 3'd1, 12'h000)}; end
        1: begin register = REG_CTRL; value = {1'b0, make_ctrl(1'b1, IW_2, 3'd1, 3'd2, 12'h001)}; end
        2: begin register = REG_SIZE; value = 24'h000004; end
        3: begin register = REG_CTRL; value = {1'b0, make_ctrl(1'b0, IW_1, 3'd0, 3'd0, 12'h000)}; end
        4: begin register = REG_CTRL; value = {1'b0, make_ctrl(1'b1, 4'd5, 3'd0, 3'd0, 12'h000)}; end
        5: begin register = REG_BASE; value = 24'h000011; end
        6: begin register = REG_CTRL; value = {1'b0, make_ctrl(1'b1, IW_12, 3'd2, 3'd0, 12'h002)}; end
        default: begin register = REG_SPARE; value = 24'hFFFFFF; end
      endcase
      when = core_cycle + 4;
      for (int j = 0; j < 4; j++)
        void'(send_read(near_base_addr(), when));
      void'(send_config(0, register, value, when));
      for (int j = 0; j < 4; j++)
        void'(send_read(near_base_addr(), when));
      for (int j = 0; j < 8; j++)
        void'(send_write(near_base_addr(), rand_line(), 1'b0, RWD_MEMWR, when + j));
      wait_quiet();
    end

    // decode cases of the reference model, through decoder 0 alone
    if (!$value$plusargs("decode_cases=%s", path))
      path = "tests/cases/decode_cases.memh";
    foreach (cases[i])
      cases[i] = '1;
    $readmemh(path, cases);
    count = 0;
    while (count < 4096 && cases[count] !== '1)
      count++;
    if (count == 0)
      fail($sformatf("no decode cases read from %s", path));
    note($sformatf("%0d decode cases from %s", count, path));
    for (int d = 1; d < 4; d++)
      void'(send_config(d, REG_CTRL, 24'h0));
    for (int i = 0; i < count; i++) begin
      decoder_t [3:0] decoders;
      decode_t        route;
      logic [45:0]    addr;
      decoders         = '0;
      decoders[0].base = cases[i][191:168];
      decoders[0].size = cases[i][167:144];
      decoders[0].ctrl = cases[i][143:121];
      addr             = cases[i][120:75];
      route            = decode(decoders, addr);
      if (route.hit != cases[i][74] ||
          (route.hit && (route.channel != cases[i][73:71] || route.line != cases[i][70:40] ||
                         route.dpa != cases[i][39:0])))
        fail($sformatf("decode case %0d: bench reference gives hit %0b channel %0d line %h dpa %h, case file %h",
                       i, route.hit, route.channel, route.line, route.dpa, cases[i]));
      void'(send_config(0, REG_BASE, decoders[0].base));
      void'(send_config(0, REG_SIZE, decoders[0].size));
      void'(send_config(0, REG_CTRL, {1'b0, decoders[0].ctrl}));
      void'(send_read(addr));
      if (i % 16 == 15)
        wait_quiet();
    end
  endtask

  // ------------------------------------------------------------
  // errors: misses, partial writes, opcodes, poison, stray responses
  // ------------------------------------------------------------
  // Flushed writes of channel 2, decode misses and stray responses of
  // channels 4 and 5 raise records from three sources around one cycle. The
  // misses and strays start offset cycles after channel 2 enters reset.
  task automatic records_together(int offset);
    int     writes [4];
    longint start;
    write_rsp_hold[2] = 1'b1;
    for (int i = 0; i < 4; i++)
      writes[i] = send_write(host_addr(0, 3'd2, next_line(2)), rand_line());
    for (int i = 0; i < 4; i++)
      while (requests[writes[i]].state != STATE_SEEN && core_cycle < watchdog_cycles)
        @(posedge clk_core);
    cycles(8);
    start = core_cycle + 4;
    for (int i = 0; i < REQ_CREDITS; i++)
      void'(send_read(miss_addr(), start + offset));
    for (int c = 4; c < 7; c++) begin
      stray_from[c]  = start + offset;
      stray_burst[c] = 3;
    end
    while (core_cycle < start)
      @(posedge clk_core);
    rst_ch_n[2] <= 1'b0;
    cycles(24);
    rst_ch_n[2]       <= 1'b1;
    write_rsp_hold[2] = 1'b0;
    wait_quiet();
  endtask

  task automatic test_errors();
    logic [45:0] addr;
    int          num;
    bring_up();
    program_decoder(0, 24'h010, 24'h004, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h000));
    wait_quiet();

    // decode misses among hits
    note("decode misses");
    void'(send_read(host_addr(0, 3'd1, 31'd10)));
    void'(send_read(miss_addr()));
    void'(send_read(host_addr(0, 3'd2, 31'd10)));
    void'(send_write(miss_addr(), rand_line()));
    void'(send_read(miss_addr(), 0, REQ_MEMRDDATA));
    void'(send_read(host_addr(0, 3'd1, 31'd10)));
    wait_quiet();

    // partial write: a whole poisoned line, read back poisoned (DR-05)
    note("partial write then read");
    addr = host_addr(0, 3'd3, 31'd20);
    void'(send_write(addr, rand_line(), 1'b0, RWD_MEMWRPTL));
    void'(send_read(addr));
    wait_quiet();

    // reserved opcodes
    note("reserved opcodes");
    for (int op = 2; op <= 6; op++)
      void'(send_read(host_addr(0, 3'd4, 31'd30), 0, 3'(op)));
    for (int op = 2; op <= 3; op++)
      void'(send_write(host_addr(0, 3'd4, 31'd31), rand_line(), 1'b0, 2'(op)));
    void'(send_read(host_addr(0, 3'd4, 31'd31)));
    wait_quiet();

    // reserved RwD opcodes free their lines: more of them than there are lines
    for (int i = 0; i < WLINES + 16; i++)
      void'(send_write(host_addr(0, 3'd4, 31'd32), rand_line(), 1'b0, 2'(2 + i % 2),
                       core_cycle + 6 * i));
    wait_quiet();

    // write poison kept and read back
    note("poisoned write then read");
    addr = host_addr(0, 3'd5, 31'd40);
    void'(send_write(addr, rand_line(), 1'b1));
    void'(send_read(addr));
    wait_quiet();

    // read data poisoned by the controller
    note("controller read poison");
    poison_reads[6] = 2;
    void'(send_read(host_addr(0, 3'd6, 31'd50)));
    void'(send_read(host_addr(0, 3'd6, 31'd51)));
    void'(send_read(host_addr(0, 3'd6, 31'd52)));
    wait_quiet();

    // response for an id not in flight (DR-03)
    note("controller response for an id not in flight");
    inject_stray_id[7] = 9;
    cycles(40);
    void'(send_read(host_addr(0, 3'd7, 31'd60)));
    void'(send_write(host_addr(0, 3'd7, 31'd61), rand_line()));
    wait_quiet();

    // response of the wrong kind for a read in flight
    note("controller response of the wrong kind");
    rsp_hold[1] = 1'b1;
    num = send_read(host_addr(0, 3'd1, 31'd70));
    while (requests[num].state != STATE_SEEN && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    inject_mismatch[1] = 1'b1;
    cycles(30);
    rsp_hold[1] = 1'b0;
    wait_quiet();

    // reserved configuration register: answered, no effect
    note("reserved configuration register");
    void'(send_config(0, REG_SPARE, 24'hFFFFFF));
    void'(send_read(host_addr(0, 3'd1, 31'd10)));
    void'(send_read(host_addr(0, 3'd2, 31'd10)));
    wait_quiet();

    // Records of three sources in one cycle take consecutive sequence
    // numbers. The time from a channel reset to the records of its flushed
    // writes is not specified, so the other two sources are swept across it.
    note("records of three sources together");
    for (int offset = -6; offset <= 30; offset += 3)
      records_together(offset);

    // ordinary traffic after the errors
    light_refusals();
    for (int i = 0; i < 200; i++) begin
      addr = device_addr(0, rand_below(64), 0);
      if (rand_below(10) == 0)
        void'(send_read(miss_addr()));
      else if (rand_below(2) == 0)
        void'(send_read(addr));
      else
        void'(send_write(addr, rand_line(), rand_below(10) == 0));
    end
  endtask

  function automatic void light_refusals();
    for (int c = 0; c < NUM_CHAN; c++) begin
      refuse_read_pct[c]  = 10;
      refuse_write_pct[c] = 10;
      latency_max[c]      = 6;
      reorder[c]          = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------
  // full: every table of the block filled
  // ------------------------------------------------------------
  task automatic test_full();
    int start;
    int held;
    int waiting;
    int smallest;
    bring_up();
    program_decoder(0, 24'h010, 24'h010, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h000));
    wait_quiet();

    // reorder buffer: exactly 128 reads reach the controllers while DRS is held
    note("reorder buffer full");
    drs_ready_pct = 0;
    start         = total_accepted();
    for (int i = 0; i < ROB_SLOTS + 12; i++)
      void'(send_read(host_addr(0, 3'(i % 8), next_line(i % 8))));
    cycles(800);
    held = total_accepted() - start;
    // A slot may free as its line moves into the DRS output stage, so a few more may pass
    $display("FIGURE rob_reads_held %0d", held);
    if (held < ROB_SLOTS)
      fail($sformatf("%0d reads reached the controllers with DRS held, the reorder buffer holds %0d",
                     held, ROB_SLOTS));
    drs_ready_pct = 100;
    wait_quiet();

    // write lines: every controller refuses writes, so lines and buffers fill
    note("write lines full");
    for (int c = 0; c < NUM_CHAN; c++)
      refuse_write_pct[c] = 100;
    rwd_times.delete();
    for (int i = 0; i < 120; i++)
      void'(send_write(host_addr(0, 3'(i % 8), next_line(i % 8)), rand_line()));
    cycles(800);
    held = rwd_times.size();
    $display("FIGURE write_lines_held %0d", held - NUM_CHAN * WD_BUFFERS);
    if (held != WLINES + NUM_CHAN * WD_BUFFERS)
      fail($sformatf("%0d writes taken with every write refused, expected %0d lines + %0d buffers",
                     held, WLINES, NUM_CHAN * WD_BUFFERS));
    for (int c = 0; c < NUM_CHAN; c++)
      refuse_write_pct[c] = 0;
    wait_quiet();

    // ids: slow controllers, 32 requests in flight on every channel
    note("32 ids in flight per channel, then a full queue on channel 0");
    for (int c = 0; c < NUM_CHAN; c++) begin
      rsp_hold[c]     = 1'b1;
      inflight_max[c] = 0;
    end
    for (int i = 0; i < NUM_CHAN * 36; i++)
      void'(send_write(host_addr(0, 3'(i % 8), next_line(i % 8)), rand_line()));
    cycles(800);
    smallest = IDS;
    for (int c = 0; c < NUM_CHAN; c++)
      if (inflight_max[c] < smallest)
        smallest = inflight_max[c];
    $display("FIGURE ids_in_flight_min %0d", smallest);
    if (smallest != IDS)
      fail($sformatf("a channel reached %0d requests in flight, expected %0d", smallest, IDS));

    // queue of channel 0: reads wait behind the full id table
    for (int i = 0; i < QUEUE_DEPTH + 8; i++)
      void'(send_read(host_addr(0, 3'd0, next_line(0))));
    cycles(600);
    waiting = 0;
    foreach (requests[i])
      if (requests[i].state == STATE_ACCEPTED && requests[i].route.hit &&
          requests[i].route.channel == 3'd0)
        waiting++;
    $display("FIGURE chan0_waiting %0d", waiting);
    if (waiting < QUEUE_DEPTH)
      fail($sformatf("channel 0 holds %0d waiting requests, its queue alone holds %0d", waiting,
                     QUEUE_DEPTH));
    for (int c = 0; c < NUM_CHAN; c++)
      rsp_hold[c] = 1'b0;
    wait_quiet();

    // tags: reads held in the reorder buffer, writes held at the controllers
    note("tags in use with DRS, NDR and write completions held");
    drs_ready_pct = 0;
    ndr_ready_pct = 0;
    for (int c = 0; c < NUM_CHAN; c++)
      write_rsp_hold[c] = 1'b1;
    for (int i = 0; i < ROB_SLOTS; i++)
      void'(send_read(host_addr(0, 3'(i % 8), next_line(i % 8))));
    cycles(500);
    for (int i = 0; i < NUM_CHAN * 48; i++)
      void'(send_write(host_addr(0, 3'(i % 8), next_line(i % 8)), rand_line()));
    cycles(1200);
    held = 0;
    foreach (requests[i])
      if (requests[i].state inside {STATE_ACCEPTED, STATE_SEEN, STATE_RESPONDED})
        held++;
    $display("FIGURE tags_in_use_max %0d", held);
    if (held < ROB_SLOTS + NUM_CHAN * (IDS + WD_BUFFERS) + WLINES)
      fail($sformatf("%0d requests held, the reorder buffer, ids, buffers and lines allow %0d",
                     held, ROB_SLOTS + NUM_CHAN * (IDS + WD_BUFFERS) + WLINES));
    drs_ready_pct = 100;
    ndr_ready_pct = 100;
    for (int c = 0; c < NUM_CHAN; c++)
      write_rsp_hold[c] = 1'b0;
    wait_quiet();

    // error FIFO full: lost records counted, then a code-15 record
    note("error FIFO full");
    mgmt_ready_pct = 0;
    start          = records_seen;
    for (int i = 0; i < 30; i++)
      void'(send_read(host_addr(0, 3'd0, 31'd5), 0, 3'(2 + i % 5)));
    cycles(400);
    mgmt_ready_pct = 100;
    wait_quiet();
    $display("FIGURE records_lost %0d", lost_total);
    if (lost_total == 0)
      fail("no records reported lost with the error FIFO full");
    if (30 - lost_total < ERR_DEPTH)
      fail($sformatf("only %0d records kept by a %0d-record FIFO", 30 - lost_total, ERR_DEPTH));

    // Stray responses back to back on four channels use up the error credits
    // of each partition while the error FIFO still has room, so every event
    // must come out as a record of its own, in the order of its partition
    note("error events of four partitions back to back");
    for (int first = 0; first < NUM_CHAN; first += 4) begin
      for (int c = first; c < first + 4; c++)
        stray_burst[c] = 8;
      for (int c = first; c < first + 4; c++)
        while (stray_burst[c] != 0 && core_cycle < watchdog_cycles)
          @(posedge clk_core);
      wait_quiet();
    end

    // All eight at once with the FIFO full, where each event is either
    // recorded or counted as lost
    note("error events of every partition with the error FIFO full");
    start          = lost_total;
    mgmt_ready_pct = 0;
    for (int c = 0; c < NUM_CHAN; c++)
      stray_burst[c] = 16;
    cycles(300);
    mgmt_ready_pct = 100;
    wait_quiet();
    note($sformatf("%0d of %0d events counted as lost", lost_total - start, NUM_CHAN * 16));
  endtask

  // ------------------------------------------------------------
  // latency: request, read and retry loop
  // ------------------------------------------------------------
  // From the clk_core edge that takes the M2S transfer to the mcN_clk edge at which the
  // controller takes the first beat at its pin (design specification, section 3)
  function automatic int request_latency(int num);
    return core_cycles_between(requests[num].accept_ps, requests[num].port_ps);
  endfunction

  // From the mcN_clk edge that transfers the last read data beat to the clk_core edge
  // that completes the DRS transfer
  function automatic int read_latency(int num);
    return core_cycles_between(requests[num].last_beat_ps, requests[num].drs_ps);
  endfunction

  task automatic test_latency();
    int num;
    int read_request;
    int write_request;
    int read_data;
    bring_up();
    program_decoder(0, 24'h010, 24'h010, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h000));
    for (int c = 0; c < NUM_CHAN; c++) begin
      latency_min[c] = 1;
      latency_max[c] = 1;
    end
    wait_quiet();

    // one request at a time, queue empty, read at the head of the reorder buffer
    trace_window  = 1'b1;
    read_request  = 0;
    write_request = 0;
    read_data     = 0;
    // both phases of clk_ch against the presenting clk_core edge
    for (int c = 0; c < NUM_CHAN; c++)
      for (int half = 0; half < 2; half++) begin
        @(posedge mc_clk[c]);
        num = send_read(host_addr(0, 3'(c), 31'(100 + 2 * c + half)), core_cycle + 2 + half);
        wait_quiet();
        if (request_latency(num) > read_request)
          read_request = request_latency(num);
        if (read_latency(num) > read_data)
          read_data = read_latency(num);
        @(posedge mc_clk[c]);
        num = send_write(host_addr(0, 3'(c), 31'(200 + 2 * c + half)), rand_line(), 1'b0,
                         RWD_MEMWR, core_cycle + 2 + half);
        wait_quiet();
        if (request_latency(num) > write_request)
          write_request = request_latency(num);
      end

    trace_window = 1'b0;

    // retry loop: one refused read and one refused write
    refuse_next[4] = 1;
    void'(send_read(host_addr(0, 3'd4, 31'd300)));
    wait_quiet();
    refuse_next[5] = 1;
    void'(send_write(host_addr(0, 3'd5, 31'd301), rand_line()));
    wait_quiet();

    $display("FIGURE req_latency_read_cycles %0d", read_request);
    $display("FIGURE req_latency_write_cycles %0d", write_request);
    $display("FIGURE read_latency_cycles %0d", read_data);
    $display("FIGURE retry_loop_ch_cycles %0d", retry_loop_max);
    if (read_request > 18)
      fail($sformatf("read request latency %0d core cycles, limit 18", read_request));
    if (write_request > 18)
      fail($sformatf("write request latency %0d core cycles, limit 18", write_request));
    if (read_data > 14)
      fail($sformatf("read latency %0d core cycles, limit 14", read_data));
    if (retry_loop_count < 2 || retry_loop_max != 1)
      fail($sformatf("retry loop: %0d replays, longest %0d clk_ch cycles, expected 1",
                     retry_loop_count, retry_loop_max));
    if (trace_on) begin
      $display("stage trace: request latency %0d for reads, %0d for writes, read latency %0d",
               trace_read_request, trace_write_request, trace_read_return);
      if (trace_read_request != read_request || trace_write_request != write_request ||
          trace_read_return != read_data)
        fail("the stage trace and the bench disagree on the latencies");
    end
  endtask

  // ------------------------------------------------------------
  // starve: a write among refused reads; the head read among eight returns
  // ------------------------------------------------------------
  task automatic test_starve();
    int write_num;
    int younger [$];
    int nums [NUM_CHAN];
    int worst;
    int latency;
    // The same-line rounds of channels 0 and 6 take about 20000 cycles
    watchdog_cycles = 70000;
    bring_up();
    program_decoder(0, 24'h010, 24'h010, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h000));
    wait_quiet();

    // one write queued among saturated, refused reads of channel 6
    note("one write among refused reads");
    refuse_read_pct[6] = 85;
    for (int i = 0; i < 40; i++)
      void'(send_read(host_addr(0, 3'd6, next_line(6))));
    wait_link_empty();
    write_num = send_write(host_addr(0, 3'd6, next_line(6)), rand_line());
    while (requests[write_num].state == STATE_QUEUED && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    for (int i = 0; i < 40; i++)
      younger.push_back(send_read(host_addr(0, 3'd6, next_line(6))));
    wait_quiet();
    foreach (younger[i])
      if (requests[younger[i]].port_cycle < requests[write_num].port_cycle)
        fail($sformatf("younger read %s reached the port before the oldest ready write",
                       describe(younger[i])));
    $display("FIGURE starved_write_issue_cycles %0d",
             requests[write_num].port_cycle - requests[write_num].accept_cycle);
    refuse_read_pct[6] = 0;

    // eight partitions complete reads on one edge; the head read is in each partition in turn
    note("eight reads complete on one edge");
    for (int c = 0; c < NUM_CHAN; c++) begin
      latency_min[c] = 1;
      latency_max[c] = 1;
    end
    worst = 0;
    for (int round = 0; round < NUM_CHAN; round++) begin
      int head;
      int k;
      head = NUM_CHAN - 1 - round;
      for (int c = 0; c < NUM_CHAN; c++)
        rsp_hold[c] = 1'b1;
      nums[0] = send_read(host_addr(0, 3'(head), next_line(head)));
      k = 1;
      for (int c = 0; c < NUM_CHAN; c++)
        if (c != head) begin
          nums[k] = send_read(host_addr(0, 3'(c), next_line(c)));
          k++;
        end
      for (int i = 0; i < NUM_CHAN; i++)
        while (requests[nums[i]].state != STATE_SEEN && core_cycle < watchdog_cycles)
          @(posedge clk_core);
      rsp_release_cycle = core_cycle + 6;
      for (int c = 0; c < NUM_CHAN; c++)
        rsp_hold[c] = 1'b0;
      wait_quiet();
      for (int i = 1; i < NUM_CHAN; i++)
        if (requests[nums[i]].last_beat_cycle != requests[nums[0]].last_beat_cycle)
          fail("bench: the eight read returns did not end on one edge");
      latency = read_latency(nums[0]);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE head_read_latency_cycles %0d", worst);
    if (worst > 14)
      fail($sformatf("head read latency %0d core cycles with eight returns on one edge, limit 14",
                     worst));

    // A read that waits in queue entry e for the refusal window of an older
    // read to its line is ready once that read is accepted, and is then the
    // oldest ready entry. Two rounds give the older read different ids.
    note("same-line wait ends in every queue entry of channel 1");
    for (int entry = 0; entry < QUEUE_DEPTH; entry++)
      for (int round = 0; round < 2; round++)
        wait_end_round(3'd1, entry, round * 9);

    // Every older entry of channel 0, and of channel 6 with the younger
    // request in entries 20 and 27
    note("same-line order from every older queue entry of channels 0 and 6");
    for (int older = 0; older < QUEUE_DEPTH - 1; older++) begin
      same_line_round(3'd0, older, older < 20 ? 20 : older + 1);
      same_line_round(3'd6, older, older < 20 ? 20 : QUEUE_DEPTH - 1);
    end
  endtask

  // Reads O and Y of line L take queue entries older and younger while an
  // earlier read P of L replays, and reads of line H, whose first read also
  // replays, hold the entries around them. H is released first, then P, so
  // O and Y are ready together and Y must wait for O's refusal window.
  task automatic same_line_round(logic [2:0] channel, int older, int younger);
    logic [30:0] line_h;
    logic [30:0] line_l;
    int          head;
    int          first;
    int          last;
    wait_quiet();
    line_h                      = next_line(channel);
    line_l                      = next_line(channel);
    refuse_line[channel]        = line_h;
    refuse_line_count[channel]  = 1000;
    refuse_other[channel]       = line_l;
    refuse_other_count[channel] = 1000;

    head = send_read(host_addr(0, channel, line_h));
    while (requests[head].port_cycle == 0 && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    first = send_read(host_addr(0, channel, line_l));
    while (requests[first].port_cycle == 0 && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    last = head;
    for (int i = 0; i < older; i++)
      last = send_read(host_addr(0, channel, line_h));
    void'(send_read(host_addr(0, channel, line_l)));
    for (int i = older + 1; i < younger; i++)
      last = send_read(host_addr(0, channel, line_h));
    void'(send_read(host_addr(0, channel, line_l)));
    wait_link_empty();
    cycles(8);

    refuse_line_count[channel] = 0;
    while (requests[last].state inside {STATE_QUEUED, STATE_ACCEPTED} &&
           core_cycle < watchdog_cycles)
      @(posedge clk_core);
    cycles(12);
    refuse_other_count[channel] = 0;
    wait_quiet();
  endtask

  // Line H is refused until further notice, so its first read replays and
  // the reads behind it hold entries 0 to entry-1. Read Q0 of line Q is
  // refused in the other port cycles while Q1 takes the entry behind them.
  // Reads held at the controller keep their ids and shift the ids of the
  // reads that follow.
  task automatic wait_end_round(logic [2:0] channel, int entry, int held);
    logic [30:0] line_h;
    logic [30:0] line_q;
    int          head;
    int          first;
    int          second;
    int          younger;
    wait_quiet();
    rsp_hold[channel] = 1'b1;
    for (int i = 0; i < held; i++)
      void'(send_read(host_addr(0, channel, next_line(channel))));
    line_h                     = next_line(channel);
    line_q                     = next_line(channel);
    refuse_line[channel]       = line_h;
    refuse_line_count[channel] = 1000;
    refuse_other[channel]       = line_q;
    refuse_other_count[channel] = 1000;

    head = send_read(host_addr(0, channel, line_h));
    while (requests[head].port_cycle == 0 && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    for (int i = 0; i < entry; i++)
      void'(send_read(host_addr(0, channel, line_h)));
    first = send_read(host_addr(0, channel, line_q));
    while (requests[first].port_cycle == 0 && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    second = send_read(host_addr(0, channel, line_q));
    wait_link_empty();
    cycles(8);

    refuse_other_count[channel] = 0;
    while (requests[first].state == STATE_ACCEPTED && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    cycles(12);
    younger = send_read(host_addr(0, channel, next_line(channel)));
    wait_link_empty();
    cycles(24);
    refuse_line_count[channel] = 0;
    rsp_hold[channel]          = 1'b0;
    wait_quiet();
    if (requests[second].port_cycle == 0 || requests[younger].port_cycle == 0 ||
        requests[second].port_cycle > requests[younger].port_cycle)
      fail($sformatf("queue entry %0d: %s, ready since its line's older read was accepted, issued after the younger %s",
                     entry, describe(second), describe(younger)));
  endtask

  // ------------------------------------------------------------
  // rst_core: core reset in mid-traffic
  // ------------------------------------------------------------
  task automatic test_rst_core();
    logic [45:0] addr;
    int          first_read;
    int          first_write;
    bring_up();
    program_decoder(0, 24'h010, 24'h030, make_ctrl(1'b1, IW_3, 3'd0, 3'd0, 12'h000));
    wait_quiet();
    addr = host_addr(0, 3'd1, 31'd7);

    for (int c = 0; c < NUM_CHAN; c++) begin
      refuse_read_pct[c] = 10;
      latency_max[c]     = 8;
      reorder[c]         = 1'b1;
    end
    ndr_ready_pct = 70;
    drs_ready_pct = 70;
    for (int round = 0; round < 2; round++) begin
      note($sformatf("core reset %0d in mid-traffic", round));
      fresh_traffic(400, 0, 50);
      for (int i = 0; i < 6; i++)
        void'(send_read(miss_addr()));
      if (round == 1) begin
        ndr_ready_pct  = 0;
        mgmt_ready_pct = 0;
      end
      cycles(250);
      if (open_requests < 50)
        fail($sformatf("bench: only %0d requests open at the reset", open_requests));
      #(period_ns / 4.0) rst_core_n = 1'b0;
      @(posedge clk_core);
      core_reset();
      bench_decoders = '0;
      cycles(30 + 10 * round);

      // all state gone: the decoders are off, so both first accesses miss
      first_read  = send_read(addr);
      first_write = send_write(addr, rand_line());
      for (int i = 0; i < REQ_CREDITS - 1; i++)
        void'(send_read(addr));
      ndr_ready_pct  = 70;
      mgmt_ready_pct = 100;
      #(period_ns / 4.0) rst_core_n = 1'b1;
      @(posedge clk_core);
      check_first_access(first_read, first_write);
      wait_quiet();

      program_decoder(0, 24'h010, 24'h030, make_ctrl(1'b1, IW_3, 3'd0, 3'd0, 12'h000));
      fresh_traffic(200, 0, 50);
      wait_quiet();
    end
  endtask

  // ------------------------------------------------------------
  // Same-line order from a full queue
  // ------------------------------------------------------------
  localparam int PATTERN_PAIRS    = 0;
  localparam int PATTERN_DISTINCT = 1;
  localparam int PATTERN_CHAIN    = 2;

  // The queue fills in arrival order while nothing issues, so request k of a
  // pattern stands in entry k. PAIRS puts entries 0 and 3 on one line, and
  // entries 4 and 20 on another with entries 5 to 19 waiting on a third line
  // between them. DISTINCT gives every entry a line of its own. CHAIN puts
  // entries 0 to 15 and 20 on one line.
  function automatic logic [30:0] pattern_line(int pattern, logic [30:0] base, int k);
    case (pattern)
      PATTERN_PAIRS:
        if (k == 3)
          return base;
        else if (k == 20)
          return base + 31'd4;
        else if (k >= 5 && k <= 19)
          return base + 31'd5;
      PATTERN_CHAIN:
        if (k <= 15 || k == 20)
          return base;
      default: ;
    endcase
    return base + 31'(k);
  endfunction

  function automatic logic [30:0] fresh_lines(int channel, int count);
    logic [30:0] first;
    first = next_line(channel);
    fresh_line[channel] += count - 1;
    return first;
  endfunction

  task automatic wait_port(int nums [NUM_CHAN], int first);
    for (int c = first; c < first + 4; c++)
      while (requests[nums[c]].port_cycle == 0 && core_cycle < watchdog_cycles)
        @(posedge clk_core);
  endtask

  // Four channels are reset while a full queue of reads is sent to each, and
  // all of it issues from the first cycle after the reset. The line of entry
  // 0 is refused twice, so its window is still open when entries 1 and 2
  // have gone. parity sets the clk_ch phase at which the entries arrive.
  task automatic reset_queue_round(int first, int pattern, int parity);
    logic [30:0] base [NUM_CHAN];
    wait_quiet();
    for (int c = first; c < first + 4; c++)
      rst_ch_n[c] <= 1'b0;
    cycles(8);
    while (core_cycle % 2 != longint'(parity))
      @(posedge clk_core);
    for (int c = first; c < first + 4; c++) begin
      base[c] = fresh_lines(c, QUEUE_DEPTH);
      for (int k = 0; k < QUEUE_DEPTH; k++)
        void'(send_read(host_addr(0, 3'(c), pattern_line(pattern, base[c], k))));
      if (pattern == PATTERN_PAIRS) begin
        refuse_line[c]       = base[c];
        refuse_line_count[c] = 2;
      end
    end
    wait_link_empty();
    cycles(40);
    for (int c = first; c < first + 4; c++)
      rst_ch_n[c] <= 1'b1;
    wait_quiet();
  endtask

  // Every id of four channels is held by a write while a CHAIN queue fills.
  // Two responses let entry 0, refused until further notice, and entry 16
  // issue. Two more requests then take entries 0 and 16, the second on the
  // line of the chain, so it is younger than entry 20 in a higher entry.
  task automatic stepped_queue_round(int first);
    logic [30:0] base  [NUM_CHAN];
    int          head  [NUM_CHAN];
    int          other [NUM_CHAN];
    bit          done;
    wait_quiet();
    for (int c = first; c < first + 4; c++) begin
      rsp_hold[c] = 1'b1;
      for (int i = 0; i < IDS; i++)
        void'(send_write(host_addr(0, 3'(c), next_line(c)), rand_line()));
    end
    do begin
      @(posedge clk_core);
      done = 1'b1;
      for (int c = first; c < first + 4; c++)
        if (inflight_now[c] < IDS)
          done = 1'b0;
    end while (!done && core_cycle < watchdog_cycles);

    for (int c = first; c < first + 4; c++) begin
      base[c] = fresh_lines(c, QUEUE_DEPTH);
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        int num;
        num = send_read(host_addr(0, 3'(c), pattern_line(PATTERN_CHAIN, base[c], k)));
        if (k == 0)
          head[c] = num;
        if (k == 16)
          other[c] = num;
      end
    end
    wait_link_empty();
    cycles(40);

    for (int c = first; c < first + 4; c++) begin
      refuse_line[c]       = base[c];
      refuse_line_count[c] = 1000;
      rsp_allow[c]         = 1;
    end
    wait_port(head, first);
    for (int c = first; c < first + 4; c++)
      rsp_allow[c] = 1;
    wait_port(other, first);

    for (int c = first; c < first + 4; c++) begin
      void'(send_read(host_addr(0, 3'(c), next_line(c))));
      void'(send_read(host_addr(0, 3'(c), base[c])));
    end
    wait_link_empty();
    cycles(40);
    for (int c = first; c < first + 4; c++) begin
      refuse_line_count[c] = 0;
      rsp_hold[c]          = 1'b0;
    end
    wait_quiet();
  endtask

  // ------------------------------------------------------------
  // rst_ch: channel resets in mid-traffic
  // ------------------------------------------------------------
  // First ROB slots of the rounds that hold a read on every id
  localparam int FLUSH_SLOT_BASE [6] = '{0, 33, 66, 100, 8, 48};

  task automatic test_rst_ch();
    int progress [NUM_CHAN];
    int flushed;
    int first;
    bring_up();
    program_decoder(0, 24'h010, 24'h010, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h000));
    wait_quiet();
    for (int c = 0; c < NUM_CHAN; c++) begin
      latency_max[c]     = 10;
      reorder[c]         = 1'b1;
      refuse_read_pct[c] = 10;
    end

    // channel 3 in mid-traffic; the other channels go on
    note("channel 3 reset in mid-traffic");
    fresh_traffic(500, 0, 50);
    cycles(150);
    for (int c = 0; c < NUM_CHAN; c++)
      progress[c] = accepted_reads[c] + accepted_writes[c];
    rst_ch_n[3] <= 1'b0;
    cycles(40);
    for (int c = 0; c < NUM_CHAN; c++)
      if (c != 3 && accepted_reads[c] + accepted_writes[c] == progress[c])
        fail($sformatf("channel %0d stalled during the reset of channel 3", c));
    first = send_read(host_addr(0, 3'd3, next_line(3)));
    rst_ch_n[3] <= 1'b1;
    wait_quiet();
    if (requests[first].flushed)
      fail("a read queued during the reset of channel 3 was flushed");
    note($sformatf("%0d reads and %0d writes flushed", flushed_reads, flushed_writes));

    // every id of channel 5 in flight, more requests queued behind them (DR-03)
    note("channel 5 reset with every id in flight");
    flushed    = flushed_reads + flushed_writes;
    rsp_hold[5] = 1'b1;
    refuse_read_pct[5] = 0;
    for (int i = 0; i < IDS + 2; i++)
      if (i % 6 == 5)
        void'(send_write(host_addr(0, 3'd5, next_line(5)), rand_line()));
      else
        void'(send_read(host_addr(0, 3'd5, next_line(5))));
    while (inflight_now[5] < IDS && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    for (int i = 0; i < 8; i++)
      void'(send_read(host_addr(0, 3'd5, next_line(5))));
    void'(send_write(host_addr(0, 3'd5, next_line(5)), rand_line()));
    cycles(60);
    rst_ch_n[5] <= 1'b0;
    cycles(2);
    rsp_hold[5] = 1'b0;
    cycles(40);
    rst_ch_n[5] <= 1'b1;
    wait_quiet();
    if (flushed_reads + flushed_writes - flushed < IDS)
      fail($sformatf("%0d requests flushed by the reset of channel 5, %0d were in flight",
                     flushed_reads + flushed_writes - flushed, IDS));

    // Channel 0 holds reads on most ids and writes on the last ones, and is
    // reset with all of them in flight and more queued
    note("channel 0 reset with reads and writes on many ids");
    flushed            = flushed_reads + flushed_writes;
    rsp_hold[0]        = 1'b1;
    refuse_read_pct[0] = 0;
    for (int i = 0; i < IDS + 12; i++)
      if (i >= IDS - 6 && i % 2 == 0)
        void'(send_write(host_addr(0, 3'd0, next_line(0), rand_below(12)), rand_line()));
      else
        void'(send_read(host_addr(0, 3'd0, next_line(0), rand_below(12))));
    while (inflight_now[0] < IDS && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    cycles(120);
    rst_ch_n[0] <= 1'b0;
    cycles(2);
    rsp_hold[0] = 1'b0;
    cycles(40);
    rst_ch_n[0] <= 1'b1;
    wait_quiet();
    if (flushed_reads + flushed_writes - flushed < IDS)
      fail($sformatf("%0d requests flushed by the reset of channel 0, %0d were in flight",
                     flushed_reads + flushed_writes - flushed, IDS));

    // the controller leaves reset after the partition and refuses until then
    note("channel 1 reset, controller released 30 clk_ch cycles late");
    reset_extra[1] = 30;
    for (int i = 0; i < 80; i++)
      if (i % 3 == 2)
        void'(send_write(host_addr(0, 3'd1, next_line(1)), rand_line(), 1'b0, RWD_MEMWR,
                         core_cycle + 4 * i));
      else
        void'(send_read(host_addr(0, 3'd1, next_line(1)), core_cycle + 4 * i));
    cycles(80);
    rst_ch_n[1] <= 1'b0;
    cycles(30);
    rst_ch_n[1] <= 1'b1;
    wait_quiet();
    reset_extra[1] = 0;

    // full queues after a channel reset
    note("full queues after channel resets");
    for (int c = 0; c < NUM_CHAN; c++) begin
      refuse_read_pct[c] = 0;
      reorder[c]         = 1'b0;
    end
    for (int parity = 0; parity < 2; parity++)
      for (int first = 0; first < NUM_CHAN; first += 4)
        reset_queue_round(first, parity == 0 ? PATTERN_PAIRS : PATTERN_DISTINCT, parity);
    for (int first = 0; first < NUM_CHAN; first += 4)
      reset_queue_round(first, PATTERN_DISTINCT, 0);

    // Each id holds a read at the reset, at slot offsets that set and clear
    // every slot bit of every id over the rounds
    note("channel 2 reset with a read on every id");
    flushed = flushed_reads;
    foreach (FLUSH_SLOT_BASE[round])
      flush_every_id_round(3'd2, FLUSH_SLOT_BASE[round]);
    if (flushed_reads - flushed != IDS * $size(FLUSH_SLOT_BASE))
      fail($sformatf("%0d reads flushed by the resets of channel 2, %0d were in flight",
                     flushed_reads - flushed, IDS * $size(FLUSH_SLOT_BASE)));

    // The resets returned the buffers of issued writes only, so each
    // partition still holds exactly its three write-data buffers
    note("write-data buffers after the channel resets");
    write_buffers_held();
  endtask

  // Reads that take their ROB slots from base on, one for each id of the
  // channel, all in flight when the channel is reset
  task automatic flush_every_id_round(logic [2:0] channel, int base);
    int pad;
    wait_quiet();
    pad = (base - read_slot_next + ROB_SLOTS) % ROB_SLOTS;
    for (int i = 0; i < pad; i++)
      void'(send_read(host_addr(0, 3'd7, next_line(7))));
    wait_link_empty();
    rsp_hold[channel] = 1'b1;
    for (int i = 0; i < IDS; i++)
      void'(send_read(host_addr(0, channel, next_line(channel))));
    while (inflight_now[channel] < IDS && core_cycle < watchdog_cycles)
      @(posedge clk_core);
    cycles(8);
    rst_ch_n[channel] <= 1'b0;
    cycles(16);
    rsp_hold[channel]  = 1'b0;
    rst_ch_n[channel] <= 1'b1;
    wait_quiet();
  endtask

  // Writes to every channel are refused, so each write line and write-data
  // buffer fills and holds one write; more credits than buffers let more in
  task automatic write_buffers_held();
    int held;
    wait_quiet();
    for (int c = 0; c < NUM_CHAN; c++)
      refuse_write_pct[c] = 100;
    rwd_times.delete();
    for (int i = 0; i < WLINES + NUM_CHAN * WD_BUFFERS + 16; i++)
      void'(send_write(host_addr(0, 3'(i % 8), next_line(i % 8)), rand_line()));
    cycles(600);
    held = rwd_times.size();
    if (held != WLINES + NUM_CHAN * WD_BUFFERS)
      fail($sformatf("%0d writes taken with every write refused, expected %0d lines + %0d buffers",
                     held, WLINES, NUM_CHAN * WD_BUFFERS));
    for (int c = 0; c < NUM_CHAN; c++)
      refuse_write_pct[c] = 0;
    wait_quiet();
  endtask

  // ------------------------------------------------------------
  // phase, after starve: controllers that accept in some clk_ch cycles only
  // ------------------------------------------------------------
  // A controller in phase refuses in cycle t+1 whenever t mod its period is
  // its slot. Replays that always return in one phase would never be
  // accepted by it, and every DRS behind such a read would wait for ever.
  localparam int PHASE_PART_LIMIT  = 1000;
  localparam int PHASE_MIXED_LIMIT = 2500;

  function automatic void set_phase(int channel, int period, int slot);
    refuse_period[channel] = period;
    refuse_slot[channel]   = slot;
    note($sformatf("controller %0d refuses after clk_ch cycles t mod %0d = %0d", channel, period,
                   slot));
  endfunction

  // A part whose requests are not all answered by its limit fails
  task automatic phase_deadline(int nums [$], string part, string response, int limit,
                                output bit stalled);
    longint start;
    int     open;
    start = core_cycle;
    do begin
      @(posedge clk_core);
      open = 0;
      foreach (nums[i])
        if (is_open(nums[i]))
          open++;
    end while (open != 0 && core_cycle - start < limit);
    stalled = open != 0;
    if (stalled)
      fail($sformatf("phase %s: %0d of %0d %s missing %0d core cycles after they were sent",
                     part, open, nums.size(), response, limit));
    $display("FIGURE phase_%s_cycles %0d", part, core_cycle - start);
  endtask

  // Channel of request i of a part: half to the part's own controller in
  // phase, a quarter to the one in a phase of three, the rest to controllers
  // not in phase
  localparam int PHASE_FREE [5] = '{0, 1, 2, 6, 7};

  function automatic int phase_channel(int i, int own);
    if (i % 2 == 0)
      return own;
    if (i % 4 == 1)
      return 5;
    return PHASE_FREE[(i / 4) % 5];
  endfunction

  task automatic test_phase();
    int          nums [$];
    logic [45:0] written [$];
    bit          writes_stalled;
    bit          reads_stalled;
    bit          mixed_stalled;
    program_decoder(0, 24'h010, 24'h030, make_ctrl(1'b1, IW_3, 3'd0, 3'd0, 12'h000));
    wait_quiet();

    // Writes go to controllers 4 and 5, reads to 3 and 5, so that a write
    // that never passes does not hold back the reads and both parts show
    note("controllers 3 and 4 busy in one clk_ch phase of two each, 5 in one of three");
    set_phase(3, 2, 0);
    set_phase(4, 2, 1);
    set_phase(5, 3, 2);

    note("48 writes, half of them to controller 4");
    for (int i = 0; i < 48; i++) begin
      int channel;
      channel = phase_channel(i, 4);
      written.push_back(host_addr(0, 3'(channel), next_line(channel), i % 3));
      nums.push_back(send_write(written[i], rand_line()));
    end
    phase_deadline(nums, "writes", "NDR", PHASE_PART_LIMIT, writes_stalled);

    nums.delete();
    note("64 reads, half of them to controller 3");
    for (int i = 0; i < 64; i++) begin
      int channel;
      channel = phase_channel(i, 3);
      nums.push_back(send_read(host_addr(0, 3'(channel), next_line(channel), i % 3)));
    end
    phase_deadline(nums, "reads", "DRS", PHASE_PART_LIMIT, reads_stalled);
    if (writes_stalled || reads_stalled) begin
      check_closed();
      finish_run(1'b0);
    end
    wait_quiet();

    // Every controller in phase, with random refusals on top so that
    // requests reach their fourth and later attempts
    note("mixed traffic, every controller in phase");
    nums.delete();
    for (int c = 0; c < NUM_CHAN; c++) begin
      if (c < 6)
        set_phase(c, 2, c % 2);
      else
        set_phase(c, 3, c % 3);
      refuse_read_pct[c]  = 20;
      refuse_write_pct[c] = 15;
      latency_max[c]      = 2 + rand_below(10);
      reorder[c]          = 1'b1;
    end
    foreach (written[i])
      nums.push_back(send_read(written[i]));
    for (int i = 0; i < 600; i++) begin
      logic [45:0] addr;
      addr = device_addr(0, rand_below(120), rand_below(3));
      if (rand_below(100) < 70)
        nums.push_back(send_read(addr));
      else
        nums.push_back(send_write(addr, rand_line(), rand_below(20) == 0));
    end
    phase_deadline(nums, "mixed", "DRS and NDR", PHASE_MIXED_LIMIT, mixed_stalled);
    if (mixed_stalled) begin
      check_closed();
      finish_run(1'b0);
    end

    $display("FIGURE phase_refusals %0d", phase_refusals);
    $display("FIGURE replay_attempts_max %0d", attempt_max);
    if (phase_refusals == 0)
      fail("phase: no request was presented in a refusing phase");
    if (attempt_max < 4)
      fail($sformatf("phase: no request reached its fourth attempt (longest %0d)", attempt_max));

    phase_accept_rounds();
  endtask

  // ------------------------------------------------------------
  // phase, accept rounds: controllers that accept in one clk_ch cycle of P
  // ------------------------------------------------------------
  // A controller in an accept round can take a request only in clk_ch cycles
  // t with t mod P = slot, and refuses in every cycle that follows another.
  // Each round gives the eight controllers eight of the (P, slot) pairs for P
  // from 2 to 16, with writes and reads to each. Attempts that keep to some
  // phases of P leave the requests of the other slots without a response.
  localparam int ACCEPT_PERIOD_MIN = 2;
  localparam int ACCEPT_PERIOD_MAX = 16;
  localparam int ACCEPT_REQUESTS   = 4;
  localparam int ACCEPT_LIMIT      = 3000;

  int accept_cycles_max;
  int accept_cycles_total;
  int accept_attempts_max;
  int accept_attempts_period;
  int accept_attempts_slot;

  // A round with responses missing at its limit fails for each pair whose
  // controller never accepted some of its requests. The controllers then
  // accept in every cycle, so that the round drains and the next one runs.
  task automatic accept_round(int round, int periods [$], int slots [$]);
    int     nums [NUM_CHAN][$];
    int     open;
    int     open_channel;
    int     refused_channel;
    bit     blamed;
    longint start;
    string  pairs;
    pairs = "";
    foreach (periods[c]) begin
      accept_period[c]       = periods[c];
      accept_slot[c]         = slots[c];
      attempt_max_channel[c] = 0;
      pairs = {pairs, $sformatf(" %0d/%0d", periods[c], slots[c])};
    end
    note($sformatf("accept round %0d, P/slot of controllers 0 to %0d:%s", round,
                   periods.size() - 1, pairs));

    // writes and reads in turn
    for (int i = 0; i < ACCEPT_REQUESTS; i++)
      foreach (periods[c]) begin
        logic [45:0] addr;
        addr = host_addr(0, 3'(c), next_line(c), i % 3);
        if (i % 2 == 0)
          nums[c].push_back(send_write(addr, rand_line()));
        else
          nums[c].push_back(send_read(addr));
      end

    start = core_cycle;
    do begin
      @(posedge clk_core);
      open = 0;
      foreach (periods[c])
        for (int i = 0; i < nums[c].size(); i++)
          if (is_open(nums[c][i]))
            open++;
    end while (open != 0 && core_cycle - start < ACCEPT_LIMIT);

    // missing responses, by the pair that holds them back
    if (open != 0) begin
      blamed = 1'b0;
      foreach (periods[c]) begin
        open_channel    = 0;
        refused_channel = 0;
        for (int i = 0; i < nums[c].size(); i++) begin
          if (is_open(nums[c][i]))
            open_channel++;
          if (requests[nums[c][i]].state inside {STATE_QUEUED, STATE_ACCEPTED})
            refused_channel++;
        end
        if (refused_channel != 0) begin
          fail($sformatf("phase accept P %0d slot %0d (controller %0d, round %0d): %0d of %0d responses missing %0d core cycles after they were sent, %0d requests never accepted by the controller",
                         periods[c], slots[c], c, round, open_channel, nums[c].size(),
                         ACCEPT_LIMIT, refused_channel));
          blamed = 1'b1;
        end
      end
      if (!blamed)
        fail($sformatf("phase accept round %0d: %0d of %0d responses missing %0d core cycles after they were sent, though every controller accepted its requests",
                       round, open, ACCEPT_REQUESTS * periods.size(), ACCEPT_LIMIT));
    end

    if (core_cycle - start > accept_cycles_max)
      accept_cycles_max = int'(core_cycle - start);
    accept_cycles_total += int'(core_cycle - start);
    foreach (periods[c]) begin
      if (attempt_max_channel[c] > accept_attempts_max) begin
        accept_attempts_max    = attempt_max_channel[c];
        accept_attempts_period = periods[c];
        accept_attempts_slot   = slots[c];
      end
      accept_period[c] = 0;
    end
    wait_quiet();
  endtask

  task automatic phase_accept_rounds();
    int periods [$];
    int slots [$];
    int round;
    wait_quiet();
    for (int c = 0; c < NUM_CHAN; c++) begin
      refuse_period[c]    = 0;
      refuse_read_pct[c]  = 0;
      refuse_write_pct[c] = 0;
      latency_max[c]      = 2;
      reorder[c]          = 1'b0;
    end
    accept_cycles_max   = 0;
    accept_cycles_total = 0;
    accept_attempts_max = 0;

    round = 0;
    for (int period = ACCEPT_PERIOD_MIN; period <= ACCEPT_PERIOD_MAX; period++)
      for (int slot = 0; slot < period; slot++) begin
        periods.push_back(period);
        slots.push_back(slot);
        if (periods.size() == NUM_CHAN || (period == ACCEPT_PERIOD_MAX && slot == period - 1)) begin
          accept_round(round, periods, slots);
          periods.delete();
          slots.delete();
          round++;
        end
      end

    $display("FIGURE phase_accept_rounds %0d", round);
    $display("FIGURE phase_accept_cycles %0d", accept_cycles_total);
    $display("FIGURE phase_accept_round_cycles_max %0d", accept_cycles_max);
    $display("FIGURE phase_accept_attempts_max %0d", accept_attempts_max);
    $display("FIGURE phase_accept_refusals %0d", accept_refusals);
    note($sformatf("most attempts of one request with P %0d slot %0d", accept_attempts_period,
                   accept_attempts_slot));
    if (accept_refusals == 0)
      fail("phase accept: no request was refused in a cycle its controller could not accept in");
  endtask

  // ------------------------------------------------------------
  // rst_mgmt: management reset while records are raised
  // ------------------------------------------------------------
  task automatic test_rst_mgmt();
    int records_before;
    longint release_cycle;
    bring_up();
    program_decoder(0, 24'h010, 24'h010, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h000));
    wait_quiet();

    note("management reset while records are raised");
    for (int i = 0; i < 200; i++) begin
      logic [2:0] channel;
      channel = 3'(i % 8);
      if (i % 8 == 3)
        void'(send_read(miss_addr(), core_cycle + 3 * i));
      else if (i % 2 == 0)
        void'(send_read(host_addr(0, channel, next_line(channel)), core_cycle + 3 * i));
      else
        void'(send_write(host_addr(0, channel, next_line(channel)), rand_line(), 1'b0, RWD_MEMWR,
                         core_cycle + 3 * i));
    end
    cycles(200);
    rst_mgmt_n <= 1'b0;
    cycles(120);
    records_before = records_seen;
    rst_mgmt_n <= 1'b1;
    release_cycle = core_cycle;
    while (records_seen == records_before && core_cycle - release_cycle < 200)
      @(posedge clk_core);
    if (records_seen == records_before)
      fail("no waiting error record came out after the management reset");
    wait_quiet();

    // reset while a record is offered and not taken
    note("management reset with an offer waiting");
    mgmt_ready_pct = 0;
    for (int i = 0; i < 4; i++)
      void'(send_read(miss_addr()));
    cycles(100);
    rst_mgmt_n <= 1'b0;
    cycles(40);
    mgmt_ready_pct = 100;
    rst_mgmt_n <= 1'b1;
    wait_quiet();
    if (lost_total != 0)
      fail($sformatf("%0d records reported lost across the management reset", lost_total));
  endtask

  // ------------------------------------------------------------
  // shift: scan mode, then an ordinary reset release
  // ------------------------------------------------------------
  task automatic test_shift();
    logic [45:0] addr;
    int          first_read;
    int          first_write;
    scan_clock_on = 1'b1;
    bring_up();
    program_decoder(0, 24'h010, 24'h010, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h000));
    fresh_traffic(150, 0, 50);
    wait_quiet();
    addr = host_addr(0, 3'd2, 31'd9);

    // shift is entered and left with rst_core_n asserted
    note("scan shift");
    #(period_ns / 4.0) rst_core_n = 1'b0;
    @(posedge clk_core);
    core_reset();
    bench_decoders = '0;
    cycles(4);
    scan_mode <= 1'b1;
    scan_en   <= 1'b1;
    for (int i = 0; i < 60; i++) begin
      @(negedge clk_scan);
      scan_in <= 16'(rand64());
      scan_en <= !(i >= 30 && i < 32);
      @(posedge clk_scan);
      if (i >= 2 &&
          ({m2s_req_ready, m2s_rwd_ready, m2s_req_credit, m2s_rwd_credit, s2m_ndr_valid,
            s2m_drs_valid, mgmt_err_valid} !== '0 || mc_req_valid !== '0 || mc_rsp_ready !== '0))
        fail("a functional port valid, ready or credit is not low in scan shift");
    end
    @(negedge clk_scan);
    scan_en <= 1'b0;
    @(posedge clk_core);
    scan_mode <= 1'b0;
    cycles(20);

    // the release that ends shift, with the first accesses offered from it
    first_read  = send_read(addr);
    first_write = send_write(addr, rand_line());
    #(period_ns / 4.0) rst_core_n = 1'b1;
    @(posedge clk_core);
    check_first_access(first_read, first_write);
    note($sformatf("controller clocks started in cycle %0d", phase.mc_start_cycle));
    wait_quiet();

    program_decoder(0, 24'h010, 24'h010, make_ctrl(1'b1, IW_1, 3'd0, 3'd0, 12'h000));
    fresh_traffic(300, 0, 50);
    wait_quiet();
  endtask

  // ------------------------------------------------------------
  // Run
  // ------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("scan_period_ns=%f", scan_period_ns))
      scan_period_ns = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    run_seed        = mix64(64'(seed));
    test_state      = run_seed ^ 64'h7465_7374;
    watchdog_cycles = 40000;
    scan_clock_on   = 1'b0;
    finishing       = 1'b0;
    core_cycle      = 0;
    error_count     = 0;
    checks_on       = 1'b0;
    bench_decoders  = '0;
    retry_loop_max  = 0;
    retry_loop_count = 0;
    attempt_max      = 0;
    phase_refusals   = 0;
    accept_refusals  = 0;
    for (int c = 0; c < NUM_CHAN; c++) begin
      fresh_line[c]      = 0;
      attempt_max_channel[c] = 0;
      inflight_max[c]    = 0;
      inflight_now[c]    = 0;
      accepted_reads[c]  = 0;
      accepted_writes[c] = 0;
    end
    default_settings();
    reset_scoreboard();
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    rst_ch_n   = 8'h00;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "mixed":    test_mixed();
      "hazard":   test_hazard();
      "config":   test_config();
      "errors":   test_errors();
      "full":     test_full();
      "latency":  test_latency();
      "starve":   begin
                    test_starve();
                    test_phase();
                  end
      "rst_core": test_rst_core();
      "rst_ch":   test_rst_ch();
      "rst_mgmt": test_rst_mgmt();
      "shift":    test_shift();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run(1'b1);
  end

endmodule
