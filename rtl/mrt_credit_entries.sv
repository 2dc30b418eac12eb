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

  logic                  arrive_valid;
  logic [WIDTH-1:0]      arrive_data;
  logic [1:0][WIDTH-1:0] entry_data;
  logic [1:0]            entry_full;
  logic                  write_select;
  logic                  read_select;

  assign valid = entry_full[read_select];
  assign data  = entry_data[read_select];

  // The event is registered beside the partition before any logic. An
  // event held here has spent one of the partition's credits, so the two
  // entries still cannot overflow.
  always_ff @(posedge clk) begin
    if (!rst_n)
      arrive_valid <= 1'b0;
    else
      arrive_valid <= push_valid;
  end

  always_ff @(posedge clk) begin
    arrive_data <= push_data;
  end

  // Entry storage
  always_ff @(posedge clk) begin
    if (arrive_valid)
      entry_data[write_select] <= arrive_data;
  end

  // Occupancy and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full   <= 2'b00;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      credit       <= 1'b0;
    end else begin
      if (arrive_valid)
        write_select <= ~write_select;
      if (pop)
        read_select <= ~read_select;

      for (int i = 0; i < 2; i++) begin
        if (arrive_valid && write_select == 1'(i))
          entry_full[i] <= 1'b1;
        else if (pop && read_select == 1'(i))
          entry_full[i] <= 1'b0;
      end

      credit <= pop;
    end
  end

endmodule
