// ==============================================================
// mrt_tb_pkg.sv  testbench constants, reference decode and settings
// ==============================================================
package mrt_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------
  // Sizes and encodings
  // ------------------------------------------------------------
  localparam int NUM_CHAN    = 8;
  localparam int REQ_CREDITS = 8;
  localparam int RWD_CREDITS = 8;
  localparam int IDS         = 32;
  localparam int ROB_SLOTS   = 128;
  localparam int WLINES      = 64;
  localparam int WD_BUFFERS  = 3;
  localparam int QUEUE_DEPTH = 28;
  localparam int ERR_DEPTH   = 16;

  localparam logic [2:0] REQ_MEMRD     = 3'd0;
  localparam logic [2:0] REQ_MEMRDDATA = 3'd1;
  localparam logic [2:0] REQ_CFGWR     = 3'd7;
  localparam logic [1:0] RWD_MEMWR     = 2'd0;
  localparam logic [1:0] RWD_MEMWRPTL  = 2'd1;

  localparam logic [1:0] REG_BASE  = 2'd0;
  localparam logic [1:0] REG_SIZE  = 2'd1;
  localparam logic [1:0] REG_CTRL  = 2'd2;
  localparam logic [1:0] REG_SPARE = 2'd3;

  localparam logic [3:0] SOURCE_TOP = 4'd8;

  localparam logic [3:0] CODE_READ_MISS  = 4'd1;
  localparam logic [3:0] CODE_WRITE_MISS = 4'd2;
  localparam logic [3:0] CODE_PARTIAL    = 4'd3;
  localparam logic [3:0] CODE_OPCODE     = 4'd4;
  localparam logic [3:0] CODE_STRAY_ID   = 4'd5;
  localparam logic [3:0] CODE_FLUSH      = 4'd6;
  localparam logic [3:0] CODE_KIND       = 4'd9;
  localparam logic [3:0] CODE_POISON     = 4'd10;
  localparam logic [3:0] CODE_LOST       = 4'd15;

  // interleave way codes of the CTRL register
  localparam logic [3:0] IW_1  = 4'd0;
  localparam logic [3:0] IW_2  = 4'd1;
  localparam logic [3:0] IW_4  = 4'd2;
  localparam logic [3:0] IW_8  = 4'd3;
  localparam logic [3:0] IW_3  = 4'd8;
  localparam logic [3:0] IW_6  = 4'd9;
  localparam logic [3:0] IW_12 = 4'd10;

  // ------------------------------------------------------------
  // Decoder registers and decode result
  // ------------------------------------------------------------
  typedef struct packed {
    logic [23:0] base;
    logic [23:0] size;
    logic [22:0] ctrl;
  } decoder_t;

  typedef struct packed {
    logic        hit;
    logic [1:0]  decoder;
    logic [2:0]  channel;
    logic [30:0] line;
    logic [39:0] dpa;
  } decode_t;

  function automatic logic [22:0] make_ctrl(logic enable, logic [3:0] ways, logic [2:0] ig,
                                            logic [2:0] cg, logic [11:0] dpa_base);
    return {dpa_base, cg, ig, ways, enable};
  endfunction

  function automatic bit ways_valid(logic [3:0] ways);
    return ways inside {4'd0, 4'd1, 4'd2, 4'd3, 4'd8, 4'd9, 4'd10};
  endfunction

  function automatic bit decoder_matches(decoder_t dec, logic [51:0] hpa);
    logic [24:0] high;
    logic [24:0] low;
    logic [24:0] top;
    high = {1'b0, hpa[51:28]};
    low  = {1'b0, dec.base};
    top  = {1'b0, dec.base} + {1'b0, dec.size};
    return dec.ctrl[0] && ways_valid(dec.ctrl[4:1]) && dec.ctrl[7:5] != 3'd7 &&
           dec.size != 24'd0 && high >= low && high < top;
  endfunction

  function automatic logic [39:0] device_address(decoder_t dec, logic [51:0] hpa);
    logic [51:0] offset;
    logic [51:0] upper;
    logic [51:0] low;
    logic [51:0] dpa;
    int          k;
    int          g;
    offset = hpa - {dec.base, 28'b0};
    k      = dec.ctrl[2:1];
    g      = 8 + dec.ctrl[7:5];
    upper  = offset >> (g + k);
    if (dec.ctrl[4])
      upper = upper / 52'd3;
    low = offset & ((52'd1 << g) - 52'd1);
    dpa = (upper << g) | low;
    return dpa[39:0] + {dec.ctrl[22:11], 28'b0};
  endfunction

  function automatic decode_t decode(decoder_t [3:0] decs, logic [45:0] addr);
    decode_t     result;
    logic [51:0] hpa;
    logic [33:0] line;
    logic [33:0] below;
    logic [33:0] above;
    int          cg;
    result = '0;
    hpa    = {addr, 6'b0};
    for (int d = 0; d < 4; d++) begin
      if (!result.hit && decoder_matches(decs[d], hpa)) begin
        result.hit     = 1'b1;
        result.decoder = d[1:0];
        result.dpa     = device_address(decs[d], hpa);
        cg             = decs[d].ctrl[10:8];
        line           = result.dpa[39:6];
        result.channel = 3'((line >> cg) & 34'd7);
        below          = line & ((34'd1 << cg) - 34'd1);
        above          = line >> (cg + 3);
        result.line    = 31'((above << cg) | below);
      end
    end
    return result;
  endfunction

  // Host line address that decoder dec maps onto channel line (channel, line).
  // way picks one of the aliases that interleave removal folds together.
  function automatic logic [45:0] encode(decoder_t dec, logic [2:0] channel, logic [30:0] line,
                                         int way);
    logic [33:0] device_line;
    logic [39:0] dpa;
    logic [51:0] relative;
    logic [51:0] upper;
    logic [51:0] offset;
    logic [51:0] hpa;
    int          cg;
    int          k;
    int          g;
    cg          = dec.ctrl[10:8];
    k           = dec.ctrl[2:1];
    g           = 8 + dec.ctrl[7:5];
    device_line = ((34'(line) >> cg) << (cg + 3)) | (34'(channel) << cg) |
                  (34'(line) & ((34'd1 << cg) - 34'd1));
    dpa         = {device_line, 6'b0};
    relative    = 52'(dpa - {dec.ctrl[22:11], 28'b0});
    upper       = relative >> g;
    if (dec.ctrl[4])
      upper = upper * 52'd3 + 52'(way % 3);
    offset = (upper << (g + k)) | (52'((way / 3) % (1 << k)) << g) |
             (relative & ((52'd1 << g) - 52'd1));
    hpa    = {dec.base, 28'b0} + offset;
    return hpa[51:6];
  endfunction

  // A memory line, with any set where its content is not known
  typedef struct packed {
    logic [511:0] data;
    logic         poison;
    logic         any;
  } line_t;

  // ------------------------------------------------------------
  // Random numbers and line contents
  // ------------------------------------------------------------
  function automatic logic [63:0] mix64(logic [63:0] x);
    logic [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] next_state(logic [63:0] state);
    return state + 64'h9E37_79B9_7F4A_7C15;
  endfunction

  // Memory content of a line that no write has reached
  function automatic logic [511:0] initial_line(logic [2:0] channel, logic [30:0] line);
    logic [511:0] value;
    logic [63:0]  seed;
    seed = {30'h2A5, channel, line};
    for (int i = 0; i < 8; i++) begin
      seed              = mix64(seed + 64'(i));
      value[i*64 +: 64] = seed;
    end
    return value;
  endfunction

  // ------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------
  real             period_ns;
  logic [63:0]     run_seed;
  longint unsigned core_cycle;
  int              error_count;
  bit              checks_on;
  bit              verbose;

  // stage trace, bound in by the trace target only
  bit              trace_on;
  bit              trace_window;
  int              trace_read_request;
  int              trace_write_request;
  int              trace_read_return;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25)
      $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", core_cycle, message);
  endfunction

  // ------------------------------------------------------------
  // Port transfer times
  // ------------------------------------------------------------
  // Every clk_ch edge falls on a clk_core edge at the same time, so the
  // time between two port transfers gives whole core cycles
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int core_cycles_between(longint from_ps, longint to_ps);
    longint period_ps;
    period_ps = longint'(period_ns * 1000.0);
    return int'((to_ps - from_ps + period_ps / 2) / period_ps);
  endfunction

  // ------------------------------------------------------------
  // Agent settings, written by the test sequences
  // ------------------------------------------------------------
  // link layer
  int  link_gap_pct;
  bit  link_hold;
  int  ndr_ready_pct;
  int  drs_ready_pct;
  int  mgmt_ready_pct;

  // controllers
  int     refuse_read_pct   [NUM_CHAN];
  int     refuse_write_pct  [NUM_CHAN];
  int     refuse_next       [NUM_CHAN];
  int     latency_min       [NUM_CHAN];
  int     latency_max       [NUM_CHAN];
  bit     reorder           [NUM_CHAN];
  int     rsp_gap_pct       [NUM_CHAN];
  bit     rsp_hold          [NUM_CHAN];
  bit     write_rsp_hold    [NUM_CHAN];
  int     reset_extra       [NUM_CHAN];
  int     poison_reads      [NUM_CHAN];
  int     inject_stray_id   [NUM_CHAN];
  bit     inject_mismatch   [NUM_CHAN];
  int     stray_burst       [NUM_CHAN];
  longint stray_from        [NUM_CHAN];
  int     rsp_allow         [NUM_CHAN];
  logic [30:0] refuse_line  [NUM_CHAN];
  int     refuse_line_count [NUM_CHAN];
  logic [30:0] refuse_other [NUM_CHAN];
  int     refuse_other_count [NUM_CHAN];
  int     refuse_period     [NUM_CHAN];
  int     refuse_slot       [NUM_CHAN];
  int     accept_period     [NUM_CHAN];
  int     accept_slot       [NUM_CHAN];
  longint rsp_release_cycle;

  // controller observations
  int     inflight_max      [NUM_CHAN];
  int     inflight_now      [NUM_CHAN];
  int     accepted_reads    [NUM_CHAN];
  int     accepted_writes   [NUM_CHAN];
  int     retry_loop_max;
  int     retry_loop_count;
  int     attempt_max;
  int     attempt_max_channel [NUM_CHAN];
  int     phase_refusals;
  int     accept_refusals;

  function automatic void default_settings();
    link_gap_pct   = 0;
    link_hold      = 1'b0;
    ndr_ready_pct  = 100;
    drs_ready_pct  = 100;
    mgmt_ready_pct = 100;
    for (int c = 0; c < NUM_CHAN; c++) begin
      refuse_read_pct[c]  = 0;
      refuse_write_pct[c] = 0;
      refuse_next[c]      = 0;
      latency_min[c]      = 1;
      latency_max[c]      = 2;
      reorder[c]          = 1'b0;
      rsp_gap_pct[c]      = 0;
      rsp_hold[c]         = 1'b0;
      write_rsp_hold[c]   = 1'b0;
      reset_extra[c]      = 0;
      poison_reads[c]     = 0;
      inject_stray_id[c]  = -1;
      inject_mismatch[c]  = 1'b0;
      stray_burst[c]      = 0;
      stray_from[c]       = 0;
      rsp_allow[c]        = 0;
      refuse_line[c]      = '0;
      refuse_line_count[c] = 0;
      refuse_other[c]     = '0;
      refuse_other_count[c] = 0;
      refuse_period[c]    = 0;
      refuse_slot[c]      = 0;
      accept_period[c]    = 0;
      accept_slot[c]      = 0;
    end
    rsp_release_cycle = 0;
  endfunction

endpackage
