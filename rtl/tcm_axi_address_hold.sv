// Two-deep holding queue for AXI address requests
module tcm_axi_address_hold #(
  parameter int WIDTH = 31
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_request,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic             room_next
);

  logic                  write_slot;
  logic                  read_slot;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic [1:0][WIDTH-1:0] slot_request;
  logic                  control_clk;

  // occupancy
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  assign valid = count != 2'd0;
  assign room_next = count_next != 2'd2;
  assign head = slot_request[read_slot];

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
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      count <= count_next;
    end
  end

  // slots
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] request;

    tcm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && write_slot == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      request <= push_request;
    end

    assign slot_request[i] = request;
  end

endmodule
