// Old and new stall logic side by side, with the rest of the block cut
module stall_miter (
  input  logic          rst_core_n,
  input  logic [3:0]    slot_valid,
  input  logic [3:0]    slot_write,
  input  logic [7:0]    slot_size,
  input  logic [3:0]    slot_signed,
  input  logic [55:0]   slot_addr,
  input  logic [127:0]  slot_wdata,
  input  logic [3:0]    axi_awid,
  input  logic [13:0]   axi_awaddr,
  input  logic [7:0]    axi_awlen,
  input  logic [2:0]    axi_awsize,
  input  logic [1:0]    axi_awburst,
  input  logic          axi_awvalid,
  input  logic [63:0]   axi_wdata,
  input  logic [7:0]    axi_wstrb,
  input  logic          axi_wvalid,
  input  logic          axi_bready,
  input  logic [3:0]    axi_arid,
  input  logic [13:0]   axi_araddr,
  input  logic [7:0]    axi_arlen,
  input  logic [2:0]    axi_arsize,
  input  logic [1:0]    axi_arburst,
  input  logic          axi_arvalid,
  input  logic          axi_rready,
  input  logic          clk_ring,
  input  logic          rst_ring_n,
  input  logic          ring_in,
  input  logic          ring_shift,
  input  logic          ring_capture,
  input  logic          ring_update
);

  logic clk_core;
  logic first_cycle;
  logic new_stall;
  logic old_stall;

  proof_clock u_clock (
    .clk         (clk_core),
    .first_cycle (first_cycle)
  );

  // Both copies
  // Scan is held off: the proof covers functional mode only.
  creede_tcm u_new (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .slot_valid   (slot_valid),
    .slot_write   (slot_write),
    .slot_size    (slot_size),
    .slot_signed  (slot_signed),
    .slot_addr    (slot_addr),
    .slot_wdata   (slot_wdata),
    .load_valid   (),
    .load_data    (),
    .stall        (new_stall),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (),
    .axi_bid      (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (),
    .axi_rid      (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rlast    (),
    .axi_rvalid   (),
    .axi_rready   (axi_rready),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  creede_tcm_old u_old (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .slot_valid   (slot_valid),
    .slot_write   (slot_write),
    .slot_size    (slot_size),
    .slot_signed  (slot_signed),
    .slot_addr    (slot_addr),
    .slot_wdata   (slot_wdata),
    .load_valid   (),
    .load_data    (),
    .stall        (old_stall),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (),
    .axi_bid      (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (axi_bready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (),
    .axi_rid      (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rlast    (),
    .axi_rvalid   (),
    .axi_rready   (axi_rready),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  // Cut points
  // The reset synchronizers, ring, AXI slave, crossbar, control pipeline and
  // load aligner are black boxes with free outputs. The outputs that the
  // stall logic reads take one free value in both copies.
  always_comb begin
    cut_reset: assume (u_old.rst_core_sync_n == u_new.rst_core_sync_n);
    cut_ready: assume (u_old.core_ready == u_new.core_ready);
    cut_beat_valid: assume (u_old.beat_valid == u_new.beat_valid);
    cut_beat_write: assume (u_old.beat_write == u_new.beat_write);
    cut_beat_addr: assume (u_old.beat_addr == u_new.beat_addr);
    cut_beat_wdata: assume (u_old.beat_wdata == u_new.beat_wdata);
    cut_beat_wstrb: assume (u_old.beat_wstrb == u_new.beat_wstrb);
    if (first_cycle) begin
      reset_first: assume (!u_new.rst_core_sync_n);
    end
  end

  // Stall and grants
  always_comb begin
    stall_equal: assert (new_stall == old_stall);
    grant_equal: assert (u_new.bank_grant == u_old.bank_grant);
  end

  // Conflict cases reached
  always_comb begin
    core_conflict_reached: cover (u_new.u_arbiter.core_stall && u_new.core_ready);
    dma_conflict_reached: cover (u_new.u_arbiter.dma_stall && u_new.core_ready);
    full_packet_reached: cover (&u_new.held_lane_valid && !new_stall);
  end

  // Into the cut boxes
  // Everything the stall logic drives into the black boxes is equal too, so
  // those boxes, being one source in both copies, return equal values.
  always_comb begin
    request_equal: assert (u_new.bank_request == u_old.bank_request);
    granted_equal: assert (u_new.lane_granted == u_old.lane_granted);
    conflict_equal: assert (u_new.conflict_stall == u_old.conflict_stall);
    complete_equal: assert (u_new.beat_complete == u_old.beat_complete);
    counts_equal: assert (u_new.conflict_count == u_old.conflict_count);
    beat_ready_equal: assert (u_new.beat_ready == u_old.beat_ready);
    lane_pending_equal: assert (u_new.lane_pending == u_old.lane_pending);
    lane_write_equal: assert (u_new.lane_write == u_old.lane_write);
    lane_bank_equal: assert (u_new.lane_bank == u_old.lane_bank);
    slot_fields_equal: assert (u_new.held_write == u_old.held_write
                               && u_new.held_size == u_old.held_size
                               && u_new.held_signed == u_old.held_signed
                               && u_new.held_offset == u_old.held_offset);
  end

  // Lane data is compared only while its lane is pending, because the row and
  // write data registers have no reset and start unequal.
  for (genvar lane = 0; lane < 10; lane++) begin : g_lane
    always_comb begin
      if (u_new.lane_pending[lane]) begin
        lane_data_equal: assert (u_new.lane_row[lane] == u_old.lane_row[lane]
                                 && u_new.lane_wdata[lane] == u_old.lane_wdata[lane]
                                 && u_new.lane_byte_enable[lane] == u_old.lane_byte_enable[lane]);
      end
    end
  end

  // Strengthening for the induction
  // Each register of the old logic is equal in its new copy, and each bit
  // that the new logic adds equals the function of the registers it stands for.

  // Request registers
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_comb begin
      held_equal: assert (u_new.g_slot[slot].u_request.held_valid == u_old.g_slot[slot].u_request.held_valid
                          && u_new.g_slot[slot].u_request.held_split == u_old.g_slot[slot].u_request.held_split
                          && u_new.g_slot[slot].u_request.held_bank == u_old.g_slot[slot].u_request.held_bank
                          && u_new.g_slot[slot].u_request.held_bank_select == u_old.g_slot[slot].u_request.held_bank_select
                          && u_new.g_slot[slot].u_request.held_byte_enable == u_old.g_slot[slot].u_request.held_byte_enable);
      if (u_new.g_slot[slot].u_request.held_valid) begin
        bank_select_onehot: assert (u_new.g_slot[slot].u_request.held_bank_select == 16'd1 << u_new.g_slot[slot].u_request.held_bank);
      end
      lane_valid_copy: assert (u_new.g_slot[slot].u_request.held_lane_valid
                               == {u_new.g_slot[slot].u_request.held_valid & u_new.g_slot[slot].u_request.held_split,
                                   u_new.g_slot[slot].u_request.held_valid});
    end
  end

  // DMA lane registers
  always_comb begin
    dma_occupancy_equal: assert (u_new.u_dma_lane.head_valid == u_old.u_dma_lane.head_valid
                                 && u_new.u_dma_lane.spare_valid == u_old.u_dma_lane.spare_valid);
    dma_fields_equal: assert (u_new.u_dma_lane.head_write == u_old.u_dma_lane.head_write
                              && u_new.u_dma_lane.head_addr == u_old.u_dma_lane.head_addr
                              && u_new.u_dma_lane.head_wstrb == u_old.u_dma_lane.head_wstrb
                              && u_new.u_dma_lane.spare_write == u_old.u_dma_lane.spare_write
                              && u_new.u_dma_lane.spare_addr == u_old.u_dma_lane.spare_addr
                              && u_new.u_dma_lane.spare_wstrb == u_old.u_dma_lane.spare_wstrb);
    if (u_new.u_dma_lane.spare_valid) begin
      spare_data_equal: assert (u_new.u_dma_lane.spare_wdata == u_old.u_dma_lane.spare_wdata);
    end
    pair_select_onehot: assert (u_new.u_dma_lane.head_pair_select == 8'd1 << u_new.u_dma_lane.head_addr[2:0]);
  end

  // Arbiter state
  always_comb begin
    done_equal: assert (u_new.u_arbiter.core_done == u_old.u_arbiter.core_done
                        && u_new.u_arbiter.dma_done == u_old.u_arbiter.dma_done);
    wait_equal: assert (u_new.u_arbiter.dma_wait == u_old.u_arbiter.dma_wait);
    done_copy: assert (u_new.u_arbiter.stall_core_done == u_new.u_arbiter.core_done);
  end

  // Slot pair bits
  // A pair's bits stand for its two held banks whenever both slots hold a
  // request. Otherwise they may be stale.
  for (genvar first = 0; first < 4; first++) begin : g_first
    for (genvar second = first + 1; second < 4; second++) begin : g_second
      logic [3:0] first_bank;
      logic [3:0] second_bank;

      assign first_bank = u_new.held_bank[first];
      assign second_bank = u_new.held_bank[second];

      always_comb begin
        if (u_new.held_valid[first] && u_new.held_valid[second]) begin
          pair_same: assert (u_new.u_arbiter.g_first[first].g_second[second].g_pair.same == (first_bank == second_bank));
          pair_above: assert (u_new.u_arbiter.g_first[first].g_second[second].g_pair.above == (first_bank == second_bank + 4'd1));
          pair_below: assert (u_new.u_arbiter.g_first[first].g_second[second].g_pair.below == (first_bank + 4'd1 == second_bank));
        end
      end
    end
  end

endmodule
