// Control pipeline behind arbitration. Grants of read lanes travel as bank
// capture flags (C2) and lane capture flags with their bank index (C3), and a
// finished packet carries its load slots' offsets, sizes and signed bits to
// the aligner (C4). A DMA read beat that completes raises read_done when its
// two lane return registers hold the data.
module tcm_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             active,
  input  logic [9:0]       lane_granted,
  input  logic [9:0]       lane_write,
  input  logic [9:0][3:0]  lane_bank,
  input  logic [15:0]      bank_read_granted,
  input  logic [15:0]      bank_enable,
  input  logic             packet_done,
  input  logic [3:0]       slot_load,
  input  logic [3:0][1:0]  slot_offset,
  input  logic [3:0][1:0]  slot_size,
  input  logic [3:0]       slot_signed,
  input  logic             dma_read_last,
  output logic [15:0]      bank_capture,
  output logic [15:0]      bank_live,
  output logic [9:0]       lane_capture,
  output logic [9:0][3:0]  lane_select,
  output logic [3:0]       align_load,
  output logic [3:0][1:0]  align_offset,
  output logic [3:0][1:0]  align_size,
  output logic [3:0]       align_signed,
  output logic             read_done
);

  logic [9:0]       lane_read_c2;
  logic [9:0][3:0]  lane_bank_c2;
  logic [3:0]       load_c2;
  logic [3:0][1:0]  offset_c2;
  logic [3:0][1:0]  size_c2;
  logic [3:0]       signed_c2;
  logic             dma_last_c2;
  logic [3:0]       load_c3;
  logic [3:0][1:0]  offset_c3;
  logic [3:0][1:0]  size_c3;
  logic [3:0]       signed_c3;
  logic             dma_last_c3;
  logic             busy_c2;
  logic             busy_c3;
  logic             busy_c4;

  assign busy_c2 = (|lane_read_c2) | (|load_c2) | dma_last_c2;
  assign busy_c3 = (|lane_capture) | (|load_c3) | dma_last_c3;
  assign busy_c4 = (|align_load) | read_done;

  // Every gate here also opens during reset, so that its flops take their reset
  // at a clock edge. In a two-state simulation the synchronized reset can start
  // low and never fall, and a shut gate would then keep a random start value.

  // C2 group, loaded at the end of the arbitration cycle
  logic c2_clk;

  tcm_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (~rst_n | active | busy_c2),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_capture <= '0;
      bank_live <= '0;
      lane_read_c2 <= '0;
      lane_bank_c2 <= '0;
      load_c2 <= '0;
      offset_c2 <= '0;
      size_c2 <= '0;
      signed_c2 <= '0;
      dma_last_c2 <= 1'b0;
    end else begin
      bank_capture <= bank_read_granted;
      bank_live <= bank_read_granted & bank_enable;
      lane_read_c2 <= lane_granted & ~lane_write;
      lane_bank_c2 <= lane_bank;
      load_c2 <= slot_load & {4{packet_done}};
      offset_c2 <= slot_offset;
      size_c2 <= slot_size;
      signed_c2 <= slot_signed;
      dma_last_c2 <= dma_read_last;
    end
  end

  // C3 group
  logic c3_clk;

  tcm_clock_gate u_c3_gate (
    .clk         (clk),
    .enable      (~rst_n | busy_c2 | busy_c3),
    .test_enable (scan_en),
    .gated_clk   (c3_clk)
  );

  always_ff @(posedge c3_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_capture <= '0;
      lane_select <= '0;
      load_c3 <= '0;
      offset_c3 <= '0;
      size_c3 <= '0;
      signed_c3 <= '0;
      dma_last_c3 <= 1'b0;
    end else begin
      lane_capture <= lane_read_c2;
      lane_select <= lane_bank_c2;
      load_c3 <= load_c2;
      offset_c3 <= offset_c2;
      size_c3 <= size_c2;
      signed_c3 <= signed_c2;
      dma_last_c3 <= dma_last_c2;
    end
  end

  // C4 group
  logic c4_clk;

  tcm_clock_gate u_c4_gate (
    .clk         (clk),
    .enable      (~rst_n | busy_c3 | busy_c4),
    .test_enable (scan_en),
    .gated_clk   (c4_clk)
  );

  always_ff @(posedge c4_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_load <= '0;
      align_offset <= '0;
      align_size <= '0;
      align_signed <= '0;
      read_done <= 1'b0;
    end else begin
      align_load <= load_c3;
      align_offset <= offset_c3;
      align_size <= size_c3;
      align_signed <= signed_c3;
      read_done <= dma_last_c3;
    end
  end

endmodule
