// ==============================================================
// mrt_err_fifo.sv  error record FIFO and north port read-out
// ==============================================================

module mrt_err_fifo (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  // Record pushes on clk_core
  input  logic [1:0]       push_count,
  input  logic [2:0][31:0] push_record,
  output logic [4:0]       room,

  // North port on clk_mgmt
  input  logic             clk_mgmt,
  input  logic             rst_mgmt_sync_n,
  output logic             mgmt_err_valid,
  input  logic             mgmt_err_ready,
  output logic [31:0]      mgmt_err_data
);

  localparam int DEPTH = 16;

  // Core side
  logic [1:0]             stage_count;
  logic [2:0][31:0]       stage_record;
  logic [DEPTH-1:0][31:0] record;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             count;
  logic                   head_valid;
  logic [31:0]            head_record;
  logic                   taken_seen;
  logic                   mgmt_live;
  logic                   pop;

  // Management side
  logic                   output_valid;
  logic [31:0]            output_record;
  logic                   taken_toggle;

  // ------------------------------------------------------------
  // Record storage on clk_core
  // ------------------------------------------------------------

  // Places are reserved when records are pushed and written one cycle
  // later, so room is a register that counts reserved places as used.
  always_ff @(posedge clk) begin
    stage_record <= push_record;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (2'(k) < stage_count && write_pointer + 4'(k) == 4'(i))
          record[i] <= stage_record[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count   <= 2'd0;
      room          <= 5'(DEPTH);
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
      taken_seen    <= 1'b0;
    end else begin
      stage_count   <= push_count;
      room          <= room - 5'(push_count) + 5'(pop);
      write_pointer <= write_pointer + 4'(stage_count);
      read_pointer  <= read_pointer + 4'(pop);
      count         <= count + 5'(stage_count) - 5'(pop);
      head_valid    <= count != 5'd0;
      taken_seen    <= taken_seen ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    head_record <= record[read_pointer];
  end

  // ------------------------------------------------------------
  // Read-out handshake between clk_core and clk_mgmt
  // ------------------------------------------------------------

  // clk_mgmt is clk_core divided by four with aligned edges, so these
  // paths are timed and need no synchronizer. Each transfer toggles
  // taken_toggle, and the core pops in the first cycle that sees it differ
  // from taken_seen, whatever the clk_mgmt phase. The head register
  // settles before the next clk_mgmt edge.

  // A management reset copies taken_seen instead of clearing the toggle,
  // so the reset never reads as a transfer. mgmt_live, the management
  // reset synchronized to clk_core, holds off the pop until that domain
  // has been reset, because clk_mgmt stops in a core reset and the toggle
  // keeps an old value until its clock runs again.
  mrt_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_mgmt_live (
    .clk       (clk),
    .rst_in_n  (rst_mgmt_sync_n),
    .test_mode (scan_mode),
    .rst_out_n (mgmt_live)
  );

  assign pop = (taken_toggle ^ taken_seen) & mgmt_live;

  always_ff @(posedge clk_mgmt) begin
    if (!rst_mgmt_sync_n) begin
      output_valid <= 1'b0;
      taken_toggle <= taken_seen;
    end else if (output_valid && mgmt_err_ready) begin
      output_valid <= 1'b0;
      taken_toggle <= ~taken_toggle;
    end else if (!output_valid && head_valid) begin
      output_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_mgmt) begin
    if (!output_valid && head_valid)
      output_record <= head_record;
  end

  // North port, held low in management reset and in shift
  assign mgmt_err_valid = output_valid & rst_mgmt_sync_n & ~scan_mode;
  assign mgmt_err_data  = output_record;

endmodule
