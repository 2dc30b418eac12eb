// ==============================================================
// mrt_tag_store.sv  host tags in four single-port banks
// ==============================================================

module mrt_tag_store
  import mrt_pkg::TAGS, mrt_pkg::TAG_W, mrt_pkg::HOST_TAG_W;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Allocation
  input  logic                  alloc_request,
  input  logic [HOST_TAG_W-1:0] alloc_host_tag,
  output logic                  alloc_ready,
  output logic [TAG_W-1:0]      alloc_tag,
  input  logic                  alloc_valid,

  // DRS lookup, always served
  input  logic                  drs_lookup_valid,
  input  logic [TAG_W-1:0]      drs_lookup_tag,
  output logic [HOST_TAG_W-1:0] drs_lookup_host_tag,

  // NDR lookup, waits on a bank taken by the DRS lookup
  input  logic                  ndr_lookup_valid,
  input  logic [TAG_W-1:0]      ndr_lookup_tag,
  output logic                  ndr_lookup_ready,
  output logic [HOST_TAG_W-1:0] ndr_lookup_host_tag
);

  // Bank = tag bits 8:7, entry = tag bits 6:0
  localparam int BANKS   = 4;
  localparam int ENTRIES = TAGS / BANKS;

  // Banks above the one-hot bank given
  function automatic logic [BANKS-1:0] above(input logic [BANKS-1:0] onehot);
    above[0] = 1'b0;
    for (int bank = 1; bank < BANKS; bank++)
      above[bank] = above[bank-1] | onehot[bank-1];
  endfunction

  // First set bank at or above the mask, else the first set bank
  function automatic logic [BANKS-1:0] first_after(input logic [BANKS-1:0] bits,
                                                   input logic [BANKS-1:0] mask);
    logic [BANKS-1:0] masked;
    masked      = bits & mask;
    first_after = (masked != '0) ? (masked & ~above(masked)) : (bits & ~above(bits));
  endfunction

  // ------------------------------------------------------------
  // Bank use by the lookups
  // ------------------------------------------------------------

  logic [1:0]       drs_bank;
  logic [1:0]       ndr_bank;
  logic [BANKS-1:0] drs_read;
  logic [BANKS-1:0] ndr_read;
  logic [BANKS-1:0] ndr_bank_hit;

  assign drs_bank         = drs_lookup_tag[8:7];
  assign ndr_bank         = ndr_lookup_tag[8:7];
  assign ndr_lookup_ready = ~(drs_lookup_valid & (drs_bank == ndr_bank));

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_use
    assign drs_read[bank]     = drs_lookup_valid & (drs_bank == 2'(bank));
    assign ndr_bank_hit[bank] = (ndr_bank == 2'(bank));
    assign ndr_read[bank]     = ndr_lookup_valid & ndr_lookup_ready & ndr_bank_hit[bank];
  end

  // ------------------------------------------------------------
  // Allocation bank
  // ------------------------------------------------------------

  logic [BANKS-1:0]      candidate_valid_q;
  logic [BANKS-1:0][6:0] candidate_q;
  logic [BANKS-1:0]      taken_q;
  logic [BANKS-1:0]      open_any;
  logic [BANKS-1:0]      open_beside_ndr;
  logic [BANKS-1:0]      alloc_mask_q;
  logic [BANKS-1:0]      pick_any;
  logic [BANKS-1:0]      pick_beside_ndr;
  logic [BANKS-1:0]      pick;
  logic [TAG_W-1:0]      tag_any;
  logic [TAG_W-1:0]      tag_beside_ndr;

  // A bank whose candidate was taken in the last cycle sits out this one
  // while the candidate refills
  assign open_any        = candidate_valid_q & ~taken_q & ~drs_read;
  assign open_beside_ndr = open_any & ~ndr_bank_hit;

  // Rotating priority spreads the allocations over the banks
  assign pick_any        = first_after(open_any, alloc_mask_q);
  assign pick_beside_ndr = first_after(open_beside_ndr, alloc_mask_q);

  always_comb begin
    tag_any        = '0;
    tag_beside_ndr = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      tag_any        = tag_any        | ({TAG_W{pick_any[bank]}}        & {2'(bank), candidate_q[bank]});
      tag_beside_ndr = tag_beside_ndr | ({TAG_W{pick_beside_ndr[bank]}} & {2'(bank), candidate_q[bank]});
    end
  end

  // The NDR lookup valid comes late from the completion unit, so it only
  // selects between the two picks
  assign pick        = ndr_lookup_valid ? pick_beside_ndr : pick_any;
  assign alloc_ready = |pick;
  assign alloc_tag   = ndr_lookup_valid ? tag_beside_ndr : tag_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_mask_q <= '1;
      taken_q      <= '0;
    end else begin
      if (alloc_valid)
        alloc_mask_q <= above(pick);
      taken_q <= {BANKS{alloc_valid}} & pick;
    end
  end

  // ------------------------------------------------------------
  // Lookup frees, one cycle after the lookup
  // ------------------------------------------------------------

  logic             drs_free_q;
  logic [TAG_W-1:0] drs_tag_q;
  logic             ndr_free_q;
  logic [TAG_W-1:0] ndr_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drs_free_q <= 1'b0;
      ndr_free_q <= 1'b0;
    end else begin
      drs_free_q <= drs_lookup_valid;
      ndr_free_q <= ndr_lookup_valid & ndr_lookup_ready;
    end
  end

  always_ff @(posedge clk) begin
    drs_tag_q <= drs_lookup_tag;
    ndr_tag_q <= ndr_lookup_tag;
  end

  // ------------------------------------------------------------
  // Candidate refill
  // ------------------------------------------------------------

  // A candidate is a free entry taken out of the free map ahead of time, so
  // the allocation needs no search. One search a cycle refills one bank:
  // the bank taken in the last cycle, or else in turn a bank without a
  // candidate. At most one bank is taken a cycle, so that bank is always
  // back one cycle later.
  logic [BANKS-1:0][ENTRIES-1:0] free_map_q;
  logic [BANKS-1:0]              refill_mask_q;
  logic [BANKS-1:0]              refill;
  logic [ENTRIES-1:0]            search_map;
  logic [ENTRIES-1:0]            first_onehot;
  logic [6:0]                    first_index;
  logic                          first_found;

  assign refill = (taken_q != '0) ? taken_q : first_after(~candidate_valid_q, refill_mask_q);

  always_comb begin
    search_map = '0;
    for (int bank = 0; bank < BANKS; bank++)
      search_map = search_map | ({ENTRIES{refill[bank]}} & free_map_q[bank]);
  end

  mrt_find_first #(
    .WIDTH (ENTRIES)
  ) u_first (
    .bits   (search_map),
    .found  (first_found),
    .onehot (first_onehot),
    .index  (first_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      refill_mask_q <= '1;
    else if (taken_q == '0 && refill != '0)
      refill_mask_q <= above(refill);
  end

  // ------------------------------------------------------------
  // Banks and free maps
  // ------------------------------------------------------------

  // The head request's host tag is written to the candidate of the picked
  // bank in every cycle that it asks for a tag. The entry is free, so a
  // write without an allocation does no harm, and the write enable does not
  // wait for the dispatch decision.
  logic [BANKS-1:0][63:0] read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic               drs_free_here;
    logic               free_here;
    logic [6:0]         free_index;
    logic [ENTRIES-1:0] freed;
    logic               write;
    logic [6:0]         address;

    // A DRS and an NDR lookup never share a bank, so one free a bank at most
    assign drs_free_here = drs_free_q & (drs_tag_q[8:7] == 2'(bank));
    assign free_here     = drs_free_here | (ndr_free_q & (ndr_tag_q[8:7] == 2'(bank)));
    assign free_index    = drs_free_here ? drs_tag_q[6:0] : ndr_tag_q[6:0];
    assign freed         = {ENTRIES{free_here}} & (ENTRIES'(1) << free_index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map_q[bank]        <= '1;
        candidate_valid_q[bank] <= 1'b0;
      end else begin
        free_map_q[bank] <= (free_map_q[bank] & ~({ENTRIES{refill[bank]}} & first_onehot)) | freed;
        if (refill[bank])
          candidate_valid_q[bank] <= first_found;
      end
    end

    always_ff @(posedge clk) begin
      if (refill[bank])
        candidate_q[bank] <= first_index;
    end

    assign write   = alloc_request & pick[bank];
    assign address = drs_read[bank] ? drs_lookup_tag[6:0]
                   : ndr_read[bank] ? ndr_lookup_tag[6:0]
                   : candidate_q[bank];

    mrt_sram_sp_128x64 u_sram (
      .clk        (clk),
      .enable     (drs_read[bank] | ndr_read[bank] | write),
      .write      (write),
      .address    (address),
      .write_data ({(64 - HOST_TAG_W)'(0), alloc_host_tag}),
      .read_data  (read_data[bank])
    );
  end

  // ------------------------------------------------------------
  // Lookup results, two cycles after the lookup
  // ------------------------------------------------------------

  logic [HOST_TAG_W-1:0] drs_host_tag_q;
  logic [HOST_TAG_W-1:0] ndr_host_tag_q;

  always_ff @(posedge clk) begin
    drs_host_tag_q <= read_data[drs_tag_q[8:7]][HOST_TAG_W-1:0];
    ndr_host_tag_q <= read_data[ndr_tag_q[8:7]][HOST_TAG_W-1:0];
  end

  assign drs_lookup_host_tag = drs_host_tag_q;
  assign ndr_lookup_host_tag = ndr_host_tag_q;

endmodule
