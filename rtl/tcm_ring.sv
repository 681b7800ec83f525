// Register ring segment on clk_ring and its crossings to clk_core. The ring
// holds the bank enables, which the core samples through a synchronizer on
// every bit and takes only when two samples in a row agree, and which return
// to 0xFFFF on a ring reset. The core publishes the conflict counters
// continuously through a toggle handshake, and a capture copies the latest
// snapshot with a bit that says whether it is new.
module tcm_ring (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_pin_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic [63:0] conflict_count,
  output logic [15:0] bank_enable,
  output logic        core_ready
);

  // ring domain
  logic [80:0] segment;
  logic [15:0] enable_held;
  logic [63:0] snapshot_latest;
  logic        snapshot_fresh;
  logic        snapshot_acknowledge;
  logic        snapshot_request_sync;
  logic        snapshot_arrival;
  logic        core_running;
  logic        segment_clk;
  logic        enable_clk;
  logic        snapshot_clk;

  // core domain
  logic [63:0] snapshot_held;
  logic        snapshot_request;
  logic        snapshot_acknowledge_sync;
  logic        publish;
  logic [15:0] enable_sampled;
  logic [15:0] enable_previous;
  logic        enable_stable;
  logic        ring_running;
  logic        enable_load;
  logic [1:0]  startup;
  logic        publish_clk;
  logic        bank_enable_clk;
  logic        startup_clk;

  // segment
  assign ring_out = segment[0];

  // Gates of registers with a reset also open while the reset is asserted.
  // Simulation applies an asynchronous reset only on an edge, and a reset held
  // from power-up has none, so a closed gate would keep the start value.
  tcm_clock_gate u_segment_gate (
    .clk         (clk_ring),
    .enable      (ring_capture | ring_shift | !rst_ring_n),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      segment <= 81'd0;
    end else if (ring_capture) begin
      segment <= {snapshot_fresh, snapshot_latest, enable_held};
    end else begin
      segment <= {ring_in, segment[80:1]};
    end
  end

  // held bank enables
  tcm_clock_gate u_enable_gate (
    .clk         (clk_ring),
    .enable      (ring_update | !rst_ring_n),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      enable_held <= 16'hFFFF;
    end else begin
      enable_held <= segment[15:0];
    end
  end

  // snapshot receiver
  // Neither reset clears the acknowledge or its synchronizer, so the ring
  // keeps acknowledging through a ring reset and takes no request left over
  // from before it. A core reset clears the core's request, which must not
  // pose as a new snapshot. The ring sees that reset from the pin, at least
  // two core cycles ahead of the core's registers, and takes no snapshot
  // while it lasts.
  tcm_event_sync u_core_reset_sync (
    .clk     (clk_ring),
    .event_n (rst_core_pin_n),
    .q       (core_running)
  );

  tcm_sync u_snapshot_request_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  assign snapshot_arrival = core_running && snapshot_request_sync != snapshot_acknowledge;

  always_ff @(posedge clk_ring) begin
    snapshot_acknowledge <= snapshot_request_sync;
  end

  tcm_clock_gate u_snapshot_gate (
    .clk         (clk_ring),
    .enable      (snapshot_arrival | !rst_ring_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      snapshot_latest <= 64'd0;
    end else begin
      snapshot_latest <= snapshot_held;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      snapshot_fresh <= 1'b0;
    end else begin
      snapshot_fresh <= snapshot_arrival || (snapshot_fresh && !ring_capture);
    end
  end

  // core startup
  tcm_clock_gate u_startup_gate (
    .clk         (clk_core),
    .enable      (!core_ready | !rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (startup_clk)
  );

  always_ff @(posedge startup_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      startup <= 2'b00;
      core_ready <= 1'b0;
    end else begin
      startup <= {startup[0], 1'b1};
      core_ready <= startup[1];
    end
  end

  // core copy of the bank enables
  // Every bit of the held word is sampled through a synchronizer, and the copy
  // takes a sample only when the one before agrees with it, so a word caught
  // while it changed is never taken. Every word taken was held two edges
  // earlier, so an update made while clk_core is stopped cannot reach the
  // first two cycles after the restart, whatever was crossing at the stop.
  // The synchronizer has no reset, so that it holds the ring's word when core
  // reset ends and the copy takes it at the first edge out of reset.
  tcm_sync #(
    .WIDTH (16)
  ) u_enable_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (enable_held),
    .q     (enable_sampled)
  );

  always_ff @(posedge clk_core) begin
    enable_previous <= enable_sampled;
  end

  assign enable_stable = enable_sampled == enable_previous;

  // A ring reset can fall between two core edges or while clk_core is
  // stopped, so the core catches it and holds the copy at 0xFFFF, the ring
  // reset's word, while the catcher is low.
  tcm_event_sync u_ring_reset_sync (
    .clk     (clk_core),
    .event_n (rst_ring_n),
    .q       (ring_running)
  );

  assign enable_load = !rst_core_n
                    || !ring_running
                    || (enable_stable && enable_sampled != bank_enable);

  tcm_clock_gate u_bank_enable_gate (
    .clk         (clk_core),
    .enable      (enable_load),
    .test_enable (scan_en),
    .gated_clk   (bank_enable_clk)
  );

  always_ff @(posedge bank_enable_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_enable <= 16'hFFFF;
    end else if (!ring_running) begin
      bank_enable <= 16'hFFFF;
    end else begin
      bank_enable <= enable_sampled;
    end
  end

  // snapshot publisher
  tcm_sync u_snapshot_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_sync)
  );

  assign publish = core_ready && (snapshot_request == snapshot_acknowledge_sync);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= snapshot_request ^ publish;
    end
  end

  tcm_clock_gate u_publish_gate (
    .clk         (clk_core),
    .enable      (publish),
    .test_enable (scan_en),
    .gated_clk   (publish_clk)
  );

  // The held word needs no reset. It is loaded before the first request toggles
  // and is left alone during core reset, so a capture in flight reads it intact.
  always_ff @(posedge publish_clk) begin
    snapshot_held <= conflict_count;
  end

endmodule
