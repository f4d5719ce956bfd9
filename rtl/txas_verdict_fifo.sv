// ----------------------------------------------------------------------
// txas_verdict_fifo.sv
// Verdicts in frame order, eight entries
// ----------------------------------------------------------------------

module txas_verdict_fifo (
  input  logic        clk,
  input  logic        rst_n,

  // Verdict from the lookup
  input  logic        vd_valid,
  input  logic [1:0]  vd_kind,
  input  logic [1:0]  vd_op,
  input  logic [15:0] vd_stci,
  input  logic [15:0] vd_ctci,

  // Head
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [1:0]  head_op,
  output logic [15:0] head_stci,
  output logic [15:0] head_ctci
);

  logic [1:0]  entry_kind [8];
  logic [1:0]  entry_op   [8];
  logic [15:0] entry_stci [8];
  logic [15:0] entry_ctci [8];

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fill;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (vd_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + 4'(vd_valid) - 4'(pop);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (vd_valid) begin
      entry_kind[write_pointer] <= vd_kind;
      entry_op[write_pointer]   <= vd_op;
      entry_stci[write_pointer] <= vd_stci;
      entry_ctci[write_pointer] <= vd_ctci;
    end
  end

  // Head read
  assign head_valid = (fill != '0);
  assign head_kind  = entry_kind[read_pointer];
  assign head_op    = entry_op[read_pointer];
  assign head_stci  = entry_stci[read_pointer];
  assign head_ctci  = entry_ctci[read_pointer];

  // No overflow and no read when empty
  a_fifo_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!vd_valid || fill < 4'd8 || pop));

  a_fifo_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (!pop || head_valid));

endmodule
