// Reset synchronizer. Release always goes through the clock.
//
// SYNC_ASSERT = 0 (ring domain): both outputs assert at once with the pin
// and release two clocks after it rises.
//
// SYNC_ASSERT = 1 (core domain): assertion is synchronized too. rst_early_n
// falls at the second rising edge after the pin falls and closes the SRAM
// clock gates; rst_out_n falls one edge later and clears the registers.
// Release follows the same order: rst_early_n two and rst_out_n three
// clocks after the pin rises. So no SRAM input or clock-gate enable changes
// between clock edges when the pin falls, and the banks are shut before the
// request registers clear.
//
// In scan mode the raw reset pin drives both outputs, so that the tester
// controls the domain.
module tcm_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_early_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1 <= rst_in_n;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end

    assign stage3 = stage2;
  end

  sg13g2_mux2_1 u_bypass_early (
    .A0 (stage2),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_early_n)
  );

  sg13g2_mux2_1 u_bypass (
    .A0 (stage3),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule
