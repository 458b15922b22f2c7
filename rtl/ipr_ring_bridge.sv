// Crossing between the ring node and the core. A core-register write is
// handed over by a request toggle with its select and data held stable until
// the core's acknowledge toggle comes back. A reset of one side leaves the
// toggles alone, so a claimed write always completes: a toggle that reaches
// the core during its reset is held and loaded in the first cycle after it.
// Only while both sides are in reset is the toggle cleared and the core's
// last-seen toggle reloaded. The reset states and the Gray-coded power state
// cross as levels.
module ipr_ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        write_request,
  input  logic [1:0]  write_select,
  input  logic [12:0] write_data,
  output logic [1:0]  held_select,
  output logic [12:0] held_data,
  output logic        write_pending,
  output logic        write_acknowledged,
  output logic        core_in_reset,
  output logic [1:0]  ring_power_state,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic [1:0]  power_state,
  output logic        core_write,
  output logic [1:0]  core_write_select,
  output logic [12:0] core_write_data
);

  logic        request_toggle_q;
  logic [1:0]  held_select_q;
  logic [12:0] held_data_q;
  logic        outstanding_q;
  logic        acknowledge_sync;
  logic        acknowledge_seen_q;
  logic        core_reset_sync;
  logic        request_sync;
  logic        ring_reset_sync;
  logic [1:0]  ring_reset_hold_q;
  logic        reload;
  logic        request_seen_q;

  // ring side: request toggle and held write
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n && core_in_reset) begin
      request_toggle_q <= 1'b0;
    end else if (write_request) begin
      request_toggle_q <= ~request_toggle_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_request) begin
      held_select_q <= write_select;
      held_data_q <= write_data;
    end
  end

  // ring side: acknowledge
  ipr_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (request_seen_q),
    .data_out (acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    acknowledge_seen_q <= acknowledge_sync;
  end

  // Only a write claimed since the last ring reset updates the ring copies.
  // The flag can stay set after the acknowledge, because the next one belongs
  // to the next claim. The acknowledge of a write held over a core reset
  // leaves the core a cycle after the reset does, so it never arrives here
  // before the ring has seen the core leave reset, and the node's clear
  // cannot mask it.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      outstanding_q <= 1'b0;
    end else if (write_request) begin
      outstanding_q <= 1'b1;
    end
  end

  // Pending clears in the same cycle as the copy update, so STATUS and a read agree.
  assign write_pending = request_toggle_q ^ acknowledge_seen_q;
  assign write_acknowledged = outstanding_q & (acknowledge_sync != acknowledge_seen_q);
  assign held_select = held_select_q;
  assign held_data = held_data_q;

  // ring side: core state
  ipr_sync u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_reset_sync)
  );

  ipr_sync #(
    .WIDTH (2)
  ) u_power_state_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (power_state),
    .data_out (ring_power_state)
  );

  assign core_in_reset = ~core_reset_sync;

  // core side: request
  ipr_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request_toggle_q),
    .data_out (request_sync)
  );

  ipr_sync u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (ring_reset_n),
    .data_out (ring_reset_sync)
  );

  // The reload is held two cycles past the ring reset so that a toggle
  // cleared at its last edge is absorbed, whichever synchronizer is faster.
  always_ff @(posedge clk) begin
    ring_reset_hold_q <= {ring_reset_hold_q[0], ~ring_reset_sync};
  end

  assign reload = ~core_reset_n & (~ring_reset_sync | (|ring_reset_hold_q));

  // In a core reset alone the last-seen toggle stands still, so a write that
  // arrives meanwhile is loaded once the reset is released.
  always_ff @(posedge clk) begin
    if (core_reset_n || reload) begin
      request_seen_q <= request_sync;
    end
  end

  assign core_write = core_reset_n & (request_sync != request_seen_q);
  assign core_write_select = held_select_q;
  assign core_write_data = held_data_q;

endmodule
