// RTL before commit 5615963, copied unchanged except that modules creede_tcm, tcm_arbiter, tcm_request, tcm_dma_lane take the suffix _old to avoid name clashes, and the cut box tcm_ring takes the reset ports that it has now; written by tests/stall_proof/make_old.sh
// Request register and bank decode of one slot. The access is split into
// lane 0 (word w) and lane 1 (word w+1, the next bank, and the next row after
// bank 15) before the register. The register's clock opens only for a new
// request or to clear a finished one, and stays shut while the packet stalls.
module tcm_request_old (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            core_ready,
  input  logic            conflict_stall,
  input  logic            slot_valid,
  input  logic            slot_write,
  input  logic [1:0]      slot_size,
  input  logic            slot_signed,
  input  logic [13:0]     slot_addr,
  input  logic [31:0]     slot_wdata,
  output logic            held_valid,
  output logic            held_write,
  output logic [1:0]      held_size,
  output logic            held_signed,
  output logic [1:0]      held_offset,
  output logic            held_split,
  output logic [3:0]      held_bank,
  output logic [15:0]     held_bank_select,
  output logic [1:0][7:0] held_row,
  output logic [7:0]      held_byte_enable,
  output logic [31:0]     held_wdata
);

  logic [3:0]  bank;
  logic [7:0]  row;
  logic [7:0]  next_row;
  logic [7:0]  byte_enable;
  logic [31:0] rotated_wdata;

  // Bank decode
  assign bank = slot_addr[5:2];
  assign row = slot_addr[13:6];
  assign next_row = (bank == 4'd15) ? row + 8'd1 : row;

  tcm_store_align u_store_align (
    .offset        (slot_addr[1:0]),
    .size          (slot_size),
    .wdata         (slot_wdata),
    .byte_enable   (byte_enable),
    .rotated_wdata (rotated_wdata)
  );

  // Request register
  // The gate also opens during reset, so that every flop takes its reset at a
  // clock edge. In a two-state simulation the synchronized reset can start low
  // and never fall, and a shut gate would then keep a random start value.
  logic request_clk;

  tcm_clock_gate u_gate (
    .clk         (clk),
    .enable      (~rst_n | (~conflict_stall & (held_valid | (slot_valid & core_ready)))),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_write <= 1'b0;
      held_size <= '0;
      held_signed <= 1'b0;
      held_offset <= '0;
      held_split <= 1'b0;
      held_bank <= '0;
      held_bank_select <= '0;
      held_byte_enable <= '0;
    end else begin
      held_valid <= slot_valid & core_ready;
      held_write <= slot_write;
      held_size <= slot_size;
      held_signed <= slot_signed;
      held_offset <= slot_addr[1:0];
      held_split <= |byte_enable[7:4];
      held_bank <= bank;
      held_bank_select <= 16'd1 << bank;
      held_byte_enable <= byte_enable;
    end
  end

  // Data fields need no reset: nothing reads them without held_valid
  always_ff @(posedge request_clk) begin
    held_row[0] <= row;
    held_row[1] <= next_row;
    held_wdata <= rotated_wdata;
  end

endmodule
