// ==============================================================
// mrt_find_first.sv  lowest set bit of a vector
// ==============================================================

module mrt_find_first #(
  parameter int WIDTH   = 64,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  // Bit i of below[LEVELS] is set when any bit under i is set
  logic [WIDTH-1:0] below [LEVELS+1];

  assign below[0] = {bits[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign below[level+1] = below[level] | (below[level] << (1 << level));
  end

  assign onehot = bits & ~below[LEVELS];
  assign found  = |bits;

  // Index encode
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (onehot[i])
        index = index | INDEX_W'(i);
    end
  end

endmodule
