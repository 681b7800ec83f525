// Placed-check fixture: sixteen banks, seven core chains, one ring chain with a synchronizer, and logic area
module mini_tcm (
  input  clk_core,
  input  rst_core_n,
  input  slot_valid,
  input  [1:0] slot_addr,
  output load_valid,
  output [1:0] load_data,
  output stall,
  input  axi_awvalid,
  output axi_awready,
  output [1:0] axi_rdata,
  input  clk_ring,
  input  rst_ring_n,
  input  ring_in,
  input  ring_shift,
  output ring_out,
  input  scan_en,
  input  scan_mode,
  input  [7:0] scan_in,
  output [7:0] scan_out
);

  wire gclk_core, gclk_ring;
  wire [41:0] core_q;
  wire [3:0] ring_q;
  wire sync_first, sync_second;

  // clock gates
  sg13g2_slgcp_1 \u_spine.u_gate  (.CLK(clk_core), .GATE(slot_valid), .SCE(scan_en), .GCLK(gclk_core));
  sg13g2_slgcp_1 \u_ring.u_gate  (.CLK(clk_ring), .GATE(ring_shift), .SCE(scan_en), .GCLK(gclk_ring));

  // core chains 0 to 6, six flops each
  sg13g2_sdfrbp_1 \u_spine.data_reg[0]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(slot_addr[0]), .SCE(scan_en), .SCD(scan_in[0]), .Q(core_q[0]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[1]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[0]), .SCE(scan_en), .SCD(core_q[0]), .Q(core_q[1]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[2]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[1]), .SCE(scan_en), .SCD(core_q[1]), .Q(core_q[2]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[3]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[2]), .SCE(scan_en), .SCD(core_q[2]), .Q(core_q[3]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[4]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[3]), .SCE(scan_en), .SCD(core_q[3]), .Q(core_q[4]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[5]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[4]), .SCE(scan_en), .SCD(core_q[4]), .Q(core_q[5]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[6]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[5]), .SCE(scan_en), .SCD(scan_in[1]), .Q(core_q[6]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[7]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[6]), .SCE(scan_en), .SCD(core_q[6]), .Q(core_q[7]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[8]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[7]), .SCE(scan_en), .SCD(core_q[7]), .Q(core_q[8]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[9]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[8]), .SCE(scan_en), .SCD(core_q[8]), .Q(core_q[9]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[10]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[9]), .SCE(scan_en), .SCD(core_q[9]), .Q(core_q[10]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[11]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[10]), .SCE(scan_en), .SCD(core_q[10]), .Q(core_q[11]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[12]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[11]), .SCE(scan_en), .SCD(scan_in[2]), .Q(core_q[12]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[13]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[12]), .SCE(scan_en), .SCD(core_q[12]), .Q(core_q[13]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[14]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[13]), .SCE(scan_en), .SCD(core_q[13]), .Q(core_q[14]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[15]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[14]), .SCE(scan_en), .SCD(core_q[14]), .Q(core_q[15]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[16]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[15]), .SCE(scan_en), .SCD(core_q[15]), .Q(core_q[16]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[17]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[16]), .SCE(scan_en), .SCD(core_q[16]), .Q(core_q[17]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[18]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[17]), .SCE(scan_en), .SCD(scan_in[3]), .Q(core_q[18]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[19]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[18]), .SCE(scan_en), .SCD(core_q[18]), .Q(core_q[19]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[20]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[19]), .SCE(scan_en), .SCD(core_q[19]), .Q(core_q[20]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[21]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[20]), .SCE(scan_en), .SCD(core_q[20]), .Q(core_q[21]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[22]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[21]), .SCE(scan_en), .SCD(core_q[21]), .Q(core_q[22]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[23]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[22]), .SCE(scan_en), .SCD(core_q[22]), .Q(core_q[23]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[24]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[23]), .SCE(scan_en), .SCD(scan_in[4]), .Q(core_q[24]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[25]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[24]), .SCE(scan_en), .SCD(core_q[24]), .Q(core_q[25]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[26]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[25]), .SCE(scan_en), .SCD(core_q[25]), .Q(core_q[26]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[27]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[26]), .SCE(scan_en), .SCD(core_q[26]), .Q(core_q[27]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[28]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[27]), .SCE(scan_en), .SCD(core_q[27]), .Q(core_q[28]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[29]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[28]), .SCE(scan_en), .SCD(core_q[28]), .Q(core_q[29]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[30]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[29]), .SCE(scan_en), .SCD(scan_in[5]), .Q(core_q[30]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[31]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[30]), .SCE(scan_en), .SCD(core_q[30]), .Q(core_q[31]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[32]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[31]), .SCE(scan_en), .SCD(core_q[31]), .Q(core_q[32]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[33]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[32]), .SCE(scan_en), .SCD(core_q[32]), .Q(core_q[33]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[34]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[33]), .SCE(scan_en), .SCD(core_q[33]), .Q(core_q[34]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[35]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[34]), .SCE(scan_en), .SCD(core_q[34]), .Q(core_q[35]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[36]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[35]), .SCE(scan_en), .SCD(scan_in[6]), .Q(core_q[36]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[37]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[36]), .SCE(scan_en), .SCD(core_q[36]), .Q(core_q[37]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[38]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[37]), .SCE(scan_en), .SCD(core_q[37]), .Q(core_q[38]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[39]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[38]), .SCE(scan_en), .SCD(core_q[38]), .Q(core_q[39]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[40]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[39]), .SCE(scan_en), .SCD(core_q[39]), .Q(core_q[40]), .Q_N());
  sg13g2_sdfrbp_1 \u_spine.data_reg[41]  (.CLK(gclk_core), .RESET_B(rst_core_n), .D(core_q[40]), .SCE(scan_en), .SCD(core_q[40]), .Q(core_q[41]), .Q_N());

  // ring chain 7: two segment flops, the synchronizer, two more segment flops
  sg13g2_sdfrbp_1 \u_ring.segment_reg[0]  (.CLK(gclk_ring), .RESET_B(rst_ring_n), .D(ring_in), .SCE(scan_en), .SCD(scan_in[7]), .Q(ring_q[0]), .Q_N());
  sg13g2_sdfrbp_1 \u_ring.segment_reg[1]  (.CLK(gclk_ring), .RESET_B(rst_ring_n), .D(ring_q[0]), .SCE(scan_en), .SCD(ring_q[0]), .Q(ring_q[1]), .Q_N());
  sg13g2_sdfrbp_1 \u_ring.u_update_sync.stage1_reg  (.CLK(clk_ring), .RESET_B(rst_ring_n), .D(core_q[20]), .SCE(scan_en), .SCD(ring_q[1]), .Q(sync_first), .Q_N());
  sg13g2_sdfrbp_1 \u_ring.u_update_sync.stage2_reg  (.CLK(clk_ring), .RESET_B(rst_ring_n), .D(sync_first), .SCE(scan_en), .SCD(sync_first), .Q(sync_second), .Q_N());
  sg13g2_sdfrbp_1 \u_ring.segment_reg[2]  (.CLK(gclk_ring), .RESET_B(rst_ring_n), .D(sync_second), .SCE(scan_en), .SCD(sync_second), .Q(ring_q[2]), .Q_N());
  sg13g2_sdfrbp_1 \u_ring.segment_reg[3]  (.CLK(gclk_ring), .RESET_B(rst_ring_n), .D(ring_q[2]), .SCE(scan_en), .SCD(ring_q[2]), .Q(ring_q[3]), .Q_N());

  // chain ends and outputs
  sg13g2_buf_1 \u_scan.out_buf[0]  (.A(core_q[5]), .X(scan_out[0]));
  sg13g2_buf_1 \u_scan.out_buf[1]  (.A(core_q[11]), .X(scan_out[1]));
  sg13g2_buf_1 \u_scan.out_buf[2]  (.A(core_q[17]), .X(scan_out[2]));
  sg13g2_buf_1 \u_scan.out_buf[3]  (.A(core_q[23]), .X(scan_out[3]));
  sg13g2_buf_1 \u_scan.out_buf[4]  (.A(core_q[29]), .X(scan_out[4]));
  sg13g2_buf_1 \u_scan.out_buf[5]  (.A(core_q[35]), .X(scan_out[5]));
  sg13g2_buf_1 \u_scan.out_buf[6]  (.A(core_q[41]), .X(scan_out[6]));
  sg13g2_buf_1 \u_scan.out_buf[7]  (.A(ring_q[3]), .X(scan_out[7]));
  sg13g2_buf_1 u_load_valid  (.A(core_q[41]), .X(load_valid));
  sg13g2_buf_1 u_load_data0  (.A(core_q[40]), .X(load_data[0]));
  sg13g2_inv_1 u_load_data1  (.A(core_q[39]), .Y(load_data[1]));
  sg13g2_nor2_1 u_stall  (.A(slot_valid), .B(core_q[1]), .Y(stall));
  sg13g2_and2_1 u_awready  (.A(axi_awvalid), .B(core_q[2]), .X(axi_awready));
  sg13g2_buf_1 u_rdata0  (.A(core_q[10]), .X(axi_rdata[0]));
  sg13g2_buf_1 u_rdata1  (.A(core_q[11]), .X(axi_rdata[1]));
  sg13g2_buf_1 u_ring_out  (.A(ring_q[3]), .X(ring_out));

  // banks
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[0].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[1].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[2].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[3].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[4].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[5].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[6].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[7].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[8].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[9].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[10].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[11].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[12].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[13].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[14].u_sram.u_macro  (.A_CLK(gclk_core));
  RM_IHPSG13_1P_256x32_c2_bm_bist \gen_bank[15].u_sram.u_macro  (.A_CLK(gclk_core));

  // unconnected logic area that brings the core to the planned utilization
  mini_fill_256 u_fill0 ();
  mini_fill_256 u_fill1 ();
  mini_fill_256 u_fill2 ();
  mini_fill_256 u_fill3 ();
  mini_fill_256 u_fill4 ();
  mini_fill_256 u_fill5 ();
  mini_fill_256 u_fill6 ();
  mini_fill_256 u_fill7 ();
  mini_fill_256 u_fill8 ();
  mini_fill_256 u_fill9 ();
  mini_fill_256 u_fill10 ();
  mini_fill_256 u_fill11 ();
  mini_fill_256 u_fill12 ();
  mini_fill_256 u_fill13 ();
  mini_fill_256 u_fill14 ();
  mini_fill_256 u_fill15 ();
endmodule

module mini_fill_256;
  mini_fill_16 u_group0 ();
  mini_fill_16 u_group1 ();
  mini_fill_16 u_group2 ();
  mini_fill_16 u_group3 ();
  mini_fill_16 u_group4 ();
  mini_fill_16 u_group5 ();
  mini_fill_16 u_group6 ();
  mini_fill_16 u_group7 ();
  mini_fill_16 u_group8 ();
  mini_fill_16 u_group9 ();
  mini_fill_16 u_group10 ();
  mini_fill_16 u_group11 ();
  mini_fill_16 u_group12 ();
  mini_fill_16 u_group13 ();
  mini_fill_16 u_group14 ();
  mini_fill_16 u_group15 ();
endmodule

module mini_fill_16;
  sg13g2_mux4_1 u_mux0 ();
  sg13g2_mux4_1 u_mux1 ();
  sg13g2_mux4_1 u_mux2 ();
  sg13g2_mux4_1 u_mux3 ();
  sg13g2_mux4_1 u_mux4 ();
  sg13g2_mux4_1 u_mux5 ();
  sg13g2_mux4_1 u_mux6 ();
  sg13g2_mux4_1 u_mux7 ();
  sg13g2_mux4_1 u_mux8 ();
  sg13g2_mux4_1 u_mux9 ();
  sg13g2_mux4_1 u_mux10 ();
  sg13g2_mux4_1 u_mux11 ();
  sg13g2_mux4_1 u_mux12 ();
  sg13g2_mux4_1 u_mux13 ();
  sg13g2_mux4_1 u_mux14 ();
  sg13g2_mux4_1 u_mux15 ();
endmodule
