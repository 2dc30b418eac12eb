// ==============================================================
// mrt_err_mgmt.sv  error records and management north port
// ==============================================================

module mrt_err_mgmt
  import mrt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,

  // Partition error events
  input  logic [NUM_CHAN-1:0]      err_valid,
  input  logic [NUM_CHAN-1:0][7:0] err_code,
  output logic [NUM_CHAN-1:0]      err_credit,

  // Request path events
  input  logic                     terr_valid,
  input  logic [3:0]               terr_code,
  input  logic [HOST_TAG_W-1:0]    terr_info,

  // Flushed writes from the completion unit
  input  logic                     cerr_valid,
  input  logic [2:0]               cerr_chan,
  input  logic [HOST_TAG_W-1:0]    cerr_info,

  // North port
  input  logic                     clk_mgmt,
  input  logic                     rst_mgmt_sync_n,
  output logic                     mgmt_err_valid,
  input  logic                     mgmt_err_ready,
  output logic [31:0]              mgmt_err_data
);

  localparam logic [3:0] SOURCE_TOP = 4'd8;
  localparam int         SOURCES    = 4;
  localparam int         PORTS      = 3;

  // Partition entries and the partition record register
  logic [NUM_CHAN-1:0]      entry_valid;
  logic [NUM_CHAN-1:0][7:0] entry_code;
  logic [NUM_CHAN-1:0]      entry_pop;
  logic [NUM_CHAN-1:0]      choice;
  logic [2:0]               choice_index;
  logic [7:0]               choice_code;
  logic [3:0]               choice_record_code;
  logic                     partition_valid;
  logic [2:0]               partition_chan;
  logic [3:0]               partition_record_code;
  logic [4:0]               partition_id;
  logic                     partition_free;

  // Request path and completion event registers
  logic                     terr_seen;
  logic [3:0]               terr_code_seen;
  logic [HOST_TAG_W-1:0]    terr_info_seen;
  logic                     cerr_seen;
  logic [2:0]               cerr_chan_seen;
  logic [HOST_TAG_W-1:0]    cerr_info_seen;

  // Record pushes
  logic [SOURCES-1:0]       source_valid;
  logic [SOURCES-1:0][23:0] source_record;
  logic [SOURCES-1:0][1:0]  valid_before;
  logic [SOURCES-1:0]       source_port_free;
  logic [SOURCES-1:0]       source_take;
  logic                     lost_taken;
  logic                     partition_taken;
  logic                     terr_lost;
  logic                     cerr_lost;
  logic                     partition_lost;
  logic [PORTS-1:0][31:0]   push_record;
  logic [1:0]               push_count;
  logic [4:0]               room;
  logic [7:0]               sequence_number;
  logic [PORTS:0][7:0]      sequence_step;
  logic [PORTS:0]           room_above;

  // Lost records
  logic [15:0]              lost_count;
  logic                     lost_pending;
  logic [1:0]               lost_now;
  logic [3:0][15:0]         lost_step;
  logic [15:0]              lost_next;

  // ------------------------------------------------------------
  // Partition error entries
  // ------------------------------------------------------------

  for (genvar p = 0; p < NUM_CHAN; p++) begin : g_entries
    mrt_credit_entries #(
      .WIDTH (8)
    ) u_entries (
      .clk        (clk),
      .rst_n      (rst_n),
      .push_valid (err_valid[p]),
      .push_data  (err_code[p]),
      .credit     (err_credit[p]),
      .valid      (entry_valid[p]),
      .data       (entry_code[p]),
      .pop        (entry_pop[p])
    );
  end

  // Round robin from the partition after the last one taken
  mrt_round_robin #(
    .WIDTH (NUM_CHAN)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (entry_valid),
    .taken   (entry_pop),
    .choice  (choice)
  );

  always_comb begin
    choice_index = 3'd0;
    choice_code  = '0;
    for (int p = 0; p < NUM_CHAN; p++) begin
      choice_index = choice_index | ({3{choice[p]}} & 3'(p));
      choice_code  = choice_code | ({8{choice[p]}} & entry_code[p]);
    end
  end

  // Partition error kind to record code
  always_comb begin
    if (choice_code[7])
      choice_record_code = ERR_READ_POISON;
    else if (choice_code[6])
      choice_record_code = ERR_KIND_MISMATCH;
    else
      choice_record_code = ERR_ID_NOT_IN_USE;
  end

  // Partition record register
  assign partition_free = ~partition_valid | partition_taken | partition_lost;
  assign entry_pop      = choice & {NUM_CHAN{partition_free}};

  always_ff @(posedge clk) begin
    if (partition_free) begin
      partition_chan        <= choice_index;
      partition_record_code <= choice_record_code;
      partition_id          <= choice_code[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      partition_valid <= 1'b0;
    else if (partition_free)
      partition_valid <= |choice;
  end

  // ------------------------------------------------------------
  // Request path and completion events
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    terr_code_seen <= terr_code;
    terr_info_seen <= terr_info;
    cerr_chan_seen <= cerr_chan;
    cerr_info_seen <= cerr_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      terr_seen <= 1'b0;
      cerr_seen <= 1'b0;
    end else begin
      terr_seen <= terr_valid;
      cerr_seen <= cerr_valid;
    end
  end

  // ------------------------------------------------------------
  // Record pushes
  // ------------------------------------------------------------

  // Sources in priority order, each record without its sequence number:
  // the lost-record count, the request path, flushed writes, partitions.
  assign source_valid[0]  = lost_pending;
  assign source_record[0] = {SOURCE_TOP, ERR_RECORDS_LOST, lost_count};
  assign source_valid[1]  = terr_seen;
  assign source_record[1] = {SOURCE_TOP, terr_code_seen, terr_info_seen};
  assign source_valid[2]  = cerr_seen;
  assign source_record[2] = {1'b0, cerr_chan_seen, ERR_WRITE_FLUSHED, cerr_info_seen};
  assign source_valid[3]  = partition_valid;
  assign source_record[3] = {1'b0, partition_chan, partition_record_code, 11'd0, partition_id};

  // Records enter in source order, so port k carries the k-th valid source
  // with sequence number k after the current one, and the sources taken
  // are the first ones that find a place. A request path or flushed-write
  // record finding no place is lost and counted. A partition record waits
  // while the three ports are busy and is lost only when no place is
  // left, so partition credits always come back.
  always_comb begin
    for (int k = 0; k <= PORTS; k++) begin
      room_above[k]    = room > 5'(k);
      sequence_step[k] = sequence_number + 8'(k);
    end

    for (int s = 0; s < SOURCES; s++) begin
      valid_before[s]     = 2'($countones(source_valid & ((SOURCES'(1) << s) - SOURCES'(1))));
      source_port_free[s] = (s < PORTS) | (valid_before[s] != 2'(PORTS));
      source_take[s]      = source_valid[s] & source_port_free[s] & room_above[valid_before[s]];
    end
  end

  always_comb begin
    push_record = '0;
    for (int k = 0; k < PORTS; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (source_valid[s] && valid_before[s] == 2'(k))
          push_record[k] = {source_record[s][23:16], sequence_step[k], source_record[s][15:0]};
      end
    end
  end

  assign push_count      = 2'(source_take[0]) + 2'(source_take[1]) + 2'(source_take[2]) + 2'(source_take[3]);
  assign lost_taken      = source_take[0];
  assign partition_taken = source_take[3];
  assign terr_lost       = source_valid[1] & ~source_take[1];
  assign cerr_lost       = source_valid[2] & ~source_take[2];
  assign partition_lost  = source_valid[3] & source_port_free[3] & ~source_take[3];
  assign lost_now        = 2'(terr_lost) + 2'(cerr_lost) + 2'(partition_lost);

  // ------------------------------------------------------------
  // Lost count and sequence number
  // ------------------------------------------------------------

  // The count restarts when its record is pushed and saturates at 65535
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (lost_count > 16'hFFFF - 16'(k))
        lost_step[k] = 16'hFFFF;
      else
        lost_step[k] = lost_count + 16'(k);
    end
  end

  assign lost_next = lost_taken ? 16'(lost_now) : lost_step[lost_now];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= 8'd0;
      lost_count      <= 16'd0;
      lost_pending    <= 1'b0;
    end else begin
      sequence_number <= sequence_step[push_count];
      lost_count      <= lost_next;
      lost_pending    <= (lost_now != 2'd0) | (lost_pending & ~lost_taken);
    end
  end

  // ------------------------------------------------------------
  // Record FIFO and north port
  // ------------------------------------------------------------

  mrt_err_fifo u_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .push_count      (push_count),
    .push_record     (push_record),
    .room            (room),
    .clk_mgmt        (clk_mgmt),
    .rst_mgmt_sync_n (rst_mgmt_sync_n),
    .mgmt_err_valid  (mgmt_err_valid),
    .mgmt_err_ready  (mgmt_err_ready),
    .mgmt_err_data   (mgmt_err_data)
  );

endmodule
