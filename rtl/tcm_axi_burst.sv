// Burst address generator for one AXI direction. A request is loaded from the
// holding queue and then steps one beat at every transfer, following the AXI4
// rules for FIXED, INCR and WRAP bursts. The address is kept aligned to the beat
// size, so an unaligned start steps from its aligned address, and the 14-bit
// address wraps at 16 KB.
module tcm_axi_burst (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [3:0]  load_id,
  input  logic [13:0] load_addr,
  input  logic [7:0]  load_len,
  input  logic [2:0]  load_size,
  input  logic [1:0]  load_burst,
  input  logic        advance,
  output logic        active,
  output logic        last,
  output logic [3:0]  beat_id,
  output logic [10:0] beat_addr
);

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  logic [1:0]  size;
  logic [2:0]  size_mask;
  logic [3:0]  step_load;
  logic        wrap_load;
  logic [6:0]  wrap_mask_load;
  logic [13:0] aligned_addr;

  logic [13:0] address;
  logic [7:0]  remaining;
  logic [3:0]  step;
  logic        wrap;
  logic [6:0]  wrap_mask;
  logic [13:0] address_sum;
  logic [13:0] address_next;
  logic        state_clk;

  // new request
  always_comb begin
    size = load_size[2] ? 2'd3 : load_size[1:0];
    size_mask = (3'd1 << size) - 3'd1;
    aligned_addr = {load_addr[13:3], load_addr[2:0] & ~size_mask};
    step_load = (load_burst == BURST_FIXED) ? 4'd0 : (4'd1 << size);
    wrap_load = (load_burst == BURST_WRAP)
             && (load_len == 8'd1 || load_len == 8'd3 || load_len == 8'd7 || load_len == 8'd15);
    wrap_mask_load = 7'h7F;
    if (wrap_load) begin
      wrap_mask_load = {3'd0, load_len[3:0]} << size;
    end
  end

  // next beat
  // A WRAP burst covers at most 16 beats of 8 bytes, so its boundary lies within
  // address bits [6:0] and the bits above are held. The mask leaves out the
  // bits below the beat size, which are 0 in the aligned address.
  assign address_sum = address + {10'd0, step};
  assign address_next[13:7] = wrap ? address[13:7] : address_sum[13:7];
  assign address_next[6:0] = (address[6:0] & ~wrap_mask) | (address_sum[6:0] & wrap_mask);

  assign last = remaining == 8'd0;
  assign beat_addr = address[13:3];

  // The gate also opens during reset, because simulation applies an
  // asynchronous reset only on an edge and a reset held from power-up has none.
  tcm_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load | advance | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      address <= 14'd0;
      remaining <= 8'd0;
      step <= 4'd0;
      wrap <= 1'b0;
      wrap_mask <= 7'd0;
      beat_id <= 4'd0;
    end else if (load) begin
      active <= 1'b1;
      address <= aligned_addr;
      remaining <= load_len;
      step <= step_load;
      wrap <= wrap_load;
      wrap_mask <= wrap_mask_load;
      beat_id <= load_id;
    end else begin
      active <= !last;
      address <= address_next;
      remaining <= remaining - 8'd1;
    end
  end

endmodule
