// ============================================================================
// dat_tile_reset.sv : reset synchronizers and port ready gating
// ============================================================================
module dat_tile_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic core_rst_n,
  output logic ring_side_rst_n,
  output logic core_alive_ring,
  output logic ring_alive_core,
  input  logic datapath_release,
  output logic datapath_rst_n,
  output logic engine_rst_n,
  input  logic kv_ready_reg,
  input  logic q_ready_reg,
  input  logic out_valid_reg,
  output logic kv_ready,
  output logic q_ready,
  output logic out_valid,
  output logic kv_ready_taken,
  output logic q_ready_taken
);

  // Own domains
  dat_reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  dat_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_side_rst_n)
  );

  // Reset state of each domain seen from the other
  // The synchronizers keep their asynchronous clear, so a reset shorter than
  // a cycle of the other clock is still seen. Their outputs fall at any time,
  // so each is sampled by one more flop before it qualifies state logic, and
  // every register that it steers sees the same value at an edge.
  logic core_alive_async;
  logic ring_alive_async;

  dat_reset_sync u_core_in_ring (
    .clk         (ring_clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_alive_async)
  );

  dat_reset_sync u_ring_in_core (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_alive_async)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      core_alive_ring <= 1'b0;
    end else begin
      core_alive_ring <= core_alive_async;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ring_alive_core <= 1'b0;
    end else begin
      ring_alive_core <= ring_alive_async;
    end
  end

  // Datapath reset, also applied for four cycles after BIST
  assign datapath_rst_n = core_rst_n & datapath_release;

  always_ff @(posedge clk) begin
    engine_rst_n <= datapath_rst_n;
  end

  // Port gating
  // rst_n gates these pins directly, so they drop in the cycle of the reset
  // and no transfer is taken at the next edge, and the synchronizers hold
  // them low until the release has been synchronized. The direct term keeps
  // the synchronizer's clear-to-output delay off the path from the south
  // rst_n pin to the north pins, which spans the tile's height. The north
  // and south ports have synchronizers of their own, placed at their pins,
  // because the core synchronizer's output drives the whole core.
  //
  // The port logic counts transfers with the ready gated by the synchronizer
  // alone, so that rst_n reaches no flop's data input except through a
  // synchronizer. Both fall together when rst_n falls.
  logic north_port_rst_n;
  logic south_port_rst_n;

  dat_reset_sync u_north_port_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (north_port_rst_n)
  );

  dat_reset_sync u_south_port_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (south_port_rst_n)
  );

  assign kv_ready_taken = kv_ready_reg & north_port_rst_n;
  assign q_ready_taken  = q_ready_reg & north_port_rst_n;

  assign kv_ready  = kv_ready_taken & rst_n;
  assign q_ready   = q_ready_taken & rst_n;
  assign out_valid = out_valid_reg & south_port_rst_n & rst_n;

endmodule
