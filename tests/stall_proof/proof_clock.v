// Core clock of the proof, one edge every step of the solver
module proof_clock (
  output reg clk,
  output     first_cycle
);

  reg [1:0] step = 2'd0;

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    if (step != 2'd3) step <= step + 2'd1;
  end

  assign first_cycle = step < 2'd2;

endmodule
