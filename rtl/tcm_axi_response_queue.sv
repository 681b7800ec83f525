// Write response queue. Each accepted AW takes one of four entries, in AW
// order, holding its ID and length. Write completions arrive in beat order, so
// a beat counter finds the end of the oldest open burst, and the responses of
// finished bursts are presented on B in the same order.
module tcm_axi_response_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       allocate,
  input  logic [3:0] allocate_id,
  input  logic [7:0] allocate_len,
  output logic       room_next,
  input  logic       write_done,
  output logic       bvalid,
  output logic [3:0] bid,
  input  logic       bready
);

  // Pointers carry one bit above the entry index to tell full from empty.
  logic [2:0]      allocate_pointer;
  logic [2:0]      done_pointer;
  logic [2:0]      head_pointer;
  logic [2:0]      allocate_pointer_next;
  logic [2:0]      done_pointer_next;
  logic [2:0]      head_pointer_next;
  logic [7:0]      done_beats;
  logic            burst_complete;
  logic            respond;
  logic            bvalid_next;
  logic            present;
  logic [3:0][3:0] entry_id;
  logic [3:0][7:0] entry_len;
  logic            control_clk;
  logic            response_clk;

  assign burst_complete = write_done && (done_beats == entry_len[done_pointer[1:0]]);
  assign respond = bvalid && bready;

  assign allocate_pointer_next = allocate_pointer + 3'(allocate);
  assign done_pointer_next = done_pointer + 3'(burst_complete);
  assign head_pointer_next = head_pointer + 3'(respond);

  assign room_next = (allocate_pointer_next - head_pointer_next) != 3'd4;
  assign bvalid_next = head_pointer_next != done_pointer_next;
  assign present = bvalid_next && (respond || !bvalid);

  // pointers and beat count
  // Gates of registers with a reset also open during reset, because simulation
  // applies an asynchronous reset only on an edge and a reset held from
  // power-up has none.
  tcm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (allocate | write_done | respond | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= 3'd0;
      done_pointer <= 3'd0;
      head_pointer <= 3'd0;
      done_beats <= 8'd0;
    end else begin
      allocate_pointer <= allocate_pointer_next;
      done_pointer <= done_pointer_next;
      head_pointer <= head_pointer_next;
      if (burst_complete) begin
        done_beats <= 8'd0;
      end else if (write_done) begin
        done_beats <= done_beats + 8'd1;
      end
    end
  end

  // B channel registers
  tcm_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (present | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      bid <= 4'd0;
    end else begin
      bid <= entry_id[head_pointer_next[1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
    end else begin
      bvalid <= bvalid_next;
    end
  end

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic       entry_clk;
    logic [3:0] id;
    logic [7:0] len;

    tcm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate && allocate_pointer[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id <= allocate_id;
      len <= allocate_len;
    end

    assign entry_id[i] = id;
    assign entry_len[i] = len;
  end

endmodule
