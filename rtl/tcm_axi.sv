// AXI4 slave of the DMA port. AW and AR requests wait in two-deep holding
// queues, and a burst generator per direction turns each one into 64-bit beats
// that are handed to the DMA lanes, alternating between reads and writes when
// both have a beat ready. W beats queue in the write buffer, read data returns
// through the read buffer, and write responses wait in a four-entry queue
// until the last beat of their burst is written.
module tcm_axi #(
  parameter int DMA_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // write address
  input  logic [3:0]  axi_awid,
  input  logic [13:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic        axi_awvalid,
  output logic        axi_awready,

  // write data
  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,

  // write response
  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,

  // read address
  input  logic [3:0]  axi_arid,
  input  logic [13:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic        axi_arvalid,
  output logic        axi_arready,

  // read data
  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // beats toward the DMA lanes
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic        beat_write,
  output logic [10:0] beat_addr,
  output logic [63:0] beat_wdata,
  output logic [7:0]  beat_wstrb,

  // completions in transfer order
  input  logic        write_done,
  input  logic        read_done,
  input  logic [63:0] read_data
);

  logic        aw_push;
  logic        aw_held;
  logic        aw_room_next;
  logic [13:0] aw_head_addr;
  logic [7:0]  aw_head_len;
  logic [2:0]  aw_head_size;
  logic [1:0]  aw_head_burst;
  logic        awready;

  logic        ar_push;
  logic        ar_held;
  logic        ar_room_next;
  logic [3:0]  ar_head_id;
  logic [13:0] ar_head_addr;
  logic [7:0]  ar_head_len;
  logic [2:0]  ar_head_size;
  logic [1:0]  ar_head_burst;
  logic        arready;

  logic        w_push;
  logic        wready;
  logic        write_data_held;
  logic        response_room_next;

  logic        write_load;
  logic        write_active;
  logic        write_last;
  logic [10:0] write_addr;
  logic [3:0]  unused_write_id;
  logic        read_load;
  logic        read_active;
  logic        read_last;
  logic [10:0] read_addr;
  logic [3:0]  read_id;
  logic        read_room;

  logic        write_available;
  logic        read_available;
  logic        offer_write;
  logic        offer_held;
  logic        offer_held_write;
  logic        prefer_write;
  logic        transfer;
  logic        write_advance;
  logic        read_advance;

  // Every ready register is qualified by core_ready, so that no request is taken
  // before the bank enables are reloaded after core reset.
  assign axi_awready = awready & core_ready;
  assign axi_arready = arready & core_ready;
  assign axi_wready = wready & core_ready;

  assign aw_push = axi_awvalid & axi_awready;
  assign ar_push = axi_arvalid & axi_arready;
  assign w_push = axi_wvalid & axi_wready;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // address holding
  tcm_axi_address_hold #(
    .WIDTH (27)
  ) u_aw_hold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (aw_push),
    .push_request ({axi_awaddr, axi_awlen, axi_awsize, axi_awburst}),
    .pop          (write_load),
    .valid        (aw_held),
    .head         ({aw_head_addr, aw_head_len, aw_head_size, aw_head_burst}),
    .room_next    (aw_room_next)
  );

  tcm_axi_address_hold #(
    .WIDTH (31)
  ) u_ar_hold (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (ar_push),
    .push_request ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
    .pop          (read_load),
    .valid        (ar_held),
    .head         ({ar_head_id, ar_head_addr, ar_head_len, ar_head_size, ar_head_burst}),
    .room_next    (ar_room_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      arready <= 1'b0;
    end else begin
      awready <= aw_room_next & response_room_next;
      arready <= ar_room_next;
    end
  end

  // burst generators
  assign write_load = aw_held & (!write_active | (write_advance & write_last));
  assign read_load = ar_held & (!read_active | (read_advance & read_last));

  // Write IDs are kept by the response queue, so the write generator carries none.
  tcm_axi_burst u_write_burst (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (write_load),
    .load_id    (4'd0),
    .load_addr  (aw_head_addr),
    .load_len   (aw_head_len),
    .load_size  (aw_head_size),
    .load_burst (aw_head_burst),
    .advance    (write_advance),
    .active     (write_active),
    .last       (write_last),
    .beat_id    (unused_write_id),
    .beat_addr  (write_addr)
  );

  tcm_axi_burst u_read_burst (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (read_load),
    .load_id    (ar_head_id),
    .load_addr  (ar_head_addr),
    .load_len   (ar_head_len),
    .load_size  (ar_head_size),
    .load_burst (ar_head_burst),
    .advance    (read_advance),
    .active     (read_active),
    .last       (read_last),
    .beat_id    (read_id),
    .beat_addr  (read_addr)
  );

  // write data
  tcm_axi_write_buffer #(
    .DEPTH (DMA_DEPTH)
  ) u_write_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (w_push),
    .push_data   (axi_wdata),
    .push_strobe (axi_wstrb),
    .pop         (write_advance),
    .ready       (wready),
    .not_empty   (write_data_held),
    .head_data   (beat_wdata),
    .head_strobe (beat_wstrb)
  );

  // beat selection
  // An offer that was not taken is repeated in the next cycle, so the beat on
  // the lane interface stays stable until it transfers. Its source cannot lose
  // the beat meanwhile, because only a transfer consumes it.
  assign write_available = write_active & write_data_held;
  assign read_available = read_active & read_room;
  assign offer_write = offer_held ? offer_held_write : (write_available & (!read_available | prefer_write));

  assign beat_valid = offer_write ? write_available : read_available;
  assign beat_write = offer_write;
  assign beat_addr = offer_write ? write_addr : read_addr;

  assign transfer = beat_valid & beat_ready;
  assign write_advance = transfer & offer_write;
  assign read_advance = transfer & !offer_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_held <= 1'b0;
      offer_held_write <= 1'b0;
      prefer_write <= 1'b0;
    end else begin
      offer_held <= beat_valid & !beat_ready;
      offer_held_write <= offer_write;
      if (transfer) begin
        prefer_write <= !offer_write;
      end
    end
  end

  // read data
  tcm_axi_read_buffer #(
    .DEPTH (DMA_DEPTH)
  ) u_read_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .reserve      (read_advance),
    .reserve_id   (read_id),
    .reserve_last (read_last),
    .room         (read_room),
    .fill         (read_done),
    .fill_data    (read_data),
    .rvalid       (axi_rvalid),
    .rid          (axi_rid),
    .rdata        (axi_rdata),
    .rlast        (axi_rlast),
    .rready       (axi_rready)
  );

  // write responses
  tcm_axi_response_queue u_response_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .allocate     (aw_push),
    .allocate_id  (axi_awid),
    .allocate_len (axi_awlen),
    .room_next    (response_room_next),
    .write_done   (write_done),
    .bvalid       (axi_bvalid),
    .bid          (axi_bid),
    .bready       (axi_bready)
  );

endmodule
