// Clock-gate probes on the self-checking testbench, for RTL runs only
`timescale 1ns/1ps

module creede_tcm_gate_probe #(
  parameter string GROUP = "",
  parameter int INDEX = -1,
  parameter bit BANK = 1'b0
) (
  input logic gated_clk,
  input logic idle,
  input logic banks_shut
);

  string name = INDEX < 0 ? GROUP : $sformatf("%s %0d", GROUP, INDEX);

  always @(posedge gated_clk) begin
    if (idle)
      creede_tcm_gates_tb.bench.fail($sformatf("clock gate of the %s pulsed in an idle window", name));
    else if (BANK && banks_shut)
      creede_tcm_gates_tb.bench.fail($sformatf("clock gate of the %s pulsed while core reset holds the banks shut", name));
  end

endmodule

module creede_tcm_gates_tb;

  creede_tcm_tb bench ();

  logic idle;
  logic shut;

  assign idle = bench.gates_idle;
  assign shut = bench.banks_shut;

  // Slot request registers and arbitration state
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    creede_tcm_gate_probe #("slot request register", slot) u_request (
      bench.dut.g_slot[slot].u_request.u_gate.gated_clk, idle, shut);
    creede_tcm_gate_probe #("conflict counter", slot) u_counter (
      bench.dut.u_arbiter.g_counter[slot].u_gate.gated_clk, idle, shut);
    creede_tcm_gate_probe #("load output register", slot) u_load (
      bench.dut.u_load_align.g_slot[slot].u_data_gate.gated_clk, idle, shut);
  end

  creede_tcm_gate_probe #("slot pair bits") u_pair (
    bench.dut.u_arbiter.u_pair_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("core done mask") u_core_done (
    bench.dut.u_arbiter.u_core_done_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("DMA done mask and wait counter") u_dma_state (
    bench.dut.u_arbiter.u_dma_state_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("DMA head lane register") u_dma_head (
    bench.dut.u_dma_lane.u_head_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("DMA spare lane register") u_dma_spare (
    bench.dut.u_dma_lane.u_spare_gate.gated_clk, idle, shut);

  // Banks and read return
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    creede_tcm_gate_probe #("bank macro clock", bank, 1'b1) u_macro (
      bench.dut.u_crossbar.g_bank[bank].u_bank.u_sram.u_clock_gate.gated_clk, idle, shut);
    creede_tcm_gate_probe #("bank read register", bank) u_read (
      bench.dut.u_crossbar.g_bank[bank].u_bank.u_read_gate.gated_clk, idle, shut);
  end

  for (genvar lane = 0; lane < 10; lane++) begin : g_lane
    creede_tcm_gate_probe #("lane return register", lane) u_return (
      bench.dut.u_crossbar.g_lane[lane].u_gate.gated_clk, idle, shut);
  end

  // Control pipeline
  creede_tcm_gate_probe #("C2 control stage") u_c2 (
    bench.dut.u_control.u_c2_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("C3 control stage") u_c3 (
    bench.dut.u_control.u_c3_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("C4 control stage") u_c4 (
    bench.dut.u_control.u_c4_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("load_valid register") u_load_valid (
    bench.dut.u_load_align.u_valid_gate.gated_clk, idle, shut);

  // AXI slave
  creede_tcm_gate_probe #("AW address hold") u_aw_hold (
    bench.dut.u_axi.u_aw_hold.u_control_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("AR address hold") u_ar_hold (
    bench.dut.u_axi.u_ar_hold.u_control_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("write burst state") u_write_burst (
    bench.dut.u_axi.u_write_burst.u_state_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("read burst state") u_read_burst (
    bench.dut.u_axi.u_read_burst.u_state_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("write buffer control") u_write_buffer (
    bench.dut.u_axi.u_write_buffer.u_control_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("read buffer control") u_read_buffer (
    bench.dut.u_axi.u_read_buffer.u_control_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("read buffer output") u_read_output (
    bench.dut.u_axi.u_read_buffer.u_output_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("response queue control") u_response_control (
    bench.dut.u_axi.u_response_queue.u_control_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("response register") u_response (
    bench.dut.u_axi.u_response_queue.u_response_gate.gated_clk, idle, shut);

  for (genvar i = 0; i < 2; i++) begin : g_hold
    creede_tcm_gate_probe #("AW address slot", i) u_aw (
      bench.dut.u_axi.u_aw_hold.g_slot[i].u_slot_gate.gated_clk, idle, shut);
    creede_tcm_gate_probe #("AR address slot", i) u_ar (
      bench.dut.u_axi.u_ar_hold.g_slot[i].u_slot_gate.gated_clk, idle, shut);
  end

  for (genvar i = 0; i < 4; i++) begin : g_response
    creede_tcm_gate_probe #("response queue entry", i) u_entry (
      bench.dut.u_axi.u_response_queue.g_entry[i].u_entry_gate.gated_clk, idle, shut);
  end

  for (genvar i = 0; i < bench.DMA_DEPTH; i++) begin : g_buffer
    creede_tcm_gate_probe #("write buffer entry", i) u_write (
      bench.dut.u_axi.u_write_buffer.g_entry[i].u_entry_gate.gated_clk, idle, shut);
    creede_tcm_gate_probe #("read buffer tag", i) u_tag (
      bench.dut.u_axi.u_read_buffer.g_entry[i].u_tag_gate.gated_clk, idle, shut);
    creede_tcm_gate_probe #("read buffer entry", i) u_read (
      bench.dut.u_axi.u_read_buffer.g_entry[i].u_data_gate.gated_clk, idle, shut);
  end

  // Ring and bank enables. The snapshot gates are left out, because the core
  // publishes the counters continuously and they open in idle cycles too.
  creede_tcm_gate_probe #("ring segment") u_segment (
    bench.dut.u_ring.u_segment_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("held bank enables") u_enable (
    bench.dut.u_ring.u_enable_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("core startup") u_startup (
    bench.dut.u_ring.u_startup_gate.gated_clk, idle, shut);
  creede_tcm_gate_probe #("core copy of the bank enables") u_bank_enable (
    bench.dut.u_ring.u_bank_enable_gate.gated_clk, idle, shut);

endmodule
