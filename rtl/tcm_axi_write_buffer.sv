// AXI write data buffer. Every entry holds one W beat (64 data and 8 strobe
// bits) behind its own clock gate, which opens only in the cycle that writes
// the entry. The head entry is selected by a one-hot read pointer, so data
// never moves between entries.
module tcm_axi_write_buffer #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_strobe,
  input  logic        pop,
  output logic        ready,
  output logic        not_empty,
  output logic [63:0] head_data,
  output logic [7:0]  head_strobe
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [DEPTH-1:0]         read_select;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [DEPTH-1:0][71:0]   entry_beat;
  logic                     control_clk;

  // occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + COUNT_WIDTH'(1);
    end else if (pop && !push) begin
      count_next = count - COUNT_WIDTH'(1);
    end
  end

  assign not_empty = count != '0;

  // head multiplexer
  // The head feeds the DMA lane registers across the die, so the read pointer
  // is kept one-hot and the multiplexer needs no decode.
  always_comb begin
    {head_strobe, head_data} = '0;
    for (int i = 0; i < DEPTH; i++) begin
      {head_strobe, head_data} |= entry_beat[i] & {72{read_select[i]}};
    end
  end

  // The control gate also opens during reset, because simulation applies an
  // asynchronous reset only on an edge and a reset held from power-up has none.
  tcm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (push | pop | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + POINTER_WIDTH'(1);
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
    end
  end

  // wready for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= count_next != FULL;
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [71:0] beat;

    tcm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {push_strobe, push_data};
    end

    assign entry_beat[i] = beat;
  end

endmodule
