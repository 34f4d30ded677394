// ============================================================================
// control_check.sv : pass ends never land in descriptor 1
// ============================================================================
// Proof of mutant 20 (release_select = token_query[last_parity] with
// last_parity stuck at 0). A pass copy needs token_pass_end[last_parity], so
// with descriptor 1 never holding a pass end, release_query rises only while
// last_parity is 0 and the mutant reads the same query bit. The descriptors
// have no reset, so before its first write descriptor 1 holds its start
// value, which the mutant analysis takes as zero.
module control_check (
  input logic       clk,
  input logic       rst_n,
  input logic       issue,
  input logic       token_parity,
  input logic [4:0] slot,
  input logic       spacing_done,
  input logic       slot_pass_end,
  input logic [1:0] token_pass_end,
  input logic [1:0] token_first
);

  // The twin watches the first-token flag, which the first issue of every
  // pass writes into descriptor 1, so it must fail
  logic watched;

`ifdef MUST_FAIL
  assign watched = token_first[1];
`else
  assign watched = token_pass_end[1];
`endif

  // Reset in the first cycle
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  // Helper invariants
  always_comb begin
    if (past_valid) begin
      assert (token_parity == slot[0]);
      assert (!spacing_done || !slot_pass_end || slot == 5'd31);
      if (issue && slot_pass_end) begin
        assert (token_parity == 1'b1);
      end
    end
  end

  // Descriptor 1 after each of its writes
  logic written = 1'b0;

  always_ff @(posedge clk) begin
    written <= past_valid && issue && !token_parity;
  end

  always_comb begin
    if (written) begin
      assert (!watched);
    end
  end

endmodule

bind dat_engine_control control_check u_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .issue          (issue),
  .token_parity   (token_parity),
  .slot           (slot),
  .spacing_done   (spacing_done),
  .slot_pass_end  (slot_pass_end),
  .token_pass_end (token_pass_end),
  .token_first    (token_first)
);
