// ============================================================================
// dat_tile_square.sv : pipelined square of X, carry-save out
// ============================================================================
module dat_tile_square (
  input  logic        clk,
  input  logic [31:0] ones,
  input  logic        sign,
  output logic [63:0] sum_row,
  output logic [63:0] carry_row
);

  // The input is Y = X ^ sign, and |X| = Y + sign, so the square is
  // Y^2 + sign * (2Y + 1). No carry is propagated here: the partial products
  // are reduced by full adders to two rows. Every row is positive and the
  // total is at most 2^62, so no carry is lost at the top bit.

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // Row 0 holds the diagonal bits y[i] at weight 2i, rows 1 to 31 the
  // doubled cross products y[i] * y[j] (j > i) at weight i + j + 1, and rows
  // 32 and 33 the sign correction.
  localparam int LEVELS     = 8;
  localparam int FIRST_CUT  = 3;
  localparam int SECOND_CUT = 6;

  function automatic int rows_at(int level);
    int count;
    count = 34;
    for (int k = 0; k < level; k++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [63:0] tree   [0:LEVELS][0:33];
  logic [63:0] reduce [1:LEVELS][0:33];
  logic [63:0] first_staged  [0:rows_at(FIRST_CUT)-1];
  logic [63:0] second_staged [0:rows_at(SECOND_CUT)-1];

  for (genvar i = 0; i < 32; i++) begin : gen_diagonal
    assign tree[0][0][2*i]   = ones[i];
    assign tree[0][0][2*i+1] = 1'b0;
  end

  for (genvar i = 0; i < 31; i++) begin : gen_cross
    assign tree[0][i+1] = ones[i] ? (({32'd0, ones} >> (i + 1)) << (2 * i + 2)) : 64'd0;
  end

  assign tree[0][32] = sign ? {31'd0, ones, 1'b0} : 64'd0;
  assign tree[0][33] = {63'd0, sign};

  // ==========================================================================
  // Full-adder levels
  // ==========================================================================
  // Levels 1 to 3 (34 rows to 11) end in stage 1, levels 4 to 6 (11 rows to
  // 4) in stage 2 and levels 7 and 8 (4 rows to 2) in stage 3.
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [63:0] first;
      logic [63:0] second;
      logic [63:0] third;
      logic [63:0] majority;

      assign first    = tree[level][3*group];
      assign second   = tree[level][3*group+1];
      assign third    = tree[level][3*group+2];
      assign majority = (first & second) | (first & third) | (second & third);

      assign reduce[level+1][2*group]   = first ^ second ^ third;
      assign reduce[level+1][2*group+1] = {majority[62:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : gen_pass
      assign reduce[level+1][2*GROUPS+row-3*GROUPS] = tree[level][row];
    end

    if (level + 1 == FIRST_CUT) begin : gen_first_stage
      for (genvar row = 0; row < rows_at(FIRST_CUT); row++) begin : gen_register
        always_ff @(posedge clk) begin
          first_staged[row] <= reduce[FIRST_CUT][row];
        end

        assign tree[FIRST_CUT][row] = first_staged[row];
      end
    end else if (level + 1 == SECOND_CUT) begin : gen_second_stage
      for (genvar row = 0; row < rows_at(SECOND_CUT); row++) begin : gen_register
        always_ff @(posedge clk) begin
          second_staged[row] <= reduce[SECOND_CUT][row];
        end

        assign tree[SECOND_CUT][row] = second_staged[row];
      end
    end else if (level + 1 < LEVELS) begin : gen_wire
      for (genvar row = 0; row < rows_at(level + 1); row++) begin : gen_row
        assign tree[level+1][row] = reduce[level+1][row];
      end
    end
  end

  // ==========================================================================
  // Stage 3: output rows
  // ==========================================================================
  always_ff @(posedge clk) begin
    sum_row   <= reduce[LEVELS][0];
    carry_row <= reduce[LEVELS][1];
  end

endmodule
