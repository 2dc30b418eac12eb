// ==============================================================
// mrt_tb_score.sv  scoreboard and reference behaviour of the block
// ==============================================================
package mrt_tb_score;
  timeunit 1ns;
  timeprecision 1ps;
  import mrt_tb_pkg::*;

  // ------------------------------------------------------------
  // Requests
  // ------------------------------------------------------------
  typedef enum logic [2:0] {
    KIND_READ,
    KIND_WRITE,
    KIND_PARTIAL,
    KIND_CONFIG,
    KIND_SPARE_REQ,
    KIND_SPARE_RWD
  } kind_t;

  typedef enum logic [2:0] {
    STATE_QUEUED,
    STATE_ACCEPTED,
    STATE_SEEN,
    STATE_RESPONDED,
    STATE_DONE,
    STATE_DROPPED
  } state_t;

  typedef struct packed {
    kind_t        kind;
    logic         rwd;
    logic [2:0]   opcode;
    logic [15:0]  tag;
    logic [45:0]  addr;
    logic [511:0] data;
    logic         poison;
    decode_t      route;
    logic         expect_miss;
    logic [511:0] expect_data;
    logic         expect_poison;
    logic         expect_any;
    state_t       state;
    logic [4:0]   id;
    logic         flush_must;
    logic         flush_may;
    logic         no_flush;
    logic         flushed;
    logic         rsp_poisoned;
    int           exposure;
    longint       not_before;
    longint       accept_cycle;
    longint       port_cycle;
    longint       seen_cycle;
    longint       last_beat_cycle;
    longint       done_cycle;
    longint       accept_ps;
    longint       port_ps;
    longint       last_beat_ps;
    longint       drs_ps;
  } request_t;

  typedef struct packed {
    logic [3:0]  source;
    logic [3:0]  code;
    logic [15:0] info;
    int          min;
    int          max;
    int          got;
    logic        closed;
  } record_t;

  request_t       requests [$];
  int             link_req_queue [$];
  int             link_rwd_queue [$];
  int             drs_order [$];
  int             ndr_wait [logic [15:0]];
  int             chan_pending [NUM_CHAN][$];
  bit             tag_busy [logic [15:0]];
  logic [15:0]    tag_next;
  decoder_t [3:0] ref_decoders;
  line_t          ref_mem [logic [33:0]];
  line_t          ctrl_mem [logic [33:0]];

  // error records
  record_t        records [$];
  int             lost_total;
  int             records_seen;
  bit             record_seq_known;
  logic [7:0]     record_seq_next;

  // channel reset events
  int             reset_events;
  int             unmarked_flushes [int];
  int             unmarked_allowed [int];
  int             open_requests;

  // transfer times of the current measurement
  longint         req_times [$];
  longint         rwd_times [$];
  longint         drs_times [$];
  longint         ndr_times [$];

  // counts
  int             flushed_reads;
  int             flushed_writes;

  // ROB slots are taken in accept order of reads, from slot 0 after a core reset
  int             read_slot_next;

  // ------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------
  function automatic logic [33:0] line_key(logic [2:0] channel, logic [30:0] line);
    return {channel, line};
  endfunction

  function automatic line_t ref_line(logic [2:0] channel, logic [30:0] line);
    line_t value;
    if (ref_mem.exists(line_key(channel, line)))
      return ref_mem[line_key(channel, line)];
    value.data   = initial_line(channel, line);
    value.poison = 1'b0;
    value.any    = 1'b0;
    return value;
  endfunction

  function automatic line_t ctrl_line(logic [2:0] channel, logic [30:0] line);
    line_t value;
    if (ctrl_mem.exists(line_key(channel, line)))
      return ctrl_mem[line_key(channel, line)];
    value.data   = initial_line(channel, line);
    value.poison = 1'b0;
    value.any    = 1'b0;
    return value;
  endfunction

  function automatic string describe(int num);
    request_t r;
    r = requests[num];
    return $sformatf("request %0d (%s tag %h addr %h ch %0d line %h)", num, r.kind.name(), r.tag,
                     r.addr, r.route.channel, r.route.line);
  endfunction

  function automatic bit is_open(int num);
    return requests[num].state inside {STATE_QUEUED, STATE_ACCEPTED, STATE_SEEN, STATE_RESPONDED};
  endfunction

  function automatic bit is_memory_request(int num);
    return requests[num].route.hit &&
           requests[num].kind inside {KIND_READ, KIND_WRITE, KIND_PARTIAL};
  endfunction

  function automatic int open_count();
    int count;
    count = 0;
    foreach (requests[i])
      if (is_open(i))
        count++;
    return count;
  endfunction

  function automatic logic [15:0] take_tag();
    logic [15:0] tag;
    do begin
      tag      = tag_next;
      tag_next = tag_next + 16'h9E37;
    end while (tag_busy.exists(tag));
    tag_busy[tag] = 1'b1;
    return tag;
  endfunction

  function automatic void release_tag(logic [15:0] tag);
    if (tag_busy.exists(tag))
      tag_busy.delete(tag);
  endfunction

  // ------------------------------------------------------------
  // Error record expectations
  // ------------------------------------------------------------
  function automatic void expect_record(logic [3:0] source, logic [3:0] code, logic [15:0] info,
                                        int min, int max);
    record_t r;
    r.source = source;
    r.code   = code;
    r.info   = info;
    r.min    = min;
    r.max    = max;
    r.got    = 0;
    r.closed = 1'b0;
    records.push_back(r);
  endfunction

  function automatic void require_record(logic [3:0] source, logic [3:0] code, logic [15:0] info);
    foreach (records[i])
      if (records[i].source == source && records[i].code == code && records[i].info == info &&
          records[i].min == 0) begin
        records[i].min = 1;
        return;
      end
    fail($sformatf("no record expectation to raise (source %0d code %0d info %h)", source, code,
                   info));
  endfunction

  // Records whose order within their source the bench checks: decode and opcode records of
  // the top, and the error events of a partition
  function automatic bit ordered_code(logic [3:0] code);
    return code inside {CODE_READ_MISS, CODE_WRITE_MISS, CODE_OPCODE, CODE_STRAY_ID, CODE_KIND,
                        CODE_POISON};
  endfunction

  function automatic void record_transfer(logic [31:0] value);
    logic [3:0]  source;
    logic [3:0]  code;
    logic [7:0]  seq;
    logic [15:0] info;
    source = value[31:28];
    code   = value[27:24];
    seq    = value[23:16];
    info   = value[15:0];
    records_seen++;
    if (verbose)
      note($sformatf("error record %h", value));
    if (record_seq_known && seq != record_seq_next)
      fail($sformatf("error record %h: sequence %0d, expected %0d", value, seq, record_seq_next));
    if (!record_seq_known && seq != 8'd0)
      fail($sformatf("first error record after reset %h: sequence %0d, expected 0", value, seq));
    record_seq_known = 1'b1;
    record_seq_next  = seq + 8'd1;
    if (code == CODE_LOST) begin
      if (source != SOURCE_TOP || info == 16'd0)
        fail($sformatf("lost-records record %h: source must be 8 and count nonzero", value));
      lost_total += info;
      return;
    end
    foreach (records[i])
      if (records[i].source == source && records[i].code == code && records[i].info == info &&
          records[i].got < records[i].max && !records[i].closed) begin
        records[i].got++;
        // Records of one source keep their order: an earlier one passed over is lost
        if (ordered_code(code))
          for (int j = 0; j < i; j++)
            if (records[j].source == source && ordered_code(records[j].code) &&
                records[j].got < records[j].min)
              records[j].closed = 1'b1;
        if (records[i].got == records[i].max && records[i].got >= records[i].min)
          records.delete(i);
        return;
      end
    fail($sformatf("unexpected error record %h (source %0d code %0d info %h)", value, source,
                   code, info));
  endfunction

  function automatic int records_missing();
    int deficit;
    deficit = 0;
    foreach (records[i])
      if (records[i].got < records[i].min)
        deficit += records[i].min - records[i].got;
    return deficit;
  endfunction

  function automatic void check_records();
    int deficit;
    int slack;
    deficit = records_missing();
    slack   = 0;
    foreach (records[i])
      slack += records[i].max - records[i].got;
    if (lost_total < deficit) begin
      foreach (records[i])
        if (records[i].got < records[i].min)
          fail($sformatf("error record never seen: source %0d code %0d info %h", records[i].source,
                         records[i].code, records[i].info));
    end
    if (lost_total > slack)
      fail($sformatf("%0d records reported lost, at most %0d could have been", lost_total, slack));
  endfunction

  // ------------------------------------------------------------
  // Requests from the test sequences
  // ------------------------------------------------------------
  function automatic int new_request(logic rwd, logic [2:0] opcode, logic [45:0] addr,
                                     logic [511:0] data, logic poison, longint not_before);
    request_t r;
    r            = '0;
    r.rwd        = rwd;
    r.opcode     = opcode;
    r.addr       = addr;
    r.data       = data;
    r.poison     = poison;
    r.not_before = not_before;
    r.exposure   = -1;
    r.state      = STATE_QUEUED;
    if (!rwd)
      r.kind = (opcode == REQ_CFGWR) ? KIND_CONFIG :
               (opcode inside {REQ_MEMRD, REQ_MEMRDDATA}) ? KIND_READ : KIND_SPARE_REQ;
    else
      r.kind = (opcode == 3'(RWD_MEMWR)) ? KIND_WRITE :
               (opcode == 3'(RWD_MEMWRPTL)) ? KIND_PARTIAL : KIND_SPARE_RWD;
    r.tag = take_tag();
    requests.push_back(r);
    open_requests++;
    if (rwd)
      link_rwd_queue.push_back(requests.size() - 1);
    else
      link_req_queue.push_back(requests.size() - 1);
    return requests.size() - 1;
  endfunction

  // ------------------------------------------------------------
  // West port: accepted transfers, in accept order
  // ------------------------------------------------------------
  function automatic void apply_config(logic [45:0] payload);
    int d;
    d = payload[45:44];
    case (payload[43:42])
      REG_BASE: ref_decoders[d].base = payload[23:0];
      REG_SIZE: ref_decoders[d].size = payload[23:0];
      REG_CTRL: ref_decoders[d].ctrl = payload[22:0];
      default: ;
    endcase
  endfunction

  function automatic void port_accept(int num);
    request_t r;
    line_t    line;
    r              = requests[num];
    r.state        = STATE_ACCEPTED;
    r.accept_cycle = core_cycle;
    r.accept_ps    = now_ps();
    if (r.kind inside {KIND_READ, KIND_WRITE, KIND_PARTIAL})
      r.route = decode(ref_decoders, r.addr);
    case (r.kind)
      KIND_READ: begin
        read_slot_next = (read_slot_next + 1) % ROB_SLOTS;
        if (r.route.hit) begin
          line            = ref_line(r.route.channel, r.route.line);
          r.expect_data   = line.data;
          r.expect_poison = line.poison;
          r.expect_any    = line.any;
          chan_pending[r.route.channel].push_back(num);
        end else begin
          r.expect_miss = 1'b1;
          expect_record(SOURCE_TOP, CODE_READ_MISS, r.tag, 1, 1);
        end
        drs_order.push_back(num);
      end
      KIND_WRITE, KIND_PARTIAL: begin
        if (r.route.hit) begin
          line.data   = r.data;
          line.poison = r.poison || r.kind == KIND_PARTIAL;
          line.any    = 1'b0;
          ref_mem[line_key(r.route.channel, r.route.line)] = line;
          chan_pending[r.route.channel].push_back(num);
          if (r.kind == KIND_PARTIAL)
            expect_record(SOURCE_TOP, CODE_PARTIAL, r.tag, 1, 1);
        end else
          expect_record(SOURCE_TOP, CODE_WRITE_MISS, r.tag, 1, 1);
        ndr_wait[r.tag] = num;
      end
      KIND_CONFIG: begin
        apply_config(r.addr);
        ndr_wait[r.tag] = num;
      end
      default: begin
        expect_record(SOURCE_TOP, CODE_OPCODE, r.tag, 1, 1);
        ndr_wait[r.tag] = num;
      end
    endcase
    requests[num] = r;
  endfunction

  // ------------------------------------------------------------
  // West port: responses
  // ------------------------------------------------------------
  function automatic bit flush_allowed(int num);
    request_t r;
    r = requests[num];
    if (r.exposure < 0 || r.no_flush)
      return 1'b0;
    if (r.flush_must || r.flush_may)
      return 1'b1;
    if (!unmarked_flushes.exists(r.exposure))
      unmarked_flushes[r.exposure] = 0;
    unmarked_flushes[r.exposure]++;
    // A request that held an id inside the partition but had not reached the port
    return unmarked_flushes[r.exposure] <= unmarked_allowed[r.exposure];
  endfunction

  function automatic void drs_transfer(logic [15:0] tag, logic [511:0] data, logic poison);
    int       num;
    request_t r;
    bit       normal;
    drs_times.push_back(core_cycle);
    if (drs_order.size() == 0) begin
      fail($sformatf("DRS tag %h with no read outstanding", tag));
      return;
    end
    num = drs_order.pop_front();
    r   = requests[num];
    if (tag != r.tag)
      fail($sformatf("DRS out of read order: tag %h, expected %s", tag, describe(num)));
    if (r.expect_miss) begin
      if (!poison || data != '0)
        fail($sformatf("DRS of decode miss %s: poison %0b data %h, expected poison 1 data 0",
                       describe(num), poison, data));
    end else begin
      normal = r.state == STATE_RESPONDED &&
               (r.expect_any ||
                (poison == (r.expect_poison || r.rsp_poisoned) &&
                 (poison || data == r.expect_data)));
      if (!normal) begin
        if (poison && data == '0 && r.state != STATE_RESPONDED && flush_allowed(num)) begin
          r.flushed = 1'b1;
          flushed_reads++;
        end else if (r.state != STATE_RESPONDED)
          fail($sformatf("DRS of %s before the controller returned its data (poison %0b)",
                         describe(num), poison));
        else
          fail($sformatf("DRS data of %s: poison %0b data %h, expected poison %0b data %h",
                         describe(num), poison, data, r.expect_poison || r.rsp_poisoned,
                         r.expect_data));
      end
    end
    r.state      = STATE_DONE;
    r.done_cycle = core_cycle;
    r.drs_ps     = now_ps();
    requests[num] = r;
    open_requests--;
    release_tag(r.tag);
  endfunction

  function automatic void ndr_transfer(logic [15:0] tag);
    int       num;
    request_t r;
    ndr_times.push_back(core_cycle);
    if (!ndr_wait.exists(tag)) begin
      fail($sformatf("NDR tag %h matches no outstanding request", tag));
      return;
    end
    num = ndr_wait[tag];
    ndr_wait.delete(tag);
    r = requests[num];
    if (is_memory_request(num) && r.state != STATE_RESPONDED) begin
      if (flush_allowed(num)) begin
        r.flushed = 1'b1;
        flushed_writes++;
        require_record(4'(r.route.channel), CODE_FLUSH, r.tag);
      end else
        fail($sformatf("NDR of %s before the controller completed the write", describe(num)));
    end
    r.state      = STATE_DONE;
    r.done_cycle = core_cycle;
    requests[num] = r;
    open_requests--;
    release_tag(r.tag);
  endfunction

  // ------------------------------------------------------------
  // East ports
  // ------------------------------------------------------------
  // The oldest open request of the channel to this line must be the one seen,
  // because requests to one line take effect in arrival order.
  function automatic int find_pending(logic [2:0] channel, logic write, logic [30:0] line,
                                      output int position);
    position = -1;
    for (int i = 0; i < chan_pending[channel].size(); i++) begin
      int num;
      num = chan_pending[channel][i];
      if (requests[num].route.line == line) begin
        position = i;
        if ((requests[num].kind != KIND_READ) != write)
          return -2;
        return num;
      end
    end
    return -1;
  endfunction

  function automatic void ctrl_port_seen(logic [2:0] channel, logic write, logic [30:0] line,
                                         bit in_reset, bit live);
    int num;
    int position;
    num = find_pending(channel, write, line, position);
    if (num < 0)
      return;
    if (requests[num].port_cycle == 0) begin
      requests[num].port_cycle = core_cycle;
      requests[num].port_ps    = now_ps();
    end
    if (in_reset)
      requests[num].flush_may = 1'b1;
    else if (live && requests[num].exposure >= 0 && !requests[num].flush_may)
      requests[num].no_flush = 1'b1;
  endfunction

  function automatic int ctrl_accept(logic [2:0] channel, logic [4:0] id, logic write,
                                     logic [30:0] line, logic [511:0] data, logic poison);
    int       num;
    int       position;
    request_t r;
    num = find_pending(channel, write, line, position);
    if (num == -2) begin
      fail($sformatf("controller %0d accepted a %s to line %h ahead of an older %s to that line",
                     channel, write ? "write" : "read", line, describe(chan_pending[channel][position])));
      return -1;
    end
    if (num < 0) begin
      fail($sformatf("controller %0d accepted a %s to line %h (id %0d) that no open request maps to",
                     channel, write ? "write" : "read", line, id));
      return -1;
    end
    r = requests[num];
    if (write && (data != r.data || poison != (r.poison || r.kind == KIND_PARTIAL))) begin
      fail($sformatf("controller %0d write of %s: poison %0b data %h, expected poison %0b data %h",
                     channel, describe(num), poison, data, r.poison || r.kind == KIND_PARTIAL,
                     r.data));
      foreach (requests[i])
        if (requests[i].rwd && requests[i].data == data)
          note($sformatf("that data was sent with %s", describe(i)));
    end
    chan_pending[channel].delete(position);
    r.state      = STATE_SEEN;
    r.id         = id;
    r.seen_cycle = core_cycle;
    requests[num] = r;
    return num;
  endfunction

  function automatic void ctrl_responded(int num, logic poisoned);
    if (num < 0)
      return;
    requests[num].state           = STATE_RESPONDED;
    requests[num].rsp_poisoned    = poisoned;
    requests[num].last_beat_cycle = core_cycle;
    requests[num].last_beat_ps    = now_ps();
  endfunction

  // Controller of one channel reset: what it held is lost and must come back as an error
  function automatic void channel_reset(logic [2:0] channel, int held_count);
    reset_events++;
    // With every id in flight no request can hold one off the port
    unmarked_allowed[reset_events] = (held_count >= IDS) ? 0 : 2;
    foreach (requests[i]) begin
      if (is_open(i) && is_memory_request(i) && requests[i].route.channel == channel &&
          requests[i].state != STATE_QUEUED) begin
        requests[i].exposure   = reset_events;
        // a read line already in a line buffer returns as usual
        requests[i].flush_must = requests[i].state == STATE_SEEN;
        requests[i].flush_may  = requests[i].state == STATE_RESPONDED &&
                                 requests[i].kind != KIND_READ;
        requests[i].no_flush   = requests[i].state == STATE_RESPONDED &&
                                 requests[i].kind == KIND_READ;
        if (requests[i].kind != KIND_READ) begin
          expect_record(4'(channel), CODE_FLUSH, requests[i].tag, 0, 1);
          if (requests[i].state == STATE_ACCEPTED)
            ref_mem[line_key(channel, requests[i].route.line)].any = 1'b1;
        end
      end
    end
  endfunction

  // Core reset: every open request is gone, with what the block held
  function automatic void core_reset();
    foreach (requests[i]) begin
      if (is_open(i)) begin
        if (is_memory_request(i) && requests[i].kind != KIND_READ &&
            requests[i].state != STATE_QUEUED)
          ref_mem[line_key(requests[i].route.channel, requests[i].route.line)].any = 1'b1;
        requests[i].state = STATE_DROPPED;
        open_requests--;
        release_tag(requests[i].tag);
      end
    end
    link_req_queue.delete();
    link_rwd_queue.delete();
    drs_order.delete();
    ndr_wait.delete();
    for (int c = 0; c < NUM_CHAN; c++)
      chan_pending[c].delete();
    records.delete();
    lost_total       = 0;
    record_seq_known = 1'b0;
    ref_decoders     = '0;
    read_slot_next   = 0;
  endfunction

  // ------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------
  function automatic void check_memory();
    int compared;
    compared = 0;
    foreach (ref_mem[key]) begin
      line_t expected;
      line_t actual;
      expected = ref_mem[key];
      if (!expected.any) begin
        actual = ctrl_line(key[33:31], key[30:0]);
        compared++;
        if (actual.data != expected.data || actual.poison != expected.poison)
          fail($sformatf("memory of channel %0d line %h: poison %0b data %h, expected poison %0b data %h",
                         key[33:31], key[30:0], actual.poison, actual.data, expected.poison,
                         expected.data));
      end
    end
    note($sformatf("memory compared on %0d written lines", compared));
  endfunction

  function automatic void check_closed();
    int shown;
    shown = 0;
    foreach (requests[i])
      if (is_open(i)) begin
        if (shown < 5)
          fail($sformatf("%s never completed (state %s)", describe(i), requests[i].state.name()));
        shown++;
      end
  endfunction

  function automatic void reset_scoreboard();
    requests.delete();
    link_req_queue.delete();
    link_rwd_queue.delete();
    drs_order.delete();
    ndr_wait.delete();
    for (int c = 0; c < NUM_CHAN; c++)
      chan_pending[c].delete();
    tag_busy.delete();
    tag_next         = 16'h0001;
    ref_decoders     = '0;
    ref_mem.delete();
    ctrl_mem.delete();
    records.delete();
    lost_total       = 0;
    records_seen     = 0;
    record_seq_known = 1'b0;
    record_seq_next  = 8'd0;
    reset_events     = 0;
    unmarked_flushes.delete();
    unmarked_allowed.delete();
    open_requests    = 0;
    req_times.delete();
    rwd_times.delete();
    drs_times.delete();
    ndr_times.delete();
    flushed_reads    = 0;
    flushed_writes   = 0;
    read_slot_next   = 0;
  endfunction

endpackage
