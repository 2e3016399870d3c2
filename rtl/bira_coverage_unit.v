// Coverage unit for one ordering of three R and three C slots.
// In cycle 1 the unit ORs the match flags of its pivot lines and runs the
// slot 4 stage, in cycle 2 it runs the slot 5 stage. A stage takes the first
// stored fail left uncovered and adds that fail's row or column by the
// slot's letter, so a stage only needs one match triangle.
module bira_coverage_unit #(
  parameter [47:0] SLOTS = "RRRCCC"
) (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         cover_phase,
  input  wire         complete_phase,
  input  wire [23:0]  entry_valid,
  // The letters select half of the flags and one triangle per stage, so the
  // rest of these inputs stays unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [143:0] pivot_row_match,
  input  wire [143:0] pivot_col_match,
  input  wire [275:0] tri_row,
  input  wire [275:0] tri_col,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         slot4_active,
  input  wire         slot5_active,
  output reg  [4:0]   slot4_fail,
  output reg          slot4_added,
  output reg  [4:0]   slot5_fail,
  output reg          slot5_added,
  output reg          success
);

  // Slot 0 is the leftmost character of SLOTS.
  localparam SLOT4_ROW = SLOTS[15:8] == "R";
  localparam SLOT5_ROW = SLOTS[7:0] == "R";

  function [4:0] index_of;
    input [23:0] onehot;
    integer index;
    begin
      index_of = 5'd0;
      for (index = 0; index < 24; index = index + 1) begin
        if (onehot[index]) begin
          index_of = index_of | index[4:0];
        end
      end
    end
  endfunction

  // Pivot lines, ORed in halves of three slots, so that units with the same
  // three letters share the gates once the engine is flattened.
  wire [143:0] line_flags;
  wire [23:0]  pivot_covered;

  genvar fail;
  genvar pivot;
  for (fail = 0; fail < 24; fail = fail + 1) begin : g_fail
    for (pivot = 0; pivot < 6; pivot = pivot + 1) begin : g_pivot
      if (SLOTS[47-8*pivot -: 8] == "R") begin : g_row
        assign line_flags[6*fail+pivot] = pivot_row_match[6*fail+pivot];
      end else begin : g_col
        assign line_flags[6*fail+pivot] = pivot_col_match[6*fail+pivot];
      end
    end
    assign pivot_covered[fail] = (|line_flags[6*fail +: 3]) | (|line_flags[6*fail+3 +: 3]);
  end

  wire [23:0] pivot_open = entry_valid & ~pivot_covered;

  // slot 4 stage
  wire [23:0] slot4_first;
  wire        slot4_found;
  wire [23:0] slot4_covered;

  bira_first_set #(
    .WIDTH (24)
  ) u_slot4_first (
    .enable     (slot4_active),
    .candidates (pivot_open),
    .first      (slot4_first),
    .found      (slot4_found)
  );

  bira_line_cover u_slot4_line (
    .first    (slot4_first),
    .triangle (SLOT4_ROW ? tri_row : tri_col),
    .covered  (slot4_covered)
  );

  // cycle 1 register
  wire        cover_clk;
  reg  [23:0] slot4_open;

  bira_clock_gate u_cover_gate (
    .clk         (clk),
    .enable      (cover_phase),
    .test_enable (scan_en),
    .gated_clk   (cover_clk)
  );

  always @(posedge cover_clk) begin
    slot4_open <= pivot_open & ~slot4_covered;
    slot4_fail <= index_of(slot4_first);
    slot4_added <= slot4_found;
  end

  // slot 5 stage
  wire [23:0] slot5_first;
  wire        slot5_found;
  wire [23:0] slot5_covered;

  bira_first_set #(
    .WIDTH (24)
  ) u_slot5_first (
    .enable     (slot5_active),
    .candidates (slot4_open),
    .first      (slot5_first),
    .found      (slot5_found)
  );

  bira_line_cover u_slot5_line (
    .first    (slot5_first),
    .triangle (SLOT5_ROW ? tri_row : tri_col),
    .covered  (slot5_covered)
  );

  // cycle 2 register
  wire complete_clk;

  bira_clock_gate u_complete_gate (
    .clk         (clk),
    .enable      (complete_phase),
    .test_enable (scan_en),
    .gated_clk   (complete_clk)
  );

  always @(posedge complete_clk) begin
    slot5_fail <= index_of(slot5_first);
    slot5_added <= slot5_found;
    success <= ~|(slot4_open & ~slot5_covered);
  end

endmodule
