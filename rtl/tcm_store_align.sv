// Store data rotation and byte enables of one slot access
module tcm_store_align (
  input  logic [1:0]  offset,
  input  logic [1:0]  size,
  input  logic [31:0] wdata,
  output logic [7:0]  byte_enable,
  output logic [31:0] rotated_wdata
);

  logic [7:0] size_mask;

  // Byte enables over both lanes, lane 0 in the low half
  always_comb begin
    case (size)
      2'd0:    size_mask = 8'b0000_0001;
      2'd1:    size_mask = 8'b0000_0011;
      default: size_mask = 8'b0000_1111;
    endcase
  end

  assign byte_enable = size_mask << offset;

  // Rotate left by the byte offset, so that one word serves both lanes
  always_comb begin
    case (offset)
      2'd0:    rotated_wdata = wdata;
      2'd1:    rotated_wdata = {wdata[23:0], wdata[31:24]};
      2'd2:    rotated_wdata = {wdata[15:0], wdata[31:16]};
      default: rotated_wdata = {wdata[7:0], wdata[31:8]};
    endcase
  end

endmodule
