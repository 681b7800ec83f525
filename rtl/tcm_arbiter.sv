// Per-bank arbiter of the ten lanes. Each bank grants one lane a cycle with
// fixed priority from lane 0 down to the DMA lanes 8 and 9, except while the
// DMA wait counter stands at 8, when the DMA lanes go first. The stall comes
// from bank comparisons of every slot pair, made in C0 and registered beside
// the request registers, and from the DMA head's registered bank pair, so only
// a few gates sit between the registers and the stall output.
module tcm_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_ready,
  input  logic [3:0]        slot_valid,
  input  logic [3:0][3:0]   slot_bank,
  input  logic [9:0]        lane_pending,
  input  logic [7:0]        stall_lane_pending,
  input  logic [9:0][15:0]  lane_bank_select,
  input  logic [7:0]        head_pair_select,
  output logic [15:0][9:0]  bank_grant,
  output logic [15:0]       bank_request,
  output logic [9:0]        lane_granted,
  output logic              conflict_stall,
  output logic              beat_complete,
  output logic [63:0]       conflict_count
);

  logic [7:0]        core_done;
  logic [7:0]        stall_core_done;
  logic [1:0]        dma_done;
  logic [3:0]        dma_wait;
  logic              dma_first;
  logic [9:0]        lane_active;
  logic [7:0]        stall_lane_active;
  logic [9:0]        lane_refused;
  logic [15:0][9:0]  request;
  logic [3:0][3:0]   pair_conflict;
  logic [15:0]       dma_conflict;
  logic              core_stall;
  logic              dma_stall;

  // At 8 the counter stops, so bit 3 alone marks the forced grant
  assign dma_first = dma_wait[3];

  assign lane_active = lane_pending & ~{dma_done, core_done};

  // The stall logic reads its own copy of the core lane valids
  assign stall_lane_active = stall_lane_pending & ~stall_core_done;

  // Request matrix
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      for (int lane = 0; lane < 10; lane++) begin
        request[bank][lane] = lane_active[lane] & lane_bank_select[lane][bank];
      end
    end
  end

  // Per-bank priority
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic       core_any;
    logic       dma_request;
    logic       dma_wins;
    logic [7:0] core_ahead;

    assign core_any = |request[bank][7:0];
    assign dma_request = request[bank][8] | request[bank][9];
    assign dma_wins = dma_first & dma_request;
    assign bank_request[bank] = core_any | dma_request;

    // Core lanes, lowest index first
    assign core_ahead[0] = 1'b0;
    for (genvar lane = 1; lane < 8; lane++) begin : g_ahead
      assign core_ahead[lane] = core_ahead[lane-1] | request[bank][lane-1];
    end

    assign bank_grant[bank][7:0] = request[bank][7:0] & ~core_ahead & {8{~dma_wins}};
    assign bank_grant[bank][9:8] = request[bank][9:8] & {2{dma_first | ~core_any}};
  end

  // Lane results
  always_comb begin
    lane_granted = '0;
    for (int bank = 0; bank < 16; bank++) begin
      lane_granted = lane_granted | bank_grant[bank];
    end
  end

  assign lane_refused = lane_active & ~lane_granted;
  assign beat_complete = lane_pending[8] & (dma_done[0] | lane_granted[8]) & (dma_done[1] | lane_granted[9]);

  // Slot pair bank match
  // The pair register loads only with a taken packet, when every valid slot
  // also loads its request register. Its bits are stale whenever one of the
  // two slots is empty, and every use below is masked by both slots' lanes.
  logic pair_clk;

  tcm_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (core_ready & ~conflict_stall & (|slot_valid)),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  for (genvar first = 0; first < 4; first++) begin : g_first
    for (genvar second = 0; second < 4; second++) begin : g_second
      if (second > first) begin : g_pair
        logic [3:0] first_next_bank;
        logic [3:0] second_next_bank;
        logic       same;
        logic       above;
        logic       below;

        assign first_next_bank = slot_bank[first] + 4'd1;
        assign second_next_bank = slot_bank[second] + 4'd1;

        // Lane 1 of a slot sits one bank above its lane 0
        always_ff @(posedge pair_clk) begin
          same <= slot_bank[first] == slot_bank[second];
          above <= slot_bank[first] == second_next_bank;
          below <= first_next_bank == slot_bank[second];
        end

        assign pair_conflict[first][second] = (stall_lane_active[2*first] & stall_lane_active[2*second] & same)
                                            | (stall_lane_active[2*first] & stall_lane_active[2*second+1] & above)
                                            | (stall_lane_active[2*first+1] & stall_lane_active[2*second] & below)
                                            | (stall_lane_active[2*first+1] & stall_lane_active[2*second+1] & same);
      end else begin : g_none
        assign pair_conflict[first][second] = 1'b0;
      end
    end
  end

  assign core_stall = |pair_conflict;

  // Forced DMA grant against core lanes
  // Lane 8 holds bank 2k and lane 9 bank 2k+1 of the head's bank pair k.
  for (genvar bank = 0; bank < 16; bank++) begin : g_dma_conflict
    logic [7:0] core_request;
    logic       dma_forced;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign core_request[lane] = stall_lane_active[lane] & lane_bank_select[lane][bank];
    end

    assign dma_forced = dma_first & head_pair_select[bank/2] & lane_active[8+bank%2];
    assign dma_conflict[bank] = dma_forced & (|core_request);
  end

  assign dma_stall = |dma_conflict;

  assign conflict_stall = core_stall | dma_stall;

  // Every gate below also opens during reset, so that its flops take their
  // reset at a clock edge. In a two-state simulation the synchronized reset can
  // start low and never fall, and a shut gate would then keep a random start value.

  // Core done mask
  logic core_done_clk;

  tcm_clock_gate u_core_done_gate (
    .clk         (clk),
    .enable      (~rst_n | (|lane_pending[7:0])),
    .test_enable (scan_en),
    .gated_clk   (core_done_clk)
  );

  // stall_core_done repeats the mask for the stall logic alone. Keep stops
  // synthesis from merging the two.
  (* keep *)
  always_ff @(posedge core_done_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done <= '0;
      stall_core_done <= '0;
    end else if (conflict_stall) begin
      core_done <= core_done | lane_granted[7:0];
      stall_core_done <= core_done | lane_granted[7:0];
    end else begin
      core_done <= '0;
      stall_core_done <= '0;
    end
  end

  // DMA done mask and wait counter
  logic dma_state_clk;

  tcm_clock_gate u_dma_state_gate (
    .clk         (clk),
    .enable      (~rst_n | lane_pending[8]),
    .test_enable (scan_en),
    .gated_clk   (dma_state_clk)
  );

  always_ff @(posedge dma_state_clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_done <= '0;
      dma_wait <= '0;
    end else if (beat_complete) begin
      dma_done <= '0;
      dma_wait <= '0;
    end else begin
      dma_done <= dma_done | lane_granted[9:8];
      if ((lane_refused[8] | lane_refused[9]) & ~dma_first) begin
        dma_wait <= dma_wait + 4'd1;
      end
    end
  end

  // Conflict counters, one a slot
  for (genvar slot = 0; slot < 4; slot++) begin : g_counter
    logic        refused;
    logic        counter_clk;
    logic [15:0] counter;

    assign refused = lane_refused[2*slot] | lane_refused[2*slot+1];

    tcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | refused),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter <= '0;
      end else begin
        counter <= counter + 16'd1;
      end
    end

    assign conflict_count[16*slot +: 16] = counter;
  end

endmodule
