// Crossbar: sixteen banks and the lane return path. Each lane return
// register takes its bank's read register in the cycle after the bank read,
// and then holds, so that a lane granted early keeps its data until the
// packet's last lane has read.
module tcm_crossbar (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [15:0][9:0]  bank_grant,
  input  logic [15:0]       bank_request,
  input  logic [15:0]       bank_enable,
  input  logic [9:0][7:0]   lane_row,
  input  logic [9:0][31:0]  lane_wdata,
  input  logic [9:0][3:0]   lane_byte_enable,
  input  logic [9:0]        lane_write,
  input  logic [15:0]       bank_capture,
  input  logic [15:0]       bank_live,
  input  logic [9:0]        lane_capture,
  input  logic [9:0][3:0]   lane_select,
  output logic [15:0]       bank_read_granted,
  output logic [9:0][31:0]  lane_data
);

  logic [15:0][31:0] bank_data;

  // Banks
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    tcm_bank u_bank (
      .clk              (clk),
      .scan_en          (scan_en),
      .scan_mode        (scan_mode),
      .grant            (bank_grant[bank]),
      .request          (bank_request[bank]),
      .bank_on          (bank_enable[bank]),
      .lane_row         (lane_row),
      .lane_wdata       (lane_wdata),
      .lane_byte_enable (lane_byte_enable),
      .lane_write       (lane_write),
      .capture          (bank_capture[bank]),
      .live             (bank_live[bank]),
      .read_granted     (bank_read_granted[bank]),
      .read_data        (bank_data[bank])
    );
  end

  // Lane return registers
  for (genvar lane = 0; lane < 10; lane++) begin : g_lane
    logic        return_clk;
    logic [31:0] return_data;

    tcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_capture[lane]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_data <= bank_data[lane_select[lane]];
    end

    assign lane_data[lane] = return_data;
  end

endmodule
