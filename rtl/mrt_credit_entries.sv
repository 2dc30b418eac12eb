// ==============================================================
// mrt_credit_entries.sv  two top entries behind partition credits
// ==============================================================

module mrt_credit_entries #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // Partition side
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             credit,

  // Consumer side
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             pop
);

  logic [1:0][WIDTH-1:0] entry_data;
  logic [1:0]            entry_full;
  logic                  write_select;
  logic                  read_select;

  assign valid = entry_full[read_select];
  assign data  = entry_data[read_select];

  // Entry storage
  always_ff @(posedge clk) begin
    if (push_valid)
      entry_data[write_select] <= push_data;
  end

  // Occupancy and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full   <= 2'b00;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      credit       <= 1'b0;
    end else begin
      if (push_valid)
        write_select <= ~write_select;
      if (pop)
        read_select <= ~read_select;

      for (int i = 0; i < 2; i++) begin
        if (push_valid && write_select == 1'(i))
          entry_full[i] <= 1'b1;
        else if (pop && read_select == 1'(i))
          entry_full[i] <= 1'b0;
      end

      credit <= pop;
    end
  end

endmodule
