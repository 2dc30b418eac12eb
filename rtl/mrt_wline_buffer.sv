// ==============================================================
// mrt_wline_buffer.sv  write lines, free map and RwD credits
// ==============================================================

module mrt_wline_buffer
  import mrt_pkg::NUM_CHAN, mrt_pkg::LINE_W, mrt_pkg::WLINE_W;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Line write from the RwD input register
  input  logic                              line_write_valid,
  input  logic [LINE_W-1:0]                 line_write_data,
  input  logic                              line_write_poison,
  output logic [WLINE_W-1:0]                line_reserved,

  // RwD link credit
  input  logic                              rwd_accepted,
  output logic                              m2s_rwd_credit,

  // Line that no partition takes
  input  logic                              release_valid,
  input  logic [WLINE_W-1:0]                release_line,

  // Line read for the write-data bus
  input  logic                              read_valid,
  input  logic [WLINE_W-1:0]                read_line,
  input  logic [NUM_CHAN-1:0]               sent_pick,
  input  logic [WLINE_W-1:0]                sent_line,

  // Write-data bus, one data register set for each half of the column
  output logic [NUM_CHAN-1:0]               wd_valid,
  output logic [1:0][LINE_W-1:0]            wd_data,
  output logic [1:0]                        wd_poison
);

  localparam int LINES    = mrt_pkg::WLINES;
  localparam int RESERVED = mrt_pkg::RWD_CREDITS;
  localparam int RSV_W    = $clog2(RESERVED);

  // ------------------------------------------------------------
  // Line storage
  // ------------------------------------------------------------

  logic [LINE_W-1:0] read_data;

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    mrt_sram_2p_64x64 u_sram (
      .clk           (clk),
      .write_enable  (line_write_valid),
      .write_address (line_reserved),
      .write_data    (line_write_data[64*slice +: 64]),
      .read_enable   (read_valid),
      .read_address  (read_line),
      .read_data     (read_data[64*slice +: 64])
    );
  end

  logic [LINES-1:0] poison_q;

  always_ff @(posedge clk) begin
    if (line_write_valid)
      poison_q[line_reserved] <= line_write_poison;
  end

  // ------------------------------------------------------------
  // Reserved lines, one for each RwD credit the link holds
  // ------------------------------------------------------------

  logic [WLINE_W-1:0] reserved_mem_q [RESERVED];
  logic [RSV_W-1:0]   reserved_rptr_q;
  logic [RSV_W-1:0]   reserved_wptr_q;
  logic [RSV_W:0]     owed_q;
  logic [LINES-1:0]   free_map_q;
  logic               first_found;
  logic [LINES-1:0]   first_onehot;
  logic [WLINE_W-1:0] first_index;
  logic               reserve;

  mrt_find_first #(
    .WIDTH (LINES)
  ) u_first (
    .bits   (free_map_q),
    .found  (first_found),
    .onehot (first_onehot),
    .index  (first_index)
  );

  // A credit owed for an accepted RwD header is returned with a new line
  assign reserve       = (owed_q != '0) & first_found;
  assign line_reserved = reserved_mem_q[reserved_rptr_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < RESERVED; i++)
        reserved_mem_q[i] <= WLINE_W'(i);
    end else if (reserve) begin
      reserved_mem_q[reserved_wptr_q] <= first_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_rptr_q <= '0;
      reserved_wptr_q <= '0;
      owed_q          <= '0;
      m2s_rwd_credit  <= 1'b0;
    end else begin
      if (line_write_valid)
        reserved_rptr_q <= reserved_rptr_q + 1'b1;
      if (reserve)
        reserved_wptr_q <= reserved_wptr_q + 1'b1;
      owed_q         <= owed_q + (RSV_W+1)'(rwd_accepted) - (RSV_W+1)'(reserve);
      m2s_rwd_credit <= reserve;
    end
  end

  // ------------------------------------------------------------
  // Free map
  // ------------------------------------------------------------

  logic               release_valid_q;
  logic [WLINE_W-1:0] release_line_q;
  logic               sent_any;
  logic [LINES-1:0]   freed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid_q <= 1'b0;
    else
      release_valid_q <= release_valid;
  end

  always_ff @(posedge clk) begin
    release_line_q <= release_line;
  end

  // A line frees once its data is read for the bus, or when no partition takes it
  assign sent_any = |sent_pick;
  assign freed    = ({LINES{sent_any}} & (LINES'(1) << sent_line))
                  | ({LINES{release_valid_q}} & (LINES'(1) << release_line_q));

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_map_q <= {{(LINES-RESERVED){1'b1}}, {RESERVED{1'b0}}};
    else
      free_map_q <= (free_map_q & ~({LINES{reserve}} & first_onehot)) | freed;
  end

  // ------------------------------------------------------------
  // Write-data bus registers
  // ------------------------------------------------------------

  localparam int HALF = NUM_CHAN / 2;

  logic [NUM_CHAN-1:0] spine_valid;
  logic [LINE_W-1:0]   spine_data;
  logic                spine_poison;

  always_ff @(posedge clk) begin
    if (!rst_n)
      spine_valid <= '0;
    else
      spine_valid <= sent_pick;
  end

  // The bus loads only after a read, so the long wires to the partitions
  // stay quiet in idle cycles
  logic bus_clk;

  mrt_clk_gate u_bus_gate (
    .clk         (clk),
    .enable      (sent_any),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    spine_data   <= read_data;
    spine_poison <= poison_q[sent_line];
  end

  // The spine register feeds a copy for each half of the column, which
  // stands near it at the centre and drives one bus past the four
  // partitions of its half, so one copy of the line crosses each partition
  // row. A copy loads only for a line to one of its partitions. Write-data
  // credits are spent at the scheduler, so a line in either stage holds
  // its credit.
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic              half_clk;
    logic [LINE_W-1:0] half_data;
    logic              half_poison;

    mrt_clk_gate u_half_gate (
      .clk         (clk),
      .enable      (|spine_valid[h*HALF +: HALF]),
      .test_enable (scan_en),
      .gclk        (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_data   <= spine_data;
      half_poison <= spine_poison;
    end

    assign wd_data[h]   = half_data;
    assign wd_poison[h] = half_poison;
  end

  // One valid register for each partition
  always_ff @(posedge clk) begin
    if (!rst_n)
      wd_valid <= '0;
    else
      wd_valid <= spine_valid;
  end

endmodule
