// Clock-gating fixture: half of the flops reach a clock gate through buffers only
module ungated_flops (
  input  clk,
  input  rst_n,
  input  enable,
  input  scan_en,
  input  d,
  output q
);

  wire gated_clk, buffered_clk, inverted_clk, restored_clk, anded_clk;
  wire [9:0] stage;

  // gated through buffers and an inverter pair
  sg13g2_slgcp_1 \u_datapath.u_gate  (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_buf_4 \u_datapath.u_clock_buffer  (.A(gated_clk), .X(buffered_clk));
  sg13g2_inv_2 \u_datapath.u_clock_inverter  (.A(buffered_clk), .Y(inverted_clk));
  sg13g2_inv_2 \u_datapath.u_clock_restore  (.A(inverted_clk), .Y(restored_clk));
  sg13g2_dfrbp_1 \u_datapath.data_reg[0]  (.CLK(gated_clk), .RESET_B(rst_n), .D(d), .Q(stage[0]), .Q_N());
  sg13g2_dfrbp_1 \u_datapath.data_reg[1]  (.CLK(gated_clk), .RESET_B(rst_n), .D(stage[0]), .Q(stage[1]), .Q_N());
  sg13g2_dfrbp_1 \u_datapath.data_reg[2]  (.CLK(buffered_clk), .RESET_B(rst_n), .D(stage[1]), .Q(stage[2]), .Q_N());
  sg13g2_dfrbp_1 \u_datapath.data_reg[3]  (.CLK(restored_clk), .RESET_B(rst_n), .D(stage[2]), .Q(stage[3]), .Q_N());
  sg13g2_sdfrbp_1 \u_datapath.data_reg[4]  (.CLK(restored_clk), .RESET_B(rst_n), .D(stage[3]), .SCE(scan_en), .SCD(stage[3]), .Q(stage[4]), .Q_N());

  // free-running, straight from the clock port
  sg13g2_dfrbp_1 \u_control.state_reg[0]  (.CLK(clk), .RESET_B(rst_n), .D(stage[4]), .Q(stage[5]), .Q_N());
  sg13g2_dfrbp_1 \u_control.state_reg[1]  (.CLK(clk), .RESET_B(rst_n), .D(stage[5]), .Q(stage[6]), .Q_N());
  sg13g2_dfrbpq_1 \u_control.state_reg[2]  (.CLK(clk), .RESET_B(rst_n), .D(stage[6]), .Q(stage[7]));

  // gated by a plain AND, which does not count
  sg13g2_and2_1 \u_counter.u_and_gate  (.A(clk), .B(enable), .X(anded_clk));
  sg13g2_dfrbp_1 \u_counter.count_reg[0]  (.CLK(anded_clk), .RESET_B(rst_n), .D(stage[7]), .Q(stage[8]), .Q_N());
  sg13g2_dfrbp_1 \u_counter.count_reg[1]  (.CLK(anded_clk), .RESET_B(rst_n), .D(stage[8]), .Q(stage[9]), .Q_N());

  sg13g2_buf_1 u_output  (.A(stage[9]), .X(q));

endmodule
