// Asynchronous reset event, held until the clock has seen it
module tcm_event_sync (
  input  logic clk,
  input  logic event_n,
  output logic q
);

  logic caught;
  logic stage1;
  logic stage2;

  // A pulse on event_n between two edges, or while clk is stopped, clears
  // caught, and it stays clear until the first edge after event_n rises. The
  // two stages then carry it into the domain as a level, so q is low for at
  // least one cycle whatever the pulse width.
  always_ff @(posedge clk or negedge event_n) begin
    if (!event_n) begin
      caught <= 1'b0;
    end else begin
      caught <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= caught;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
