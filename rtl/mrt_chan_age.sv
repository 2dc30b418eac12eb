// ==============================================================
// mrt_chan_age.sv  age matrix and oldest-ready select
// ==============================================================

module mrt_chan_age #(
  parameter int DEPTH = 24
) (
  input  logic             clk_core,
  input  logic [DEPTH-1:0] enqueue,
  input  logic [DEPTH-1:0] ready,
  output logic [DEPTH-1:0] oldest
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // One bit for each pair i < j, 1 while entry i is older than entry j
  logic [PAIRS-1:0] pair_older_q;
  logic [DEPTH-1:0] older_than [DEPTH];

  function automatic int pair(input int low, input int high);
    return low * DEPTH - (low * (low + 1)) / 2 + (high - low - 1);
  endfunction

  // ==============================================================
  // Order update
  // ==============================================================

  // An entry written this cycle becomes younger than every other entry. The
  // bits of invalid entries are never read, so no reset is needed.
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = i + 1; j < DEPTH; j++) begin
        if (enqueue[j])
          pair_older_q[pair(i, j)] <= 1'b1;
        else if (enqueue[i])
          pair_older_q[pair(i, j)] <= 1'b0;
      end
    end
  end

  // ==============================================================
  // Oldest ready entry
  // ==============================================================

  // older_than[i][j] is 1 when entry j is older than entry i
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i)
          older_than[i][j] = pair_older_q[pair(j, i)];
        else if (j > i)
          older_than[i][j] = ~pair_older_q[pair(i, j)];
        else
          older_than[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      oldest[i] = ready[i] & ~|(ready & older_than[i]);
  end

endmodule
