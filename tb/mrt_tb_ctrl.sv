// ==============================================================
// mrt_tb_ctrl.sv  memory controller model of one channel
// ==============================================================
module mrt_tb_ctrl (
  input  logic         rst_n,
  input  logic         core_up,
  input  logic [2:0]   channel,

  input  logic         mc_clk,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic         req_second,
  input  logic [4:0]   req_id,
  input  logic [30:0]  req_addr,
  input  logic [255:0] req_data,
  input  logic         req_poison,
  output logic         req_refuse,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [4:0]   rsp_id,
  output logic         rsp_write,
  output logic [255:0] rsp_data,
  output logic         rsp_poison
);
  timeunit 1ns;
  timeprecision 1ps;
  import mrt_tb_pkg::*;
  import mrt_tb_score::*;

  // ------------------------------------------------------------
  // Types and state
  // ------------------------------------------------------------
  typedef struct packed {
    logic         valid;
    logic         write;
    logic         second;
    logic [4:0]   id;
    logic [30:0]  addr;
    logic [255:0] data;
    logic         poison;
  } beat_t;

  typedef struct packed {
    logic         write;
    logic [4:0]   id;
    logic [30:0]  addr;
    logic [511:0] data;
    logic         poison;
    int           num;
    longint       ready_cycle;
  } held_t;

  // Attempt k of a request presented in cycle shown, gap cycles after attempt
  // k-1, and when it is refused, the first and last cycle in which attempt
  // k+1 is due. A request's first timing fault is reported and the later ones
  // of the same request are not.
  typedef struct packed {
    beat_t  beat;
    int     attempt;
    int     gap;
    longint shown;
    longint due;
    longint due_last;
    logic   reported;
  } replay_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HELD,
    SEND_STRAY
  } send_t;

  held_t       held [$];
  replay_t     replays [$];
  longint      line_beat [logic [30:0]];
  beat_t       prev;
  int          prev_attempt;
  int          prev_gap;
  logic        prev_reported;
  longint      cycle;
  int          hold_count;
  int          reset_cycles;
  logic        reset_reported;
  logic        refuse_q;
  logic [63:0] random_state;

  send_t       send_kind;
  int          send_index_id;
  int          stray_id;
  logic        send_second;
  logic        rsp_valid_q;

  assign req_refuse = refuse_q || !rst_n || hold_count != 0;
  assign rsp_valid  = rsp_valid_q && rst_n;

  function automatic int random_below(int limit);
    random_state = next_state(random_state);
    return int'(mix64(random_state) % 64'(limit));
  endfunction

  function automatic bit refusable(beat_t beat);
    return beat.valid && !beat.second;
  endfunction

  function automatic int held_position(logic [4:0] id);
    foreach (held[i])
      if (held[i].id == id)
        return i;
    return -1;
  endfunction

  function automatic void clear_state();
    held.delete();
    replays.delete();
    line_beat.delete();
    prev          = '0;
    prev_attempt  = 0;
    prev_gap      = 0;
    prev_reported = 1'b0;
    refuse_q    = 1'b0;
    rsp_valid_q = 1'b0;
    send_kind   = SEND_IDLE;
    send_second = 1'b0;
    inflight_now[channel] = 0;
  endfunction

  initial begin
    cycle          = 0;
    hold_count     = 0;
    reset_cycles   = 0;
    reset_reported = 1'b0;
    random_state   = '0;
    send_index_id  = 0;
    stray_id       = 0;
    rsp_id         = '0;
    rsp_write      = 1'b0;
    rsp_data       = '0;
    rsp_poison     = 1'b0;
    clear_state();
  end

  // ------------------------------------------------------------
  // Reset: the controller holds nothing after it
  // ------------------------------------------------------------
  always @(negedge rst_n) begin
    if (checks_on && core_up)
      channel_reset(channel, held.size());
    clear_state();
    hold_count   = reset_extra[channel];
    reset_cycles = 0;
    random_state = run_seed ^ {61'h0, channel} ^ 64'h6374_726C;
  end

  // ------------------------------------------------------------
  // Accepted requests
  // ------------------------------------------------------------
  function automatic void accept_read(beat_t beat);
    held_t entry;
    line_t line;
    line              = ctrl_line(channel, beat.addr);
    entry.write       = 1'b0;
    entry.id          = beat.id;
    entry.addr        = beat.addr;
    entry.data        = line.data;
    entry.poison      = line.poison;
    if (poison_reads[channel] > 0) begin
      poison_reads[channel]--;
      entry.poison = 1'b1;
    end
    entry.num         = ctrl_accept(channel, beat.id, 1'b0, beat.addr, '0, 1'b0);
    entry.ready_cycle = cycle + latency_min[channel] +
                        random_below(latency_max[channel] - latency_min[channel] + 1);
    held.push_back(entry);
    accepted_reads[channel]++;
  endfunction

  function automatic void accept_write(beat_t first, beat_t second);
    held_t entry;
    line_t line;
    entry.write       = 1'b1;
    entry.id          = first.id;
    entry.addr        = first.addr;
    entry.data        = {second.data, first.data};
    entry.poison      = first.poison;
    entry.num         = ctrl_accept(channel, first.id, 1'b1, first.addr, entry.data, first.poison);
    entry.ready_cycle = cycle + latency_min[channel] +
                        random_below(latency_max[channel] - latency_min[channel] + 1);
    line.data         = entry.data;
    line.poison       = entry.poison;
    line.any          = 1'b0;
    ctrl_mem[line_key(channel, first.addr)] = line;
    held.push_back(entry);
    accepted_writes[channel]++;
  endfunction

  // ------------------------------------------------------------
  // Request port
  // ------------------------------------------------------------
  always @(posedge mc_clk) begin
    beat_t   cur;
    logic    refuse_seen;
    logic    refuse_next_beat;
    bit      is_replay;
    int      replay_at;
    int      cur_attempt;
    int      cur_gap;
    logic    cur_reported;
    logic    late_before;
    replay_t replay;

    cycle <= cycle + 1;

    cur.valid   = req_valid === 1'b1;
    cur.write   = req_write;
    cur.second  = req_second;
    cur.id      = req_id;
    cur.addr    = req_addr;
    cur.data    = req_data;
    cur.poison  = req_poison;
    refuse_seen = req_refuse;

    if (!checks_on) begin
      prev         <= '0;
      prev_attempt <= 0;
    end else if (!rst_n) begin
      // In reset: after the synchronizer the partition offers and takes nothing
      reset_cycles <= reset_cycles + 1;
      if (core_up && reset_cycles >= 4 && (req_valid !== 1'b0 || rsp_ready !== 1'b0) && !reset_reported) begin
        fail($sformatf("controller port %0d active during its reset (valid %b, rsp_ready %b)",
                       channel, req_valid, rsp_ready));
        reset_reported <= 1'b1;
      end
      if (cur.valid && !cur.second)
        ctrl_port_seen(channel, cur.write, cur.addr, 1'b1, 1'b0);
      prev         <= '0;
      prev_attempt <= 0;
    end else begin
      if ($isunknown({req_valid, rsp_ready}))
        fail($sformatf("controller port %0d valid or ready unknown", channel));

      // refusal window of the previous beat
      if (refusable(prev)) begin
        if (refuse_seen) begin
          replay.beat     = prev;
          replay.attempt  = prev_attempt;
          replay.gap      = prev_gap;
          replay.shown    = cycle - 1;
          replay.due      = cycle + 1;
          replay.due_last = cycle + (prev_attempt == 1 || prev_gap == 3 ? 1 : 2);
          replay.reported = prev_reported;
          replays.push_back(replay);
        end else if (!prev.write)
          accept_read(prev);
        else if (cur.valid && cur.write && cur.second && cur.id == prev.id)
          accept_write(prev, cur);
      end

      // beat order rules
      if (prev.valid && prev.write && !prev.second) begin
        if (!(cur.valid && cur.write && cur.second && cur.id == prev.id &&
              cur.poison == prev.poison))
          fail($sformatf("controller port %0d: second beat of write id %0d does not follow its first",
                         channel, prev.id));
      end else if (cur.valid && cur.second)
        fail($sformatf("controller port %0d: second beat id %0d without a first beat", channel,
                       cur.id));
      if (cur.valid && cur.write && !cur.second && refusable(prev))
        fail($sformatf("controller port %0d: write id %0d starts after a refusable cycle",
                       channel, cur.id));
      if (cur.valid && !cur.write && (cur.data != '0 || cur.second))
        fail($sformatf("controller port %0d: read id %0d with data or second-beat flag", channel,
                       cur.id));

      // The first attempt and one that comes three clk_ch cycles after the
      // previous one are early. The attempt after a refused early one comes
      // two cycles after it, and after any other refused attempt two or
      // three cycles after it.
      is_replay    = 1'b0;
      replay_at    = -1;
      cur_attempt  = 0;
      cur_gap      = 0;
      cur_reported = 1'b0;
      if (refusable(cur))
        foreach (replays[i])
          if (replay_at < 0 && replays[i].beat.id == cur.id)
            replay_at = i;
      if (replay_at >= 0 && cur !== replays[replay_at].beat) begin
        if (!replays[replay_at].reported)
          fail($sformatf("controller port %0d: id %0d in clk_ch cycle %0d is not the request refused on it in cycle %0d, which awaits its replay",
                         channel, cur.id, cycle, replays[replay_at].shown));
        replays[replay_at].reported = 1'b1;
        replay_at = -1;
      end
      if (replay_at >= 0) begin
        replay       = replays[replay_at];
        is_replay    = 1'b1;
        cur_attempt  = replay.attempt + 1;
        cur_gap      = int'(cycle - replay.shown);
        cur_reported = replay.reported;
        replays.delete(replay_at);
        if ((cycle < replay.due || cycle > replay.due_last) && !replay.reported) begin
          if (cycle == replay.shown + 2 && replay.due == replay.shown + 3)
            fail($sformatf("controller port %0d: attempt %0d of id %0d in clk_ch cycle %0d, attempt %0d in cycle %0d was refused behind the late attempt refused in cycle %0d, so it is late and due in cycle %0d",
                           channel, cur_attempt, cur.id, cycle, replay.attempt, replay.shown,
                           replay.shown - 1, replay.due));
          else
            fail($sformatf("controller port %0d: attempt %0d of id %0d in clk_ch cycle %0d, attempt %0d in cycle %0d was refused, so it is due in cycle %0d%s",
                           channel, cur_attempt, cur.id, cycle, replay.attempt, replay.shown,
                           replay.due, replay.due_last == replay.due ? "" :
                           $sformatf(" or %0d", replay.due_last)));
          cur_reported = 1'b1;
        end

        // retry loop, from the refusal to the first replay
        if (replay.attempt == 1) begin
          retry_loop_count++;
          if (cycle - replay.shown - 1 > retry_loop_max)
            retry_loop_max = int'(cycle - replay.shown - 1);
        end
        if (cur_attempt > attempt_max)
          attempt_max = cur_attempt;
        if (cur_attempt > attempt_max_channel[channel])
          attempt_max_channel[channel] = cur_attempt;
      end else if (refusable(cur))
        cur_attempt = 1;
      foreach (replays[i])
        if (replays[i].due_last == cycle && !replays[i].reported) begin
          fail($sformatf("controller port %0d: no attempt %0d of id %0d in clk_ch cycle %0d, attempt %0d in cycle %0d was refused",
                         channel, replays[i].attempt + 1, replays[i].beat.id, cycle,
                         replays[i].attempt, replays[i].shown));
          replays[i].reported = 1'b1;
        end

      // A refused attempt not replayed two cycles after it is late. The
      // cycle after it and the cycle before its replay carry no new request.
      late_before = 1'b0;
      foreach (replays[i])
        if (replays[i].shown == cycle - 2 && replays[i].due_last == cycle + 1 &&
            !replays[i].reported) begin
          replays[i].due = cycle + 1;
          late_before    = 1'b1;
          if (prev_attempt == 1)
            fail($sformatf("controller port %0d: new request id %0d in clk_ch cycle %0d, the cycle after late attempt %0d of id %0d",
                           channel, prev.id, cycle - 1, replays[i].attempt,
                           replays[i].beat.id));
          if (cur_attempt == 1)
            fail($sformatf("controller port %0d: new request id %0d in clk_ch cycle %0d, the cycle before the replay of late attempt %0d of id %0d from cycle %0d",
                           channel, cur.id, cycle, replays[i].attempt, replays[i].beat.id,
                           replays[i].shown));
        end

      // A refused replay right behind a late attempt is late too, when it
      // came two cycles after its own previous attempt, so that the two
      // replays keep their order
      if (late_before)
        foreach (replays[i])
          if (replays[i].shown == cycle - 1 && replays[i].gap == 2)
            replays[i].due = cycle + 2;
      while (replays.size() != 0 && replays[0].due_last + 16 < cycle)
        void'(replays.pop_front());

      // ids of new requests are free
      if (cur.valid && !cur.second && !is_replay) begin
        if (held_position(cur.id) >= 0)
          fail($sformatf("controller port %0d: id %0d reused while in flight", channel, cur.id));
      end
      if (cur.valid && !cur.second)
        ctrl_port_seen(channel, cur.write, cur.addr, 1'b0, 1'b1);

      // A request to a line is selected only after the refusal window of the
      // previous request to that line has ended, which is the cycle after its
      // last beat, and it is selected at least one cycle before its first beat
      if (cur.valid && !cur.second && !is_replay && line_beat.exists(cur.addr) &&
          cycle - line_beat[cur.addr] < 3)
        fail($sformatf("controller port %0d: id %0d to line %h sent %0d clk_ch cycles after the last beat of another request to that line",
                       channel, cur.id, cur.addr, cycle - line_beat[cur.addr]));
      if (cur.valid)
        line_beat[cur.second ? prev.addr : cur.addr] = cycle;

      // refusal of this beat, given in the next cycle
      refuse_next_beat = 1'b0;
      if (refusable(cur)) begin
        if (refuse_line_count[channel] > 0 && cur.addr == refuse_line[channel]) begin
          refuse_line_count[channel]--;
          refuse_next_beat = 1'b1;
        end else if (refuse_other_count[channel] > 0 && cur.addr == refuse_other[channel]) begin
          refuse_other_count[channel]--;
          refuse_next_beat = 1'b1;
        end else if (refuse_next[channel] > 0) begin
          refuse_next[channel]--;
          refuse_next_beat = 1'b1;
        end else
          refuse_next_beat = random_below(100) <
                             (cur.write ? refuse_write_pct[channel] : refuse_read_pct[channel]);
      end

      // A controller that cannot accept in cycle t refuses in t+1, whatever t carried
      if (refuse_period[channel] != 0 && cycle % refuse_period[channel] == refuse_slot[channel]) begin
        if (refusable(cur))
          phase_refusals++;
        refuse_next_beat = 1'b1;
      end
      if (accept_period[channel] != 0 && cycle % accept_period[channel] != accept_slot[channel]) begin
        if (refusable(cur))
          accept_refusals++;
        refuse_next_beat = 1'b1;
      end

      refuse_q <= refuse_next_beat;
      if (hold_count != 0)
        hold_count <= hold_count - 1;
      reset_cycles   <= 0;
      reset_reported <= 1'b0;
      prev          <= cur;
      prev_attempt  <= cur_attempt;
      prev_gap      <= cur_gap;
      prev_reported <= cur_reported;

      if (held.size() > inflight_max[channel])
        inflight_max[channel] = held.size();
      inflight_now[channel] = held.size();
      if (held.size() > IDS)
        fail($sformatf("controller port %0d: more than %0d requests in flight", channel, IDS));
    end
  end

  // ------------------------------------------------------------
  // Response port
  // ------------------------------------------------------------
  always @(posedge mc_clk) begin
    if (checks_on && rst_n) begin
      int position;

      // beat taken
      if (rsp_valid_q && rsp_ready === 1'b1) begin
        if (send_kind == SEND_STRAY)
          send_kind = SEND_IDLE;
        else begin
          position = held_position(5'(send_index_id));
          if (!held[position].write && !send_second) begin
            send_second = 1'b1;
            rsp_data   <= held[position].data[511:256];
          end else begin
            ctrl_responded(held[position].num, held[position].poison);
            held.delete(position);
            send_kind   = SEND_IDLE;
            send_second = 1'b0;
          end
        end
      end

      // next response
      if (send_kind == SEND_IDLE) begin
        rsp_valid_q <= 1'b0;
        if (inject_stray_id[channel] >= 0) begin
          if (held_position(5'(inject_stray_id[channel])) >= 0)
            fail("bench: stray id injection on an id in flight");
          expect_record(4'(channel), CODE_STRAY_ID, 16'(inject_stray_id[channel]), 1, 1);
          send_kind    = SEND_STRAY;
          rsp_id      <= 5'(inject_stray_id[channel]);
          rsp_write   <= 1'b1;
          rsp_data    <= '0;
          rsp_poison  <= 1'b0;
          rsp_valid_q <= 1'b1;
          inject_stray_id[channel] = -1;
        end else if (stray_burst[channel] > 0 && longint'(core_cycle) >= stray_from[channel]) begin
          // stray responses back to back
          while (held_position(5'(stray_id)) >= 0)
            stray_id = (stray_id + 1) % IDS;
          expect_record(4'(channel), CODE_STRAY_ID, 16'(stray_id), 1, 1);
          send_kind    = SEND_STRAY;
          rsp_id      <= 5'(stray_id);
          rsp_write   <= 1'b1;
          rsp_data    <= '0;
          rsp_poison  <= 1'b0;
          rsp_valid_q <= 1'b1;
          stray_id     = (stray_id + 1) % IDS;
          stray_burst[channel]--;
        end else if (inject_mismatch[channel] && held.size() != 0 && !held[0].write) begin
          expect_record(4'(channel), CODE_KIND, 16'(held[0].id), 1, 1);
          send_kind    = SEND_STRAY;
          rsp_id      <= held[0].id;
          rsp_write   <= 1'b1;
          rsp_data    <= '0;
          rsp_poison  <= 1'b0;
          rsp_valid_q <= 1'b1;
          inject_mismatch[channel] = 1'b0;
        end else if ((!rsp_hold[channel] || rsp_allow[channel] > 0) &&
                     longint'(core_cycle) >= rsp_release_cycle &&
                     random_below(100) >= rsp_gap_pct[channel]) begin
          int choice;
          int ready_count;
          choice      = -1;
          ready_count = 0;
          foreach (held[i])
            if (held[i].ready_cycle <= cycle && !(held[i].write && write_rsp_hold[channel])) begin
              ready_count++;
              if (choice < 0 || (reorder[channel] && random_below(ready_count) == 0))
                choice = i;
            end
          if (choice >= 0) begin
            if (rsp_hold[channel])
              rsp_allow[channel]--;
            send_kind     = SEND_HELD;
            send_index_id = held[choice].id;
            send_second   = 1'b0;
            rsp_id       <= held[choice].id;
            rsp_write    <= held[choice].write;
            rsp_data     <= held[choice].write ? '0 : held[choice].data[255:0];
            rsp_poison   <= !held[choice].write && held[choice].poison;
            rsp_valid_q  <= 1'b1;
            // A read answered with poison on both beats gives one record
            if (!held[choice].write && held[choice].poison)
              expect_record(4'(channel), CODE_POISON, 16'(held[choice].id), 1, 1);
          end
        end
      end
    end else if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      send_kind   = SEND_IDLE;
      send_second = 1'b0;
    end
  end

endmodule
