// ==============================================================
// mrt_first_line.sv  line of the lowest requesting partition
// ==============================================================

module mrt_first_line #(
  parameter int CHANS  = 8,
  parameter int LINE_W = 6
) (
  input  logic [CHANS-1:0]             request,
  input  logic [CHANS-1:0][LINE_W-1:0] line,
  output logic                         found,
  output logic [LINE_W-1:0]            first
);

  // Binary tree in heap order: node n has children 2n + 1 and 2n + 2, and
  // partition p is leaf CHANS - 1 + p. Each node takes its lower child
  // when that child requests.
  localparam int NODES = 2 * CHANS - 1;

  logic              node_any  [NODES];
  logic [LINE_W-1:0] node_line [NODES];

  for (genvar p = 0; p < CHANS; p++) begin : g_leaf
    assign node_any[CHANS-1+p]  = request[p];
    assign node_line[CHANS-1+p] = line[p];
  end

  for (genvar n = 0; n < CHANS - 1; n++) begin : g_node
    assign node_any[n]  = node_any[2*n+1] | node_any[2*n+2];
    assign node_line[n] = node_any[2*n+1] ? node_line[2*n+1] : node_line[2*n+2];
  end

  assign found = node_any[0];
  assign first = node_line[0];

endmodule
