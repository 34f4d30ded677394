// ============================================================================
// xprop_tb.sv : four-state reset check of the tile netlist
// ============================================================================
`timescale 1ns / 100fs

module xprop_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam realtime CORE_PERIOD  = 0.8333ns;
  localparam realtime RING_PERIOD  = 10ns;
  localparam realtime RING_OFFSET  = 3.1ns;
  localparam int      RESET_CYCLES = 120;
  localparam int      CHECK_FROM   = 1;
  localparam int      CHECK_CYCLES = 200;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk;
  logic ring_clk;

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  // The ring clock starts off the core grid, as the two are asynchronous
  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Tile
  // ==========================================================================
  logic          rst_n;
  logic          ring_rst_n;
  logic          kv_valid;
  logic          kv_ready;
  logic [511:0]  kv_data;
  logic [63:0]   kv_scale;
  logic          q_valid;
  logic          q_ready;
  logic [127:0]  q_data;
  logic          out_valid;
  logic          out_ready;
  logic [255:0]  out_data;
  logic [1:0]    out_head;
  logic          out_last;
  logic [4:0]    ring_tile;
  logic          ring_in_valid;
  logic          ring_in_resp;
  logic          ring_in_write;
  logic [1:0]    ring_in_status;
  logic [4:0]    ring_in_tile;
  logic [7:0]    ring_in_addr;
  logic [31:0]   ring_in_data;
  logic          ring_out_valid;
  logic          ring_out_resp;
  logic          ring_out_write;
  logic [1:0]    ring_out_status;
  logic [4:0]    ring_out_tile;
  logic [7:0]    ring_out_addr;
  logic [31:0]   ring_out_data;
  logic          test_mode;
  logic          scan_en;
  logic [28:0]   scan_in;
  logic [28:0]   scan_out;

  dat_tile dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .kv_valid        (kv_valid),
    .kv_ready        (kv_ready),
    .kv_data         (kv_data),
    .kv_scale        (kv_scale),
    .q_valid         (q_valid),
    .q_ready         (q_ready),
    .q_data          (q_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_head        (out_head),
    .out_last        (out_last),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_tile       (ring_tile),
    .ring_in_valid   (ring_in_valid),
    .ring_in_resp    (ring_in_resp),
    .ring_in_write   (ring_in_write),
    .ring_in_status  (ring_in_status),
    .ring_in_tile    (ring_in_tile),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_resp   (ring_out_resp),
    .ring_out_write  (ring_out_write),
    .ring_out_status (ring_out_status),
    .ring_out_tile   (ring_out_tile),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Nothing inside the tile is initialized, so every flop and macro word
  // starts at X and only the resets can clear them.
  logic released;
  int   cycle;

  initial begin
    released       = 1'b0;
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    kv_valid       = 1'b0;
    kv_data        = '0;
    kv_scale       = '0;
    q_valid        = 1'b0;
    q_data         = '0;
    out_ready      = 1'b1;
    ring_tile      = 5'd1;
    ring_in_valid  = 1'b0;
    ring_in_resp   = 1'b0;
    ring_in_write  = 1'b0;
    ring_in_status = 2'd0;
    ring_in_tile   = 5'd0;
    ring_in_addr   = 8'd0;
    ring_in_data   = '0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Both resets asserted from time zero and released together
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    released   = 1'b1;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Left out on purpose:
  //   out_data, out_head, out_last  defined only while out_valid is high
  //   ring_out_tile, _addr, _data   flit payload, defined only with ring_out_valid
  //   scan_out                      shift mode only
  //   engine out_data, out_last     payload, and out_last has no load in the tile
  string failed[$];
  int    checked;
  bit    census;
  int    census_unknown;
  string last_values;

  function automatic string as_bits(input int width, input logic [31:0] value);
    string bits;

    bits = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      bits = {bits, $sformatf("%b", value[bit_index])};
    end
    return bits;
  endfunction

  task automatic check(input string name, input int width, input logic [31:0] value);
    if (census) begin
      census_unknown += $isunknown(value);
      return;
    end

    checked++;
    if (cycle == CHECK_FROM + CHECK_CYCLES - 1) begin
      last_values = {last_values, " ", name, "=", as_bits(width, value)};
    end
    if (!$isunknown(value)) begin
      return;
    end
    foreach (failed[index]) begin
      if (failed[index] == name) begin
        return;
      end
    end
    failed.push_back(name);
    $display("XPROP UNKNOWN %s = %s at cycle %0d after reset release", name,
             as_bits(width, value), cycle);
  endtask

  // Engine outputs are read at the engine pins, since the tile registers
  // them before any of its own ports and an X there would surface late.
  task automatic check_engines();
    check("u_engine0.kv_credit",    1, dut.u_engine0.kv_credit);
    check("u_engine0.q_ready",      1, dut.u_engine0.q_ready);
    check("u_engine0.out_valid",    1, dut.u_engine0.out_valid);
    check("u_engine0.out_overflow", 1, dut.u_engine0.out_overflow);
    check("u_engine0.mbist_idle",   1, dut.u_engine0.mbist_idle);
    check("u_engine0.mbist_fail",   8, dut.u_engine0.mbist_fail);

    check("u_engine1.kv_credit",    1, dut.u_engine1.kv_credit);
    check("u_engine1.q_ready",      1, dut.u_engine1.q_ready);
    check("u_engine1.out_valid",    1, dut.u_engine1.out_valid);
    check("u_engine1.out_overflow", 1, dut.u_engine1.out_overflow);
    check("u_engine1.mbist_idle",   1, dut.u_engine1.mbist_idle);
    check("u_engine1.mbist_fail",   8, dut.u_engine1.mbist_fail);

    check("u_engine2.kv_credit",    1, dut.u_engine2.kv_credit);
    check("u_engine2.q_ready",      1, dut.u_engine2.q_ready);
    check("u_engine2.out_valid",    1, dut.u_engine2.out_valid);
    check("u_engine2.out_overflow", 1, dut.u_engine2.out_overflow);
    check("u_engine2.mbist_idle",   1, dut.u_engine2.mbist_idle);
    check("u_engine2.mbist_fail",   8, dut.u_engine2.mbist_fail);

    check("u_engine3.kv_credit",    1, dut.u_engine3.kv_credit);
    check("u_engine3.q_ready",      1, dut.u_engine3.q_ready);
    check("u_engine3.out_valid",    1, dut.u_engine3.out_valid);
    check("u_engine3.out_overflow", 1, dut.u_engine3.out_overflow);
    check("u_engine3.mbist_idle",   1, dut.u_engine3.mbist_idle);
    check("u_engine3.mbist_fail",   8, dut.u_engine3.mbist_fail);
  endtask

  // The macro models ignore an X enable instead of spoiling the array, so
  // every macro enable is checked by name. The runner writes this task from
  // the netlists' own instance paths.
  `include "xprop_macros.svh"

  task automatic check_tile();
    check("kv_ready",        1, kv_ready);
    check("q_ready",         1, q_ready);
    check("out_valid",       1, out_valid);
    check("ring_out_valid",  1, ring_out_valid);
    check("ring_out_resp",   1, ring_out_resp);
    check("ring_out_write",  1, ring_out_write);
    check("ring_out_status", 2, ring_out_status);
  endtask

  // ==========================================================================
  // Check
  // ==========================================================================
  // Outputs are sampled at the falling core edge, half a cycle after the
  // registers that drive them have settled.
  initial begin
    cycle          = 0;
    checked        = 0;
    census_unknown = 0;
    last_values    = "";

    // Before the first clock edge the engine pins must still be X, or the
    // cell models have initialized the flops and the check shows nothing.
    census = 1'b1;
    #(CORE_PERIOD / 4);
    check_tile();
    check_engines();
    check_macros();
    census = 1'b0;
    $display("XPROP START %0d signals unknown before the first clock edge", census_unknown);

    wait (released);
    repeat (CHECK_FROM + CHECK_CYCLES - 1) begin
      @(negedge clk);
      cycle++;
      if (cycle >= CHECK_FROM) begin
        check_tile();
        check_engines();
        check_macros();
      end
    end

    $display("XPROP LAST%s", last_values);
    $display("XPROP CHECKED %0d signals on %0d cycles, cycles %0d to %0d after reset release",
             checked / CHECK_CYCLES, CHECK_CYCLES, CHECK_FROM, CHECK_FROM + CHECK_CYCLES - 1);
    if (failed.size() != 0) begin
      $display("XPROP FAIL %0d signals unknown", failed.size());
      $fatal(1, "unknown control signals after reset");
    end
    $display("XPROP PASS no control signal unknown");
    $finish;
  end

endmodule
