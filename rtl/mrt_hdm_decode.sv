// ==============================================================
// mrt_hdm_decode.sv  HDM range match, interleave removal, channel pick
// ==============================================================

module mrt_hdm_decode
  import mrt_pkg::HPA_LINE_W, mrt_pkg::HOST_TAG_W, mrt_pkg::WLINE_W;
  import mrt_pkg::CHAN_ADDR_W, mrt_pkg::DPA_W;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Decode stages move while advance is 1
  input  logic                   advance,

  // Accepted header
  input  logic                   acc_valid,
  input  logic                   acc_read,
  input  logic                   acc_write,
  input  logic                   acc_partial,
  input  logic                   acc_config,
  input  logic                   acc_reserved,
  input  logic                   acc_rwd,
  input  logic [HPA_LINE_W-1:0]  acc_addr,
  input  logic [HOST_TAG_W-1:0]  acc_tag,
  input  logic [WLINE_W-1:0]     acc_line,

  // Decoder fields
  input  logic [3:0][23:0]       dec_base,
  input  logic [3:0][24:0]       dec_limit,
  input  logic [3:0]             dec_usable,
  input  logic [3:0]             dec_divide,
  input  logic [3:0][1:0]        dec_ways_log,
  input  logic [3:0][2:0]        dec_ig,
  input  logic [3:0][2:0]        dec_cg,
  input  logic [3:0][11:0]       dec_dpa_base,

  // Decoded request, from the last stage register
  output logic                   out_valid,
  output logic                   out_read,
  output logic                   out_read_miss,
  output logic                   out_write,
  output logic                   out_local_ndr,
  output logic                   out_line_free,
  output logic [2:0]             out_error,
  output logic [HOST_TAG_W-1:0]  out_tag,
  output logic [WLINE_W-1:0]     out_line,
  output logic [2:0]             out_chan,
  output logic [CHAN_ADDR_W-1:0] out_addr
);

  // Device line address bits 33:0, host line offset bits 45:0
  localparam int DEVICE_LINE_W = DPA_W - 6;
  localparam int DIVIDED_W     = DEVICE_LINE_W + 3;

  // ------------------------------------------------------------
  // Stage clock
  // ------------------------------------------------------------

  // Every register here is a decode stage, frozen while advance is 0. The
  // gate stays open in reset so that the stage flags clear.
  logic stage_clk;

  mrt_clk_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  // ------------------------------------------------------------
  // Range match
  // ------------------------------------------------------------

  logic [23:0]      host_unit;
  logic [3:0][24:0] unit_offset;
  logic [3:0]       match;
  logic [3:0]       select;
  logic             hit;
  logic [2:0]       error_code;

  // Host address bits 51:28, in units of 256 MiB
  assign host_unit = acc_addr[45:22];

  for (genvar d = 0; d < 4; d++) begin : g_match
    logic below_limit;

    assign unit_offset[d] = {1'b0, host_unit} - {1'b0, dec_base[d]};
    assign below_limit    = ({1'b0, host_unit} < dec_limit[d]);
    assign match[d]       = dec_usable[d] & ~unit_offset[d][24] & below_limit;
  end

  // Lowest decoder wins
  assign select[0] = match[0];
  assign select[1] = match[1] & ~match[0];
  assign select[2] = match[2] & ~|match[1:0];
  assign select[3] = match[3] & ~|match[2:0];
  assign hit       = |match;

  // Error record codes 1 to 4 fit in three bits
  always_comb begin
    if (acc_reserved)
      error_code = 3'(mrt_pkg::ERR_RESERVED_OP);
    else if (acc_read & ~hit)
      error_code = 3'(mrt_pkg::ERR_READ_MISS);
    else if (acc_write & ~hit)
      error_code = 3'(mrt_pkg::ERR_WRITE_MISS);
    else if (acc_partial)
      error_code = 3'(mrt_pkg::ERR_PARTIAL_WRITE);
    else
      error_code = 3'd0;
  end

  logic                  rm_valid_q;
  logic                  rm_read_q;
  logic                  rm_read_miss_q;
  logic                  rm_write_q;
  logic                  rm_local_ndr_q;
  logic                  rm_line_free_q;
  logic [2:0]            rm_error_q;
  logic [HOST_TAG_W-1:0] rm_tag_q;
  logic [WLINE_W-1:0]    rm_line_q;
  logic [3:0]            rm_select_q;
  logic [3:0][23:0]      rm_unit_offset_q;
  logic [21:0]           rm_low_q;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      rm_valid_q     <= 1'b0;
      rm_read_q      <= 1'b0;
      rm_read_miss_q <= 1'b0;
      rm_write_q     <= 1'b0;
      rm_local_ndr_q <= 1'b0;
      rm_line_free_q <= 1'b0;
      rm_error_q     <= '0;
    end else begin
      rm_valid_q     <= acc_valid;
      rm_read_q      <= acc_read & hit;
      rm_read_miss_q <= acc_read & ~hit;
      rm_write_q     <= acc_write & hit;
      rm_local_ndr_q <= acc_config | acc_reserved | (acc_write & ~hit);
      rm_line_free_q <= acc_rwd & ~(acc_write & hit);
      rm_error_q     <= error_code;
    end
  end

  always_ff @(posedge stage_clk) begin
    rm_tag_q    <= acc_tag;
    rm_line_q   <= acc_line;
    rm_select_q <= select;
    rm_low_q    <= acc_addr[21:0];
    for (int d = 0; d < 4; d++)
      rm_unit_offset_q[d] <= unit_offset[d][23:0];
  end

  // ------------------------------------------------------------
  // Matched decoder
  // ------------------------------------------------------------

  // The fields are read in the cycle after the range match. A CfgWr right
  // behind writes them on the edge that moves this request on, and a freeze
  // holds both, so the request sees the decoder as at its range match.
  logic [23:0] offset_unit;
  logic        field_divide;
  logic [1:0]  field_ways_log;
  logic [2:0]  field_ig;
  logic [2:0]  field_cg;
  logic [11:0] field_dpa_base;

  always_comb begin
    offset_unit    = '0;
    field_divide   = 1'b0;
    field_ways_log = '0;
    field_ig       = '0;
    field_cg       = '0;
    field_dpa_base = '0;
    for (int d = 0; d < 4; d++) begin
      offset_unit    = offset_unit    | ({24{rm_select_q[d]}} & rm_unit_offset_q[d]);
      field_divide   = field_divide   | (rm_select_q[d] & dec_divide[d]);
      field_ways_log = field_ways_log | ({2{rm_select_q[d]}} & dec_ways_log[d]);
      field_ig       = field_ig       | ({3{rm_select_q[d]}} & dec_ig[d]);
      field_cg       = field_cg       | ({3{rm_select_q[d]}} & dec_cg[d]);
      field_dpa_base = field_dpa_base | ({12{rm_select_q[d]}} & dec_dpa_base[d]);
    end
  end

  // ------------------------------------------------------------
  // Interleave removal
  // ------------------------------------------------------------

  // The device line offset is (offset / 3) >> k, or offset >> k, with its
  // low 2 + ig bits taken from the host offset. Dividing before the shift
  // gives the quotient of the shift and divide that the decoder defines.
  logic [DIVIDED_W-1:0] divided;
  logic [7:0]           offset_low;

  mrt_div3 #(
    .WIDTH (HPA_LINE_W),
    .OUT_W (DIVIDED_W),
    .LOW_W (8)
  ) u_div3 (
    .clk          (stage_clk),
    .divide       (field_divide),
    .dividend     ({offset_unit, rm_low_q}),
    .result       (divided),
    .dividend_low (offset_low)
  );

  logic                  dv1_valid_q;
  logic                  dv1_read_q;
  logic                  dv1_read_miss_q;
  logic                  dv1_write_q;
  logic                  dv1_local_ndr_q;
  logic                  dv1_line_free_q;
  logic [2:0]            dv1_error_q;
  logic [HOST_TAG_W-1:0] dv1_tag_q;
  logic [WLINE_W-1:0]    dv1_line_q;
  logic [1:0]            dv1_ways_log_q;
  logic [2:0]            dv1_ig_q;
  logic [2:0]            dv1_cg_q;
  logic [11:0]           dv1_dpa_base_q;

  logic                  dv2_valid_q;
  logic                  dv2_read_q;
  logic                  dv2_read_miss_q;
  logic                  dv2_write_q;
  logic                  dv2_local_ndr_q;
  logic                  dv2_line_free_q;
  logic [2:0]            dv2_error_q;
  logic [HOST_TAG_W-1:0] dv2_tag_q;
  logic [WLINE_W-1:0]    dv2_line_q;
  logic [1:0]            dv2_ways_log_q;
  logic [2:0]            dv2_ig_q;
  logic [2:0]            dv2_cg_q;
  logic [11:0]           dv2_dpa_base_q;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      dv1_valid_q     <= 1'b0;
      dv1_read_q      <= 1'b0;
      dv1_read_miss_q <= 1'b0;
      dv1_write_q     <= 1'b0;
      dv1_local_ndr_q <= 1'b0;
      dv1_line_free_q <= 1'b0;
      dv1_error_q     <= '0;
      dv2_valid_q     <= 1'b0;
      dv2_read_q      <= 1'b0;
      dv2_read_miss_q <= 1'b0;
      dv2_write_q     <= 1'b0;
      dv2_local_ndr_q <= 1'b0;
      dv2_line_free_q <= 1'b0;
      dv2_error_q     <= '0;
    end else begin
      dv1_valid_q     <= rm_valid_q;
      dv1_read_q      <= rm_read_q;
      dv1_read_miss_q <= rm_read_miss_q;
      dv1_write_q     <= rm_write_q;
      dv1_local_ndr_q <= rm_local_ndr_q;
      dv1_line_free_q <= rm_line_free_q;
      dv1_error_q     <= rm_error_q;
      dv2_valid_q     <= dv1_valid_q;
      dv2_read_q      <= dv1_read_q;
      dv2_read_miss_q <= dv1_read_miss_q;
      dv2_write_q     <= dv1_write_q;
      dv2_local_ndr_q <= dv1_local_ndr_q;
      dv2_line_free_q <= dv1_line_free_q;
      dv2_error_q     <= dv1_error_q;
    end
  end

  always_ff @(posedge stage_clk) begin
    dv1_tag_q      <= rm_tag_q;
    dv1_line_q     <= rm_line_q;
    dv1_ways_log_q <= field_ways_log;
    dv1_ig_q       <= field_ig;
    dv1_cg_q       <= field_cg;
    dv1_dpa_base_q <= field_dpa_base;
    dv2_tag_q      <= dv1_tag_q;
    dv2_line_q     <= dv1_line_q;
    dv2_ways_log_q <= dv1_ways_log_q;
    dv2_ig_q       <= dv1_ig_q;
    dv2_cg_q       <= dv1_cg_q;
    dv2_dpa_base_q <= dv1_dpa_base_q;
  end

  // ------------------------------------------------------------
  // Device address and channel pick
  // ------------------------------------------------------------

  logic [DEVICE_LINE_W-1:0] shifted;
  logic [3:0]               low_bits;
  logic [DEVICE_LINE_W-1:0] merged;
  logic [DEVICE_LINE_W-1:0] device_line;

  always_comb begin
    case (dv2_ways_log_q)
      2'd0:    shifted = divided[DEVICE_LINE_W-1:0];
      2'd1:    shifted = divided[DEVICE_LINE_W:1];
      2'd2:    shifted = divided[DEVICE_LINE_W+1:2];
      default: shifted = divided[DEVICE_LINE_W+2:3];
    endcase
  end

  // Host granularity 256 B << ig keeps 2 + ig low line bits
  assign low_bits = 4'd2 + {1'b0, dv2_ig_q};

  for (genvar i = 0; i < 8; i++) begin : g_low
    assign merged[i] = (4'(i) < low_bits) ? offset_low[i] : shifted[i];
  end

  assign merged[DEVICE_LINE_W-1:8] = shifted[DEVICE_LINE_W-1:8];

  // Device base at address bit 28, line bit 22
  assign device_line[21:0]               = merged[21:0];
  assign device_line[DEVICE_LINE_W-1:22] = merged[DEVICE_LINE_W-1:22] + dv2_dpa_base_q;

  // Channel from line bits cg + 2 to cg, which the channel line address drops
  assign out_chan = device_line[{3'd0, dv2_cg_q} +: 3];

  for (genvar i = 0; i < 7; i++) begin : g_address
    assign out_addr[i] = (3'(i) < dv2_cg_q) ? device_line[i] : device_line[i+3];
  end

  assign out_addr[CHAN_ADDR_W-1:7] = device_line[DEVICE_LINE_W-1:10];

  assign out_valid     = dv2_valid_q;
  assign out_read      = dv2_read_q;
  assign out_read_miss = dv2_read_miss_q;
  assign out_write     = dv2_write_q;
  assign out_local_ndr = dv2_local_ndr_q;
  assign out_line_free = dv2_line_free_q;
  assign out_error     = dv2_error_q;
  assign out_tag       = dv2_tag_q;
  assign out_line      = dv2_line_q;

endmodule
