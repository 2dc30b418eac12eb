// ==============================================================
// mrt_rob.sv  read reorder buffer and S2M DRS port
// ==============================================================

module mrt_rob
  import mrt_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            core_release_n,
  input  logic                            scan_en,
  input  logic                            scan_mode,

  // Slot allocation
  input  logic                            rob_alloc_valid,
  input  logic [TAG_W-1:0]                rob_alloc_tag,
  input  logic [2:0]                      rob_alloc_chan,
  input  logic                            rob_alloc_miss,
  output logic                            rob_alloc_ready,
  output logic [SLOT_W-1:0]               rob_alloc_slot,

  // Partition read return
  input  logic [NUM_CHAN-1:0]             rd_req,
  output logic [NUM_CHAN-1:0]             rd_gnt,
  input  logic [NUM_CHAN-1:0]             rd_valid,
  input  logic [NUM_CHAN-1:0][BEAT_W-1:0] rd_data,
  input  logic [NUM_CHAN-1:0][SLOT_W-1:0] rd_slot,
  input  logic [NUM_CHAN-1:0]             rd_poison,

  // DRS tag lookup
  output logic                            drs_lookup_valid,
  output logic [TAG_W-1:0]                drs_lookup_tag,
  input  logic [HOST_TAG_W-1:0]           drs_lookup_host_tag,

  // S2M DRS
  output logic                            s2m_drs_valid,
  input  logic                            s2m_drs_ready,
  output logic [HOST_TAG_W-1:0]           s2m_drs_tag,
  output logic [LINE_W-1:0]               s2m_drs_data,
  output logic                            s2m_drs_poison
);

  localparam int POINTER_W  = SLOT_W + 1;
  localparam int TAG_AHEAD  = 8;
  localparam int AHEAD_W    = $clog2(TAG_AHEAD);
  localparam int SRAM_W     = 64;
  localparam int HALF_SRAMS = BEAT_W / SRAM_W;

  // Slot pointers, one wrap bit above the slot number
  logic [POINTER_W-1:0]                 alloc_pointer;
  logic [POINTER_W-1:0]                 alloc_seen;
  logic [POINTER_W-1:0]                 lookup_pointer;
  logic [POINTER_W-1:0]                 tag_pointer;
  logic [POINTER_W-1:0]                 head_pointer;
  logic [POINTER_W-1:0]                 issue_pointer;
  logic [POINTER_W-1:0]                 alloc_next;
  logic [POINTER_W-1:0]                 occupancy_next;
  logic [POINTER_W-1:0]                 lookup_distance;

  // Slot tables
  logic [ROB_SLOTS-1:0][TAG_W-1:0]      slot_tag;
  logic [ROB_SLOTS-1:0][2:0]            slot_chan;
  logic [ROB_SLOTS-1:0]                 slot_miss;
  logic [ROB_SLOTS-1:0]                 slot_filled;
  logic [ROB_SLOTS-1:0]                 slot_poison;

  // Host tags of the slots at and behind the head
  logic [TAG_AHEAD-1:0][HOST_TAG_W-1:0] host_tag;
  logic                                 lookup_stage1;
  logic                                 lookup_stage2;
  logic                                 lookup_issue;

  // Scheduler hint
  logic                                 head_valid;
  logic [2:0]                           head_chan;

  // Partition beat registers
  logic [NUM_CHAN-1:0]                  beat_valid;
  logic [NUM_CHAN-1:0][BEAT_W-1:0]      beat_data;
  logic [NUM_CHAN-1:0][SLOT_W-1:0]      beat_slot;
  logic [NUM_CHAN-1:0]                  beat_poison;

  // Collection trees
  logic [NUM_CHAN-1:0]                  steer_low;
  logic [NUM_CHAN-1:0]                  steer_high;
  logic                                 root_low_valid;
  logic [SLOT_W-1:0]                    root_low_slot;
  logic                                 root_low_poison;
  logic [BEAT_W-1:0]                    root_low_data;
  logic                                 root_high_valid;
  logic [SLOT_W-1:0]                    root_high_slot;
  logic                                 root_high_poison;
  logic [BEAT_W-1:0]                    root_high_data;
  logic                                 low_valid;
  logic [SLOT_W-1:0]                    low_slot;
  logic                                 low_poison;
  logic [BEAT_W-1:0]                    low_data;

  // Reorder buffer memory
  logic                                 read_enable;
  logic [LINE_W-1:0]                    read_data;

  // DRS pipeline
  logic                                 alloc;
  logic                                 issue_ready;
  logic                                 issue;
  logic                                 throttle;
  logic                                 read_valid;
  logic                                 read_miss;
  logic                                 read_poison;
  logic                                 line_hit;
  logic                                 output_free;
  logic                                 load_read;
  logic                                 load_line;
  logic                                 rewind;
  logic                                 drs_valid;
  logic                                 ready_seen;

  // ------------------------------------------------------------
  // Slot allocation
  // ------------------------------------------------------------

  // Slots free when their line enters the DRS output register. The ready
  // register counts against the head of this cycle, which can only lag.
  assign alloc          = rob_alloc_valid & rob_alloc_ready;
  assign alloc_next     = alloc_pointer + POINTER_W'(alloc);
  assign occupancy_next = alloc_next - head_pointer;
  assign rob_alloc_slot = alloc_pointer[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer   <= '0;
      alloc_seen      <= '0;
      rob_alloc_ready <= 1'b0;
    end else begin
      alloc_pointer   <= alloc_next;
      alloc_seen      <= alloc_pointer;
      rob_alloc_ready <= ~occupancy_next[SLOT_W];
    end
  end

  // Slot tables
  always_ff @(posedge clk) begin
    if (alloc) begin
      slot_tag[rob_alloc_slot]  <= rob_alloc_tag;
      slot_chan[rob_alloc_slot] <= rob_alloc_chan;
      slot_miss[rob_alloc_slot] <= rob_alloc_miss;
    end
  end

  // A decode miss is complete and poisoned from its allocation
  always_ff @(posedge clk) begin
    for (int s = 0; s < ROB_SLOTS; s++) begin
      if (alloc && rob_alloc_slot == SLOT_W'(s)) begin
        slot_filled[s] <= rob_alloc_miss;
        slot_poison[s] <= rob_alloc_miss;
      end else if (root_high_valid && root_high_slot == SLOT_W'(s)) begin
        slot_filled[s] <= 1'b1;
        slot_poison[s] <= low_poison | root_high_poison;
      end
    end
  end

  // ------------------------------------------------------------
  // DRS tag lookup
  // ------------------------------------------------------------

  // Host tags are fetched in slot order, up to eight slots from the head,
  // and from the second cycle after allocation so the tag store write of
  // that request has been done.
  assign lookup_distance = lookup_pointer - head_pointer;
  assign lookup_issue    = (lookup_pointer != alloc_seen) & (lookup_distance < POINTER_W'(TAG_AHEAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_pointer   <= '0;
      tag_pointer      <= '0;
      drs_lookup_valid <= 1'b0;
      lookup_stage1    <= 1'b0;
      lookup_stage2    <= 1'b0;
    end else begin
      if (lookup_issue)
        lookup_pointer <= lookup_pointer + POINTER_W'(1);
      drs_lookup_valid <= lookup_issue;
      lookup_stage1    <= drs_lookup_valid;
      lookup_stage2    <= lookup_stage1;
      if (lookup_stage2)
        tag_pointer <= tag_pointer + POINTER_W'(1);
    end
  end

  // The tag store reads the lookup tag only with its valid, so the tag
  // register follows the lookup pointer without a load enable
  always_ff @(posedge clk) begin
    drs_lookup_tag <= slot_tag[lookup_pointer[SLOT_W-1:0]];
  end

  // The host tag arrives two cycles after the lookup
  always_ff @(posedge clk) begin
    if (lookup_stage2)
      host_tag[tag_pointer[AHEAD_W-1:0]] <= drs_lookup_host_tag;
  end

  // ------------------------------------------------------------
  // Return scheduler and collection trees
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= (head_pointer != alloc_pointer) & ~slot_miss[head_pointer[SLOT_W-1:0]];
  end

  always_ff @(posedge clk) begin
    head_chan <= slot_chan[head_pointer[SLOT_W-1:0]];
  end

  mrt_rob_sched u_sched (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_req      (rd_req),
    .rd_gnt      (rd_gnt),
    .head_valid  (head_valid),
    .head_chan   (head_chan),
    .steer_low   (steer_low),
    .steer_high  (steer_high)
  );

  // Each return beat is registered beside its partition before any
  // logic, and both trees select from these registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= '0;
    else
      beat_valid <= rd_valid;
  end

  always_ff @(posedge clk) begin
    beat_data   <= rd_data;
    beat_slot   <= rd_slot;
    beat_poison <= rd_poison;
  end

  mrt_rob_tree u_tree_low (
    .clk         (clk),
    .rst_n       (rst_n),
    .steer       (steer_low),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_slot   (beat_slot),
    .beat_poison (beat_poison),
    .root_valid  (root_low_valid),
    .root_slot   (root_low_slot),
    .root_poison (root_low_poison),
    .root_data   (root_low_data)
  );

  mrt_rob_tree u_tree_high (
    .clk         (clk),
    .rst_n       (rst_n),
    .steer       (steer_high),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_slot   (beat_slot),
    .beat_poison (beat_poison),
    .root_valid  (root_high_valid),
    .root_slot   (root_high_slot),
    .root_poison (root_high_poison),
    .root_data   (root_high_data)
  );

  // The low beat waits one cycle, so both halves of a line stand in
  // registers together beside the memories.
  always_ff @(posedge clk) begin
    low_slot   <= root_low_slot;
    low_poison <= root_low_poison;
    low_data   <= root_low_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      low_valid <= 1'b0;
    else
      low_valid <= root_low_valid;
  end

  // ------------------------------------------------------------
  // Reorder buffer memory
  // ------------------------------------------------------------

  for (genvar m = 0; m < HALF_SRAMS; m++) begin : g_sram
    mrt_sram_2p_128x64 u_low (
      .clk           (clk),
      .write_enable  (low_valid),
      .write_address (low_slot),
      .write_data    (low_data[m*SRAM_W +: SRAM_W]),
      .read_enable   (read_enable),
      .read_address  (issue_pointer[SLOT_W-1:0]),
      .read_data     (read_data[m*SRAM_W +: SRAM_W])
    );

    mrt_sram_2p_128x64 u_high (
      .clk           (clk),
      .write_enable  (root_high_valid),
      .write_address (root_high_slot),
      .write_data    (root_high_data[m*SRAM_W +: SRAM_W]),
      .read_enable   (read_enable),
      .read_address  (issue_pointer[SLOT_W-1:0]),
      .read_data     (read_data[BEAT_W + m*SRAM_W +: SRAM_W])
    );
  end

  // ------------------------------------------------------------
  // DRS in slot order
  // ------------------------------------------------------------

  // A filled slot is read at the issue pointer and reaches the output
  // register two cycles later. A line that completes the head slot goes
  // there straight from the collection registers. A read that meets a
  // held output register is dropped and the issue pointer returns to the
  // head, so nothing behind the output register stalls.
  assign issue_ready = (issue_pointer != tag_pointer) & slot_filled[issue_pointer[SLOT_W-1:0]];
  assign throttle    = drs_valid & ~ready_seen;
  assign issue       = issue_ready & ~throttle;

  // The memories read at the issue pointer whenever a slot there may
  // issue. A read that does not issue is never used, and the enable stays
  // clear of the slot tables on its way to the eight memories.
  assign read_enable = (issue_pointer != tag_pointer);

  assign line_hit    = root_high_valid
                     & (root_high_slot == head_pointer[SLOT_W-1:0])
                     & (head_pointer != tag_pointer);
  assign output_free = ~drs_valid | s2m_drs_ready;
  assign load_read   = read_valid & output_free;
  assign load_line   = ~read_valid & line_hit & output_free;
  assign rewind      = read_valid & ~output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer  <= '0;
      issue_pointer <= '0;
      read_valid    <= 1'b0;
      drs_valid     <= 1'b0;
      ready_seen    <= 1'b0;
    end else begin
      if (load_read || load_line)
        head_pointer <= head_pointer + POINTER_W'(1);

      if (rewind)
        issue_pointer <= head_pointer;
      else if (issue || load_line)
        issue_pointer <= issue_pointer + POINTER_W'(1);

      read_valid <= issue & ~rewind;

      if (load_read || load_line)
        drs_valid <= 1'b1;
      else if (s2m_drs_ready)
        drs_valid <= 1'b0;

      ready_seen <= s2m_drs_ready;
    end
  end

  always_ff @(posedge clk) begin
    read_miss   <= slot_miss[issue_pointer[SLOT_W-1:0]];
    read_poison <= slot_poison[issue_pointer[SLOT_W-1:0]];
  end

  // The DRS output register loads through clock gates, so s2m_drs_ready
  // reaches a few gate enables rather than the load select of every bit.
  // Each gate clocks one slice of 16 bits: a gate's latch takes its clock
  // ahead of the slice's own tree, and with the whole register behind one
  // gate it stood 95 ps before the port registers' mean at SS, against
  // 50 ps for a register on a port path.
  localparam int OUTPUT_SLICE_W = 16;
  localparam int OUTPUT_SLICES  = LINE_W / OUTPUT_SLICE_W;

  logic                       output_load;
  logic [LINE_W-1:0]          output_data;
  logic                       output_poison;
  logic [OUTPUT_SLICES-1:0]   output_slice_clk;
  logic                       output_side_clk;

  assign output_load   = load_read | load_line;
  assign output_data   = read_valid ? (read_miss ? '0 : read_data) : {root_high_data, low_data};
  assign output_poison = read_valid ? read_poison : (low_poison | root_high_poison);

  for (genvar slice = 0; slice < OUTPUT_SLICES; slice++) begin : g_output_slice
    mrt_clk_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gclk        (output_slice_clk[slice])
    );

    always_ff @(posedge output_slice_clk[slice]) begin
      s2m_drs_data[slice*OUTPUT_SLICE_W +: OUTPUT_SLICE_W] <= output_data[slice*OUTPUT_SLICE_W +: OUTPUT_SLICE_W];
    end
  end

  mrt_clk_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gclk        (output_side_clk)
  );

  always_ff @(posedge output_side_clk) begin
    s2m_drs_tag    <= host_tag[head_pointer[AHEAD_W-1:0]];
    s2m_drs_poison <= output_poison;
  end

  // Held at 0 until the reset ends, as in the request path
  assign s2m_drs_valid = drs_valid & core_release_n & ~scan_mode;

endmodule
