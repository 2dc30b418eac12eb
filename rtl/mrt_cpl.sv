// ==============================================================
// mrt_cpl.sv  write completions and S2M NDR port
// ==============================================================

module mrt_cpl
  import mrt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           core_release_n,
  input  logic                           scan_mode,

  // Partition completions
  input  logic [NUM_CHAN-1:0]            cpl_valid,
  input  logic [NUM_CHAN-1:0][TAG_W-1:0] cpl_tag,
  input  logic [NUM_CHAN-1:0]            cpl_err,
  output logic [NUM_CHAN-1:0]            cpl_credit,

  // NDR tag lookup
  output logic                           ndr_lookup_valid,
  output logic [TAG_W-1:0]               ndr_lookup_tag,
  input  logic                           ndr_lookup_ready,
  input  logic [HOST_TAG_W-1:0]          ndr_lookup_host_tag,

  // Local NDRs of the request path
  input  logic                           lndr_valid,
  input  logic [HOST_TAG_W-1:0]          lndr_tag,
  output logic                           lndr_ready,

  // S2M NDR
  output logic                           s2m_ndr_valid,
  input  logic                           s2m_ndr_ready,
  output logic [HOST_TAG_W-1:0]          s2m_ndr_tag,

  // Flushed-write error records
  output logic                           cerr_valid,
  output logic [2:0]                     cerr_chan,
  output logic [HOST_TAG_W-1:0]          cerr_info
);

  localparam int ENTRY_W   = TAG_W + 1;
  localparam int NDR_QUEUE = 4;
  localparam int COUNT_W   = $clog2(NDR_QUEUE + 1);

  // Completion entries
  logic [NUM_CHAN-1:0]                  entry_valid;
  logic [NUM_CHAN-1:0][ENTRY_W-1:0]     entry_data;
  logic [NUM_CHAN-1:0]                  entry_pop;
  logic [NUM_CHAN-1:0]                  choice;
  logic [2:0]                           choice_index;
  logic [ENTRY_W-1:0]                   choice_data;

  // Lookup register
  logic                                 hold_valid;
  logic [TAG_W-1:0]                     hold_tag;
  logic                                 hold_err;
  logic [2:0]                           hold_chan;
  logic                                 hold_free;
  logic                                 lookup_fire;
  logic                                 local_take;
  logic                                 local_turn;
  logic                                 space;

  // Lookup wait stages
  logic                                 stage1_valid;
  logic                                 stage1_local;
  logic [HOST_TAG_W-1:0]                stage1_tag;
  logic                                 stage1_err;
  logic [2:0]                           stage1_chan;
  logic                                 stage2_valid;
  logic                                 stage2_local;
  logic [HOST_TAG_W-1:0]                stage2_tag;
  logic                                 stage2_err;
  logic [2:0]                           stage2_chan;
  logic [HOST_TAG_W-1:0]                result_tag;

  // NDR queue, entry 0 drives the port
  logic [NDR_QUEUE-1:0]                 queue_valid;
  logic [NDR_QUEUE-1:0][HOST_TAG_W-1:0] queue_tag;
  logic [NDR_QUEUE-1:0]                 shifted_valid;
  logic [NDR_QUEUE-1:0][HOST_TAG_W-1:0] shifted_tag;
  logic [NDR_QUEUE-1:0]                 previous_full;
  logic [NDR_QUEUE-1:0]                 push_here;
  logic [COUNT_W-1:0]                   occupancy;
  logic                                 queue_pop;

  // ------------------------------------------------------------
  // Completion entries, two for each partition
  // ------------------------------------------------------------

  for (genvar p = 0; p < NUM_CHAN; p++) begin : g_entries
    mrt_credit_entries #(
      .WIDTH (ENTRY_W)
    ) u_entries (
      .clk        (clk),
      .rst_n      (rst_n),
      .push_valid (cpl_valid[p]),
      .push_data  ({cpl_err[p], cpl_tag[p]}),
      .credit     (cpl_credit[p]),
      .valid      (entry_valid[p]),
      .data       (entry_data[p]),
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
    choice_data  = '0;
    for (int p = 0; p < NUM_CHAN; p++) begin
      choice_index = choice_index | ({3{choice[p]}} & 3'(p));
      choice_data  = choice_data | ({ENTRY_W{choice[p]}} & entry_data[p]);
    end
  end

  // ------------------------------------------------------------
  // Tag lookup and local NDR merge
  // ------------------------------------------------------------

  // A lookup result cannot wait, so a lookup or a local NDR enters only
  // while the queue and both wait stages hold fewer than four. A local NDR
  // refused once takes the next cycle ahead of the lookup register.
  always_comb begin
    occupancy = COUNT_W'(stage1_valid) + COUNT_W'(stage2_valid);
    for (int i = 0; i < NDR_QUEUE; i++)
      occupancy = occupancy + COUNT_W'(queue_valid[i]);
  end

  assign space            = occupancy < COUNT_W'(NDR_QUEUE);
  assign ndr_lookup_valid = hold_valid & space & ~local_turn;
  assign ndr_lookup_tag   = hold_tag;
  assign lookup_fire      = ndr_lookup_valid & ndr_lookup_ready;
  assign lndr_ready       = space & (~hold_valid | local_turn);
  assign local_take       = lndr_valid & lndr_ready;
  assign hold_free        = ~hold_valid | lookup_fire;
  assign entry_pop        = choice & {NUM_CHAN{hold_free}};

  always_ff @(posedge clk) begin
    if (hold_free && |choice) begin
      hold_tag  <= choice_data[TAG_W-1:0];
      hold_err  <= choice_data[TAG_W];
      hold_chan <= choice_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid   <= 1'b0;
      local_turn   <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (hold_free)
        hold_valid <= |choice;
      local_turn   <= lndr_valid & ~lndr_ready;
      stage1_valid <= lookup_fire | local_take;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_local <= local_take;
    stage1_tag   <= lndr_tag;
    stage1_err   <= hold_err;
    stage1_chan  <= hold_chan;
    stage2_local <= stage1_local;
    stage2_tag   <= stage1_tag;
    stage2_err   <= stage1_err;
    stage2_chan  <= stage1_chan;
  end

  // The host tag arrives two cycles after the accepted lookup
  assign result_tag = stage2_local ? stage2_tag : ndr_lookup_host_tag;

  // ------------------------------------------------------------
  // Flushed-write records
  // ------------------------------------------------------------

  always_ff @(posedge clk) begin
    cerr_chan <= stage2_chan;
    cerr_info <= ndr_lookup_host_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cerr_valid <= 1'b0;
    else
      cerr_valid <= stage2_valid & ~stage2_local & stage2_err;
  end

  // ------------------------------------------------------------
  // NDR queue
  // ------------------------------------------------------------

  assign queue_pop     = queue_valid[0] & s2m_ndr_ready;
  assign shifted_valid = queue_pop ? {1'b0, queue_valid[NDR_QUEUE-1:1]} : queue_valid;
  assign shifted_tag   = queue_pop ? {queue_tag[NDR_QUEUE-1], queue_tag[NDR_QUEUE-1:1]} : queue_tag;

  // The result enters the first free entry after the shift
  assign previous_full = {shifted_valid[NDR_QUEUE-2:0], 1'b1};
  assign push_here     = {NDR_QUEUE{stage2_valid}} & ~shifted_valid & previous_full;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NDR_QUEUE; i++)
      queue_tag[i] <= push_here[i] ? result_tag : shifted_tag[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_valid <= '0;
    else
      queue_valid <= shifted_valid | push_here;
  end

  // Held at 0 until the reset ends, as in the request path
  assign s2m_ndr_valid = queue_valid[0] & core_release_n & ~scan_mode;
  assign s2m_ndr_tag   = queue_tag[0];

endmodule
