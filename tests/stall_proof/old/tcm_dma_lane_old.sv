// RTL before commit 5615963, copied unchanged except that modules creede_tcm, tcm_arbiter, tcm_request, tcm_dma_lane take the suffix _old to avoid name clashes, and the cut box tcm_ring takes the reset ports that it has now; written by tests/stall_proof/make_old.sh
// DMA lane registers: a two-entry skid buffer between the AXI slave and the
// arbiter. The head entry drives lanes 8 and 9 and is refilled from the spare
// entry or straight from the beat port. beat_ready comes from a register, so
// the AXI band sees no combinational path from arbitration.
module tcm_dma_lane_old (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_write,
  input  logic [10:0] beat_addr,
  input  logic [63:0] beat_wdata,
  input  logic [7:0]  beat_wstrb,
  input  logic        beat_complete,
  output logic        head_valid,
  output logic        head_write,
  output logic [10:0] head_addr,
  output logic [63:0] head_wdata,
  output logic [7:0]  head_wstrb
);

  logic        spare_valid;
  logic        spare_write;
  logic [10:0] spare_addr;
  logic [63:0] spare_wdata;
  logic [7:0]  spare_wstrb;
  logic        push;
  logic        head_load;
  logic        spare_load;
  logic        head_valid_next;
  logic        spare_valid_next;

  // Entry moves
  assign push = beat_valid & beat_ready;
  assign head_load = (~head_valid | beat_complete) & (spare_valid | push);
  assign spare_load = push & head_valid & ~(beat_complete & ~spare_valid);
  assign head_valid_next = head_load | (head_valid & ~beat_complete);
  assign spare_valid_next = spare_load | (spare_valid & ~beat_complete);

  // Occupancy and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      beat_ready <= core_ready & ~spare_valid_next;
    end
  end

  // Every gate here also opens during reset, so that its flops take their reset
  // at a clock edge. In a two-state simulation the synchronized reset can start
  // low and never fall, and a shut gate would then keep a random start value.

  // Head entry
  logic head_clk;

  tcm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~rst_n | head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_write <= 1'b0;
      head_addr <= '0;
      head_wstrb <= '0;
    end else if (spare_valid) begin
      head_write <= spare_write;
      head_addr <= spare_addr;
      head_wstrb <= spare_wstrb;
    end else begin
      head_write <= beat_write;
      head_addr <= beat_addr;
      head_wstrb <= beat_wstrb;
    end
  end

  always_ff @(posedge head_clk) begin
    if (spare_valid) begin
      head_wdata <= spare_wdata;
    end else begin
      head_wdata <= beat_wdata;
    end
  end

  // Spare entry
  logic spare_clk;

  tcm_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (~rst_n | spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_write <= 1'b0;
      spare_addr <= '0;
      spare_wstrb <= '0;
    end else begin
      spare_write <= beat_write;
      spare_addr <= beat_addr;
      spare_wstrb <= beat_wstrb;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_wdata <= beat_wdata;
  end

endmodule
