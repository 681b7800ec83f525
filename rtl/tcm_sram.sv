// One bank: a 256x32 single-port macro behind its own clock gate
module tcm_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [31:0] wdata,
  input  logic [31:0] bit_mask,
  output logic [31:0] rdata
);

  logic macro_clk;

  tcm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // A_DLY must be tied high, as the macro's datasheet requires
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (row),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

`ifndef SYNTHESIS
  // Macro pin timing check
  // In zero-delay simulation the macro pins must move only in the time step
  // of a clk rising edge. A pin can move just before or just after clk in
  // that step, so a move is held and reported only when the next edge comes
  // at another time. Scan shift is exempt, and so are the first three edges
  // while the reset synchronizer is still unknown.
  realtime edge_time = 0.0;
  realtime move_time;
  logic    moved = 1'b0;
  int      edges = 0;

  always @(posedge clk) begin
    if (moved && move_time != $realtime)
      $error("macro pins moved at %0.3f ns, away from a clk edge", move_time);
    moved = 1'b0;
    edge_time = $realtime;
    if (edges < 3)
      edges++;
  end

  always @(access or write or row or wdata or bit_mask or posedge macro_clk)
    if (edges == 3 && !scan_en && !scan_mode && !moved && $realtime != edge_time) begin
      moved = 1'b1;
      move_time = $realtime;
    end
`endif

endmodule
