// ============================================================================
// dat_tile_collar_stage.sv : BIST command register beside a group of collars
// ============================================================================
// The BIST controller stands in the south of the tile, and its command
// reached the landing buffer's collars in the north in one cycle, across the
// upper engine. One stage of this register stands beside each group of
// collars (the landing buffer, the output buffer, each engine), so that the
// long wire ends on one register and the fanout to the macros' pins starts
// from it. Every command bit is delayed by the same cycle, so the order of
// select, enable block, operations and clear at the collars is unchanged.
module dat_tile_collar_stage (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       collar_select_in,
  input  logic       enable_block_in,
  input  logic       command_valid_in,
  input  logic       command_write_in,
  input  logic       command_data_in,
  input  logic [7:0] command_addr_in,
  input  logic       command_clear_in,

  output logic       collar_select,
  output logic       enable_block,
  output logic       command_valid,
  output logic       command_write,
  output logic       command_data,
  output logic [7:0] command_addr,
  output logic       command_clear
);

  // The stages of the groups hold equal values, so each is kept apart from
  // the others: merged into one, they would bring the long wires back.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_select <= 1'b0;
      enable_block  <= 1'b0;
      command_valid <= 1'b0;
      command_clear <= 1'b0;
    end else begin
      collar_select <= collar_select_in;
      enable_block  <= enable_block_in;
      command_valid <= command_valid_in;
      command_clear <= command_clear_in;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    command_write <= command_write_in;
    command_data  <= command_data_in;
    command_addr  <= command_addr_in;
  end

endmodule
