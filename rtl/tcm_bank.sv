// One bank: the ten-lane multiplexer, the SRAM and the bank read register.
// The granted lane drives the macro pins through an AND-OR multiplexer, and
// the macro is clocked only when the bank is requested and enabled. A read of
// a disabled bank captures zero, because the macro output still holds the
// last real read.
module tcm_bank (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [9:0]       grant,
  input  logic             request,
  input  logic             bank_on,
  input  logic [9:0][7:0]  lane_row,
  input  logic [9:0][31:0] lane_wdata,
  input  logic [9:0][3:0]  lane_byte_enable,
  input  logic [9:0]       lane_write,
  input  logic             capture,
  input  logic             live,
  output logic             read_granted,
  output logic [31:0]      read_data
);

  logic [7:0]  row;
  logic [31:0] wdata;
  logic [3:0]  byte_enable;
  logic        write;
  logic        access;
  logic [31:0] macro_data;

  // Lane multiplexer
  always_comb begin
    row = '0;
    wdata = '0;
    byte_enable = '0;
    write = 1'b0;
    for (int lane = 0; lane < 10; lane++) begin
      row = row | ({8{grant[lane]}} & lane_row[lane]);
      wdata = wdata | ({32{grant[lane]}} & lane_wdata[lane]);
      byte_enable = byte_enable | ({4{grant[lane]}} & lane_byte_enable[lane]);
      write = write | (grant[lane] & lane_write[lane]);
    end
  end

  // Some lane is always granted when one requests, so the request alone opens the macro
  assign access = request & bank_on;
  assign read_granted = |(grant & ~lane_write);

  tcm_sram u_sram (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_mode (scan_mode),
    .access   (access),
    .write    (write),
    .row      (row),
    .wdata    (wdata),
    .bit_mask ({{8{byte_enable[3]}}, {8{byte_enable[2]}}, {8{byte_enable[1]}}, {8{byte_enable[0]}}}),
    .rdata    (macro_data)
  );

  // Bank read register
  logic read_clk;

  tcm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data & {32{live}};
  end

endmodule
