// Load aligner and load output registers. Each slot's two lanes are merged,
// shifted down by the byte offset and extended from the access size, and the
// result is registered only for a load slot of the finished packet, so that
// load_data holds between loads.
module tcm_load_align (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       align_load,
  input  logic [3:0][1:0]  align_offset,
  input  logic [3:0][1:0]  align_size,
  input  logic [3:0]       align_signed,
  input  logic [7:0][31:0] lane_data,
  output logic [3:0]       load_valid,
  output logic [127:0]     load_data
);

  // Every gate here also opens during reset, so that its flops take their reset
  // at a clock edge. In a two-state simulation the synchronized reset can start
  // low and never fall, and a shut gate would then keep a random start value.

  // Load valid
  logic valid_clk;

  tcm_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (~rst_n | (|align_load) | (|load_valid)),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= align_load;
    end
  end

  // Per-slot alignment and output register
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [55:0] merged;
    logic [31:0] result;
    logic [31:0] shifted;
    logic [31:0] extended;
    logic        sign;
    logic        data_clk;

    assign merged = {lane_data[2*slot+1][23:0], lane_data[2*slot]};

    always_comb begin
      case (align_offset[slot])
        2'd0:    shifted = merged[31:0];
        2'd1:    shifted = merged[39:8];
        2'd2:    shifted = merged[47:16];
        default: shifted = merged[55:24];
      endcase
    end

    always_comb begin
      case (align_size[slot])
        2'd0: begin
          sign = align_signed[slot] & shifted[7];
          extended = {{24{sign}}, shifted[7:0]};
        end
        2'd1: begin
          sign = align_signed[slot] & shifted[15];
          extended = {{16{sign}}, shifted[15:0]};
        end
        default: begin
          sign = 1'b0;
          extended = shifted;
        end
      endcase
    end

    tcm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (~rst_n | align_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        result <= '0;
      end else begin
        result <= extended;
      end
    end

    assign load_data[32*slot +: 32] = result;
  end

endmodule
