// Reset fixture: stall comes from a flop that no reset reaches, so it stays unknown
module unknown_stall (
  input          clk_core,
  input          rst_core_n,
  input          clk_ring,
  input          rst_ring_n,
  input  [3:0]   slot_valid,
  input  [3:0]   slot_write,
  input  [7:0]   slot_size,
  input  [55:0]  slot_addr,
  input  [127:0] slot_wdata,
  input          axi_awvalid,
  input          axi_wvalid,
  input  [7:0]   axi_wstrb,
  input  [63:0]  axi_wdata,
  input          axi_bready,
  input          axi_arvalid,
  input          axi_rready,
  input          ring_shift,
  input          ring_capture,
  output [3:0]   load_valid,
  output         stall,
  output         axi_awready,
  output         axi_wready,
  output         axi_bvalid,
  output         axi_arready,
  output         axi_rvalid,
  output         ring_out
);

  wire never_reset, held, ready, valid, ring_bit;

  // held keeps its unknown start value for ever
  sg13g2_tiehi u_tie  (.L_HI(never_reset));
  sg13g2_dfrbpq_1 u_stall_reg  (.CLK(clk_core), .RESET_B(never_reset), .D(held), .Q(held));
  sg13g2_buf_1 u_stall  (.A(held), .X(stall));

  // the rest is reset as it should be
  sg13g2_dfrbpq_1 u_ready_reg  (.CLK(clk_core), .RESET_B(rst_core_n), .D(rst_core_n), .Q(ready));
  sg13g2_dfrbpq_1 u_valid_reg  (.CLK(clk_core), .RESET_B(rst_core_n), .D(axi_arvalid), .Q(valid));
  sg13g2_dfrbpq_1 u_ring_reg  (.CLK(clk_ring), .RESET_B(rst_ring_n), .D(ring_shift), .Q(ring_bit));
  sg13g2_buf_1 u_awready  (.A(ready), .X(axi_awready));
  sg13g2_buf_1 u_wready  (.A(ready), .X(axi_wready));
  sg13g2_buf_1 u_arready  (.A(ready), .X(axi_arready));
  sg13g2_buf_1 u_bvalid  (.A(valid), .X(axi_bvalid));
  sg13g2_buf_1 u_rvalid  (.A(valid), .X(axi_rvalid));
  sg13g2_buf_1 u_load_valid0  (.A(valid), .X(load_valid[0]));
  sg13g2_buf_1 u_load_valid1  (.A(valid), .X(load_valid[1]));
  sg13g2_buf_1 u_load_valid2  (.A(valid), .X(load_valid[2]));
  sg13g2_buf_1 u_load_valid3  (.A(valid), .X(load_valid[3]));
  sg13g2_buf_1 u_ring_out  (.A(ring_bit), .X(ring_out));

endmodule
