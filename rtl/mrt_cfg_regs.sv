// ==============================================================
// mrt_cfg_regs.sv  HDM decoder registers written by CfgWr
// ==============================================================

module mrt_cfg_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Configuration write, at the range-match stage
  input  logic             write_valid,
  input  logic [1:0]       write_index,
  input  logic [1:0]       write_register,
  input  logic [23:0]      write_value,

  // Decoder fields
  output logic [3:0][23:0] dec_base,
  output logic [3:0][24:0] dec_limit,
  output logic [3:0]       dec_usable,
  output logic [3:0]       dec_divide,
  output logic [3:0][1:0]  dec_ways_log,
  output logic [3:0][2:0]  dec_ig,
  output logic [3:0][2:0]  dec_cg,
  output logic [3:0][11:0] dec_dpa_base
);

  localparam logic [1:0] REG_BASE = 2'd0;
  localparam logic [1:0] REG_SIZE = 2'd1;
  localparam logic [1:0] REG_CTRL = 2'd2;

  // ------------------------------------------------------------
  // Limit of the range, base + size
  // ------------------------------------------------------------

  logic [3:0][23:0] dec_size;
  logic [23:0]      base_operand;
  logic [23:0]      size_operand;
  logic [24:0]      limit_sum;

  // The limit is a register of its own, so the range match compares the
  // host address against it without an adder
  assign base_operand = (write_register == REG_BASE) ? write_value : dec_base[write_index];
  assign size_operand = (write_register == REG_SIZE) ? write_value : dec_size[write_index];
  assign limit_sum    = {1'b0, base_operand} + {1'b0, size_operand};

  // ------------------------------------------------------------
  // Control field checks
  // ------------------------------------------------------------

  logic [3:0] write_iw;
  logic [2:0] write_ig;
  logic       write_ctrl_ok;

  // Ways codes 0 to 3 and 8 to 10 are defined, granularity code 7 is not
  assign write_iw      = write_value[4:1];
  assign write_ig      = write_value[7:5];
  assign write_ctrl_ok = write_value[0]
                       & ~write_iw[2]
                       & ~(write_iw[3] & write_iw[1] & write_iw[0])
                       & (write_ig != 3'd7);

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------

  logic [3:0] dec_ctrl_ok;
  logic [3:0] dec_size_nonzero;

  // Each register group has its own clock gate, open in reset. The CTRL
  // fields matter only once a CTRL write has enabled the decoder, and that
  // write sets all of them, so only ctrl_ok_q takes the reset.
  for (genvar d = 0; d < 4; d++) begin : g_decoder
    logic        write_this;
    logic        base_clk;
    logic        size_clk;
    logic        limit_clk;
    logic        ctrl_clk;
    logic [23:0] base_q;
    logic [23:0] size_q;
    logic        size_nonzero_q;
    logic [24:0] limit_q;
    logic        ctrl_ok_q;
    logic        divide_q;
    logic [1:0]  ways_log_q;
    logic [2:0]  ig_q;
    logic [2:0]  cg_q;
    logic [11:0] dpa_base_q;

    assign write_this = write_valid & (write_index == 2'(d));

    mrt_clk_gate u_base_gate (
      .clk         (clk),
      .enable      ((write_this & (write_register == REG_BASE)) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (base_clk)
    );

    mrt_clk_gate u_size_gate (
      .clk         (clk),
      .enable      ((write_this & (write_register == REG_SIZE)) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (size_clk)
    );

    mrt_clk_gate u_limit_gate (
      .clk         (clk),
      .enable      ((write_this & ~write_register[1]) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (limit_clk)
    );

    mrt_clk_gate u_ctrl_gate (
      .clk         (clk),
      .enable      ((write_this & (write_register == REG_CTRL)) | ~rst_n),
      .test_enable (scan_en),
      .gclk        (ctrl_clk)
    );

    always_ff @(posedge base_clk) begin
      if (!rst_n)
        base_q <= '0;
      else
        base_q <= write_value;
    end

    always_ff @(posedge size_clk) begin
      if (!rst_n) begin
        size_q         <= '0;
        size_nonzero_q <= 1'b0;
      end else begin
        size_q         <= write_value;
        size_nonzero_q <= |write_value;
      end
    end

    always_ff @(posedge limit_clk) begin
      if (!rst_n)
        limit_q <= '0;
      else
        limit_q <= limit_sum;
    end

    always_ff @(posedge ctrl_clk) begin
      if (!rst_n)
        ctrl_ok_q <= 1'b0;
      else
        ctrl_ok_q <= write_ctrl_ok;
      divide_q   <= write_iw[3];
      ways_log_q <= write_iw[1:0];
      ig_q       <= write_ig;
      cg_q       <= write_value[10:8];
      dpa_base_q <= write_value[22:11];
    end

    assign dec_base[d]         = base_q;
    assign dec_size[d]         = size_q;
    assign dec_size_nonzero[d] = size_nonzero_q;
    assign dec_limit[d]        = limit_q;
    assign dec_ctrl_ok[d]      = ctrl_ok_q;
    assign dec_divide[d]       = divide_q;
    assign dec_ways_log[d]     = ways_log_q;
    assign dec_ig[d]           = ig_q;
    assign dec_cg[d]           = cg_q;
    assign dec_dpa_base[d]     = dpa_base_q;
  end

  assign dec_usable = dec_ctrl_ok & dec_size_nonzero;

endmodule
