// RTL before commit 5615963, copied unchanged except that modules creede_tcm, tcm_arbiter, tcm_request, tcm_dma_lane take the suffix _old to avoid name clashes, and the cut box tcm_ring takes the reset ports that it has now; written by tests/stall_proof/make_old.sh
// Per-bank arbiter of the ten lanes. Each bank grants one lane a cycle with
// fixed priority from lane 0 down to the DMA lanes 8 and 9, except while the
// DMA wait counter stands at 8, when the DMA lanes go first. Granted lanes are
// marked done until their packet or beat is complete, and the stall is raised
// when any core lane of the held packet is refused.
module tcm_arbiter_old (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [9:0]        lane_pending,
  input  logic [9:0][15:0]  lane_bank_select,
  output logic [15:0][9:0]  bank_grant,
  output logic [15:0]       bank_request,
  output logic [9:0]        lane_granted,
  output logic              conflict_stall,
  output logic              beat_complete,
  output logic [63:0]       conflict_count
);

  logic [7:0]        core_done;
  logic [1:0]        dma_done;
  logic [3:0]        dma_wait;
  logic              dma_first;
  logic [9:0]        lane_active;
  logic [9:0]        lane_refused;
  logic [15:0][9:0]  request;
  logic [15:0]       bank_stall;

  // At 8 the counter stops, so bit 3 alone marks the forced grant
  assign dma_first = dma_wait[3];

  assign lane_active = lane_pending & ~{dma_done, core_done};

  // Request matrix
  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      for (int lane = 0; lane < 10; lane++) begin
        request[bank][lane] = lane_active[lane] & lane_bank_select[lane][bank];
      end
    end
  end

  // Per-bank priority and conflict
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [3:0] pair_any;
    logic [3:0] pair_many;
    logic [1:0] quad_any;
    logic [1:0] quad_many;
    logic       core_any;
    logic       core_many;
    logic       dma_request;
    logic       dma_wins;
    logic [7:0] core_ahead;

    // Two or more core requests, as a balanced tree to keep the stall shallow
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      assign pair_any[pair] = request[bank][2*pair] | request[bank][2*pair+1];
      assign pair_many[pair] = request[bank][2*pair] & request[bank][2*pair+1];
    end

    for (genvar quad = 0; quad < 2; quad++) begin : g_quad
      assign quad_any[quad] = pair_any[2*quad] | pair_any[2*quad+1];
      assign quad_many[quad] = pair_many[2*quad] | pair_many[2*quad+1] | (pair_any[2*quad] & pair_any[2*quad+1]);
    end

    assign core_any = quad_any[0] | quad_any[1];
    assign core_many = quad_many[0] | quad_many[1] | (quad_any[0] & quad_any[1]);
    assign dma_request = request[bank][8] | request[bank][9];
    assign dma_wins = dma_first & dma_request;

    assign bank_stall[bank] = core_many | (dma_wins & core_any);
    assign bank_request[bank] = core_any | dma_request;

    // Core lanes, lowest index first
    assign core_ahead[0] = 1'b0;
    for (genvar lane = 1; lane < 8; lane++) begin : g_ahead
      assign core_ahead[lane] = core_ahead[lane-1] | request[bank][lane-1];
    end

    assign bank_grant[bank][7:0] = request[bank][7:0] & ~core_ahead & {8{~dma_wins}};
    assign bank_grant[bank][9:8] = request[bank][9:8] & {2{dma_first | ~core_any}};
  end

  assign conflict_stall = |bank_stall;

  // Lane results
  always_comb begin
    lane_granted = '0;
    for (int bank = 0; bank < 16; bank++) begin
      lane_granted = lane_granted | bank_grant[bank];
    end
  end

  assign lane_refused = lane_active & ~lane_granted;
  assign beat_complete = lane_pending[8] & (dma_done[0] | lane_granted[8]) & (dma_done[1] | lane_granted[9]);

  // Every gate here also opens during reset, so that its flops take their reset
  // at a clock edge. In a two-state simulation the synchronized reset can start
  // low and never fall, and a shut gate would then keep a random start value.

  // Core done mask
  logic core_done_clk;

  tcm_clock_gate u_core_done_gate (
    .clk         (clk),
    .enable      (~rst_n | (|lane_pending[7:0])),
    .test_enable (scan_en),
    .gated_clk   (core_done_clk)
  );

  always_ff @(posedge core_done_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done <= '0;
    end else if (conflict_stall) begin
      core_done <= core_done | lane_granted[7:0];
    end else begin
      core_done <= '0;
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
