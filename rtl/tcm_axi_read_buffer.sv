// AXI read data buffer with the R channel output register. An entry is
// reserved when a read beat is handed to the DMA lanes, and takes the beat's
// ID and last flag then; the data fills it later, in the same order, on
// read_done. Entries are drained by pointer into the R register.
module tcm_axi_read_buffer #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reserve,
  input  logic [3:0]  reserve_id,
  input  logic        reserve_last,
  output logic        room,
  input  logic        fill,
  input  logic [63:0] fill_data,
  output logic        rvalid,
  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic        rlast,
  input  logic        rready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(DEPTH);

  logic [POINTER_WIDTH-1:0] reserve_pointer;
  logic [POINTER_WIDTH-1:0] fill_pointer;
  logic [POINTER_WIDTH-1:0] drain_pointer;
  logic [COUNT_WIDTH-1:0]   reserved;
  logic [COUNT_WIDTH-1:0]   filled;
  logic                     drain;
  logic [DEPTH-1:0][63:0]   entry_data;
  logic [DEPTH-1:0][4:0]    entry_tag;
  logic                     control_clk;
  logic                     output_clk;

  assign room = reserved != FULL;
  assign drain = (filled != '0) && (!rvalid || rready);

  // pointers and counts
  // Gates of registers with a reset also open during reset, because simulation
  // applies an asynchronous reset only on an edge and a reset held from
  // power-up has none.
  tcm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reserve | fill | drain | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer <= '0;
      fill_pointer <= '0;
      drain_pointer <= '0;
      reserved <= '0;
      filled <= '0;
    end else begin
      if (reserve) begin
        reserve_pointer <= (reserve_pointer == LAST_ENTRY) ? '0 : reserve_pointer + POINTER_WIDTH'(1);
      end
      if (fill) begin
        fill_pointer <= (fill_pointer == LAST_ENTRY) ? '0 : fill_pointer + POINTER_WIDTH'(1);
      end
      if (drain) begin
        drain_pointer <= (drain_pointer == LAST_ENTRY) ? '0 : drain_pointer + POINTER_WIDTH'(1);
      end
      reserved <= reserved + COUNT_WIDTH'(reserve) - COUNT_WIDTH'(drain);
      filled <= filled + COUNT_WIDTH'(fill) - COUNT_WIDTH'(drain);
    end
  end

  // R channel register
  tcm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (drain | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 64'd0;
      rid <= 4'd0;
      rlast <= 1'b0;
    end else begin
      rdata <= entry_data[drain_pointer];
      {rid, rlast} <= entry_tag[drain_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else begin
      rvalid <= drain || (rvalid && !rready);
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        tag_clk;
    logic        data_clk;
    logic [4:0]  tag;
    logic [63:0] data;

    tcm_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (reserve && reserve_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= {reserve_id, reserve_last};
    end

    tcm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill && fill_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= fill_data;
    end

    assign entry_tag[i] = tag;
    assign entry_data[i] = data;
  end

endmodule
