// Creede-TCM: sixteen-bank data memory of the DSP, four load/store slots
// and one AXI4 DMA beat a cycle, with the register ring on its own clock.
module creede_tcm #(
  parameter int DMA_DEPTH = 12
) (
  // core clock and reset
  input  logic          clk_core,
  input  logic          rst_core_n,

  // slot requests
  input  logic [3:0]    slot_valid,
  input  logic [3:0]    slot_write,
  input  logic [7:0]    slot_size,
  input  logic [3:0]    slot_signed,
  input  logic [55:0]   slot_addr,
  input  logic [127:0]  slot_wdata,

  // load return and stall
  output logic [3:0]    load_valid,
  output logic [127:0]  load_data,
  output logic          stall,

  // AXI4 write address
  input  logic [3:0]    axi_awid,
  input  logic [13:0]   axi_awaddr,
  input  logic [7:0]    axi_awlen,
  input  logic [2:0]    axi_awsize,
  input  logic [1:0]    axi_awburst,
  input  logic          axi_awvalid,
  output logic          axi_awready,

  // AXI4 write data
  input  logic [63:0]   axi_wdata,
  input  logic [7:0]    axi_wstrb,
  input  logic          axi_wvalid,
  output logic          axi_wready,

  // AXI4 write response
  output logic [3:0]    axi_bid,
  output logic [1:0]    axi_bresp,
  output logic          axi_bvalid,
  input  logic          axi_bready,

  // AXI4 read address
  input  logic [3:0]    axi_arid,
  input  logic [13:0]   axi_araddr,
  input  logic [7:0]    axi_arlen,
  input  logic [2:0]    axi_arsize,
  input  logic [1:0]    axi_arburst,
  input  logic          axi_arvalid,
  output logic          axi_arready,

  // AXI4 read data
  output logic [3:0]    axi_rid,
  output logic [63:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          axi_rlast,
  output logic          axi_rvalid,
  input  logic          axi_rready,

  // register ring
  input  logic          clk_ring,
  input  logic          rst_ring_n,
  input  logic          ring_in,
  input  logic          ring_shift,
  input  logic          ring_capture,
  input  logic          ring_update,
  output logic          ring_out,

  // scan, stitched by the flow
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  logic [3:0]        held_valid;
  logic [3:0][1:0]   held_lane_valid;
  logic [3:0]        held_write;
  logic [3:0][1:0]   held_size;
  logic [3:0]        held_signed;
  logic [3:0][1:0]   held_offset;
  logic [3:0]        held_split;
  logic [3:0][3:0]   held_bank;
  logic [3:0][15:0]  held_bank_select;
  logic [3:0][1:0][7:0] held_row;
  logic [3:0][7:0]   held_byte_enable;
  logic [3:0][31:0]  held_wdata;

  logic              head_valid;
  logic              head_write;
  logic [10:0]       head_addr;
  logic [7:0]        head_pair_select;
  logic [63:0]       head_wdata;
  logic [7:0]        head_wstrb;

  logic [3:0][3:0]   slot_bank;
  logic [9:0]        lane_pending;
  logic [9:0][15:0]  lane_bank_select;
  logic [9:0][3:0]   lane_bank;
  logic [9:0][7:0]   lane_row;
  logic [9:0][31:0]  lane_wdata;
  logic [9:0][3:0]   lane_byte_enable;
  logic [9:0]        lane_write;
  logic [9:0]        lane_granted;
  logic [9:0][31:0]  lane_data;

  logic [15:0][9:0]  bank_grant;
  logic [15:0]       bank_request;
  logic [15:0]       bank_read_granted;
  logic [15:0]       bank_capture;
  logic [15:0]       bank_live;
  logic [15:0]       bank_enable;

  logic [9:0]        lane_capture;
  logic [9:0][3:0]   lane_select;
  logic [3:0]        align_load;
  logic [3:0][1:0]   align_offset;
  logic [3:0][1:0]   align_size;
  logic [3:0]        align_signed;

  logic              rst_core_sync_n;
  logic              rst_core_early_n;
  logic              rst_ring_early_n;
  logic [15:0]       bank_clock_enable;
  logic              rst_ring_sync_n;
  logic              core_ready;
  logic              conflict_stall;
  logic              beat_complete;
  logic [63:0]       conflict_count;

  logic              beat_valid;
  logic              beat_ready;
  logic              beat_write;
  logic [10:0]       beat_addr;
  logic [63:0]       beat_wdata;
  logic [7:0]        beat_wstrb;
  logic              write_done;
  logic              read_done;

  // Reset synchronizers
  // The core reset asserts through the clock too: the SRAM clock gates close
  // at the second edge after the pin falls and the registers clear at the
  // third, so a reset never changes a macro input or gate enable mid-cycle.
  tcm_reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_core_reset (
    .clk         (clk_core),
    .rst_in_n    (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_early_n (rst_core_early_n),
    .rst_out_n   (rst_core_sync_n)
  );

  tcm_reset_sync #(
    .SYNC_ASSERT (1'b0)
  ) u_ring_reset (
    .clk         (clk_ring),
    .rst_in_n    (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst_early_n (rst_ring_early_n),
    .rst_out_n   (rst_ring_sync_n)
  );

  // Banks are clocked only while the core is out of reset, one cycle ahead
  // of the registers on the way in
  assign bank_clock_enable = bank_enable & {16{rst_core_early_n}};

  // Register ring
  tcm_ring u_ring (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .rst_core_pin_n (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_sync_n),
    .scan_en        (scan_en),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .conflict_count (conflict_count),
    .bank_enable    (bank_enable),
    .core_ready     (core_ready)
  );

  // Slot request registers
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    tcm_request u_request (
      .clk              (clk_core),
      .rst_n            (rst_core_sync_n),
      .scan_en          (scan_en),
      .core_ready       (core_ready),
      .conflict_stall   (conflict_stall),
      .slot_valid       (slot_valid[slot]),
      .slot_write       (slot_write[slot]),
      .slot_size        (slot_size[2*slot +: 2]),
      .slot_signed      (slot_signed[slot]),
      .slot_addr        (slot_addr[14*slot +: 14]),
      .slot_wdata       (slot_wdata[32*slot +: 32]),
      .held_valid       (held_valid[slot]),
      .held_lane_valid  (held_lane_valid[slot]),
      .held_write       (held_write[slot]),
      .held_size        (held_size[slot]),
      .held_signed      (held_signed[slot]),
      .held_offset      (held_offset[slot]),
      .held_split       (held_split[slot]),
      .held_bank        (held_bank[slot]),
      .held_bank_select (held_bank_select[slot]),
      .held_row         (held_row[slot]),
      .held_byte_enable (held_byte_enable[slot]),
      .held_wdata       (held_wdata[slot])
    );

    assign slot_bank[slot] = slot_addr[14*slot+2 +: 4];

    // Lane 0 takes word w, lane 1 the next word in the next bank
    assign lane_pending[2*slot] = held_valid[slot];
    assign lane_pending[2*slot+1] = held_valid[slot] & held_split[slot];
    assign lane_bank_select[2*slot] = held_bank_select[slot];
    assign lane_bank_select[2*slot+1] = {held_bank_select[slot][14:0], held_bank_select[slot][15]};
    assign lane_bank[2*slot] = held_bank[slot];
    assign lane_bank[2*slot+1] = held_bank[slot] + 4'd1;
    assign lane_row[2*slot] = held_row[slot][0];
    assign lane_row[2*slot+1] = held_row[slot][1];
    assign lane_wdata[2*slot] = held_wdata[slot];
    assign lane_wdata[2*slot+1] = held_wdata[slot];
    assign lane_byte_enable[2*slot] = held_byte_enable[slot][3:0];
    assign lane_byte_enable[2*slot+1] = held_byte_enable[slot][7:4];
    assign lane_write[2*slot] = held_write[slot];
    assign lane_write[2*slot+1] = held_write[slot];
  end

  // AXI4 slave
  tcm_axi #(
    .DMA_DEPTH (DMA_DEPTH)
  ) u_axi (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .scan_en     (scan_en),
    .core_ready  (core_ready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_write  (beat_write),
    .beat_addr   (beat_addr),
    .beat_wdata  (beat_wdata),
    .beat_wstrb  (beat_wstrb),
    .write_done  (write_done),
    .read_done   (read_done),
    .read_data   ({lane_data[9], lane_data[8]})
  );

  // DMA lane registers
  tcm_dma_lane u_dma_lane (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_write       (beat_write),
    .beat_addr        (beat_addr),
    .beat_wdata       (beat_wdata),
    .beat_wstrb       (beat_wstrb),
    .beat_complete    (beat_complete),
    .head_valid       (head_valid),
    .head_write       (head_write),
    .head_addr        (head_addr),
    .head_pair_select (head_pair_select),
    .head_wdata       (head_wdata),
    .head_wstrb       (head_wstrb)
  );

  // Lanes 8 and 9 carry the low and high words of the doubleword
  assign lane_pending[9:8] = {2{head_valid}};
  assign lane_bank[8] = {head_addr[2:0], 1'b0};
  assign lane_bank[9] = {head_addr[2:0], 1'b1};
  assign lane_bank_select[8] = 16'd1 << lane_bank[8];
  assign lane_bank_select[9] = 16'd1 << lane_bank[9];
  assign lane_row[8] = head_addr[10:3];
  assign lane_row[9] = head_addr[10:3];
  assign lane_wdata[8] = head_wdata[31:0];
  assign lane_wdata[9] = head_wdata[63:32];
  assign lane_byte_enable[8] = head_wstrb[3:0];
  assign lane_byte_enable[9] = head_wstrb[7:4];
  assign lane_write[9:8] = {2{head_write}};

  assign write_done = beat_complete & head_write;

  // Arbiter
  tcm_arbiter u_arbiter (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .slot_valid         (slot_valid),
    .slot_bank          (slot_bank),
    .lane_pending       (lane_pending),
    .stall_lane_pending (held_lane_valid),
    .lane_bank_select   (lane_bank_select),
    .head_pair_select   (head_pair_select),
    .bank_grant         (bank_grant),
    .bank_request       (bank_request),
    .lane_granted       (lane_granted),
    .conflict_stall     (conflict_stall),
    .beat_complete      (beat_complete),
    .conflict_count     (conflict_count)
  );

  // The stall stays high until the bank enables are reloaded after a core reset
  assign stall = ~core_ready | conflict_stall;

  // Crossbar
  tcm_crossbar u_crossbar (
    .clk               (clk_core),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .bank_grant        (bank_grant),
    .bank_request      (bank_request),
    .bank_enable       (bank_clock_enable),
    .lane_row          (lane_row),
    .lane_wdata        (lane_wdata),
    .lane_byte_enable  (lane_byte_enable),
    .lane_write        (lane_write),
    .bank_capture      (bank_capture),
    .bank_live         (bank_live),
    .lane_capture      (lane_capture),
    .lane_select       (lane_select),
    .bank_read_granted (bank_read_granted),
    .lane_data         (lane_data)
  );

  // Control pipeline
  tcm_control u_control (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .scan_en           (scan_en),
    .active            ((|held_valid) | head_valid),
    .lane_granted      (lane_granted),
    .lane_write        (lane_write),
    .lane_bank         (lane_bank),
    .bank_read_granted (bank_read_granted),
    .bank_enable       (bank_enable),
    .packet_done       (~conflict_stall),
    .slot_load         (held_valid & ~held_write),
    .slot_offset       (held_offset),
    .slot_size         (held_size),
    .slot_signed       (held_signed),
    .dma_read_last     (beat_complete & ~head_write),
    .bank_capture      (bank_capture),
    .bank_live         (bank_live),
    .lane_capture      (lane_capture),
    .lane_select       (lane_select),
    .align_load        (align_load),
    .align_offset      (align_offset),
    .align_size        (align_size),
    .align_signed      (align_signed),
    .read_done         (read_done)
  );

  // Load aligner
  tcm_load_align u_load_align (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .align_load   (align_load),
    .align_offset (align_offset),
    .align_size   (align_size),
    .align_signed (align_signed),
    .lane_data    (lane_data[7:0]),
    .load_valid   (load_valid),
    .load_data    (load_data)
  );

  // Scan chains are stitched during placement
  assign scan_out = '0;

endmodule
