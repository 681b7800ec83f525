// Register ring segment on clk_ring and its crossings to clk_core. The ring
// holds the bank enables, which reach the core as a held word qualified by a
// synchronized toggle, backed by a request that the core acknowledges, and are
// reloaded after every core reset and every ring reset. The core publishes the
// conflict counters continuously through a toggle handshake, and a capture
// copies the latest snapshot with a bit that says whether it is new.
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
  logic        enable_toggle;
  logic        enable_request;
  logic        enable_pending;
  logic        enable_taken_sync;
  logic        enable_idle;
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
  logic        enable_toggle_sync;
  logic        enable_request_sync;
  logic        enable_seen;
  logic        enable_taken;
  logic        ring_running;
  logic        reload;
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
      enable_toggle <= 1'b0;
    end else begin
      enable_held <= segment[15:0];
      enable_toggle <= !enable_toggle;
    end
  end

  // enable request
  // The toggle alone loses an even number of updates made while clk_core is
  // stopped. The request changes only once the core has acknowledged the one
  // before, so it always reaches the core; an update that finds one still
  // open is kept pending and sent after the acknowledge.
  tcm_sync u_enable_taken_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (enable_taken),
    .q     (enable_taken_sync)
  );

  assign enable_idle = enable_request == enable_taken_sync;

  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      enable_request <= 1'b0;
      enable_pending <= 1'b0;
    end else begin
      enable_request <= enable_request ^ ((ring_update | enable_pending) & enable_idle);
      enable_pending <= (ring_update | enable_pending) & !enable_idle;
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

  // The reload after core reset is taken at the first edge out of reset. It
  // samples enable_held without a toggle, so an update on that edge can be
  // taken half-changed. Its toggle loads the word again by the third edge
  // after it, which is the earliest edge at which a packet is taken, so the
  // first grants always see a whole word.
  assign reload = !startup[0];

  // core copy of the bank enables
  // These synchronizers have no reset, so that they hold the ring's state
  // when core reset ends.
  tcm_sync u_enable_toggle_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (enable_toggle),
    .q     (enable_toggle_sync)
  );

  tcm_sync u_enable_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (enable_request),
    .q     (enable_request_sync)
  );

  tcm_event_sync u_ring_reset_sync (
    .clk     (clk_core),
    .event_n (rst_ring_n),
    .q       (ring_running)
  );

  // While ring_running is low the copy follows enable_held, which the ring
  // reset has returned to 0xFFFF, and takes the state of the toggle and the
  // request.
  assign enable_load = !rst_core_n
                    || reload
                    || !ring_running
                    || enable_toggle_sync != enable_seen
                    || enable_request_sync != enable_taken;

  tcm_clock_gate u_bank_enable_gate (
    .clk         (clk_core),
    .enable      (enable_load),
    .test_enable (scan_en),
    .gated_clk   (bank_enable_clk)
  );

  always_ff @(posedge bank_enable_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bank_enable <= 16'hFFFF;
      enable_seen <= 1'b0;
      enable_taken <= 1'b0;
    end else begin
      bank_enable <= enable_held;
      enable_seen <= enable_toggle_sync;
      enable_taken <= enable_request_sync;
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
