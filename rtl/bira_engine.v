// Shared evaluation engine of a tile.
// A closed region is copied into the closing register and the twenty
// coverage units evaluate it over cycles 1 and 2. In cycle 3 the lowest
// successful unit, or the fallback for three pivots or fewer, gives the line
// of each slot and whether it takes a spare row or column, and these are
// registered. Cycle 3 repeats until that register has room. In cycle 4 the
// lines are packed into the result word while the units already evaluate the
// next region.
module bira_engine (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          load_valid,
  output wire          load_ready,
  input  wire          load_skip,
  input  wire [6:0]    load_region,
  input  wire [1348:0] load_image,
  output wire          result_valid,
  input  wire          result_ready,
  output wire [63:0]   result
);

  // Unit u holds the letters of slots 0 to 5, slot 0 leftmost.
  localparam [959:0] UNIT_SLOTS = {
    "RRRCCC", "RRCRCC", "RRCCRC", "RRCCCR", "RCRRCC",
    "RCRCRC", "RCRCCR", "RCCRRC", "RCCRCR", "RCCCRR",
    "CRRRCC", "CRRCRC", "CRRCCR", "CRCRRC", "CRCRCR",
    "CRCCRR", "CCRRRC", "CCRRCR", "CCRCRR", "CCCRRR"
  };

  localparam [2:0] NOT_ANALYZED = 3'd4;
  localparam [2:0] UNREPAIRABLE = 3'd3;

  // phases
  reg cover_phase;
  reg complete_phase;
  reg select_phase;
  reg pack_valid;

  wire pack_ready = ~pack_valid | result_ready;

  assign load_ready = rst_n & ~cover_phase & ~complete_phase & (~select_phase | pack_ready);
  assign result_valid = rst_n & pack_valid;

  wire load = load_valid & load_ready;
  wire pack_load = select_phase & pack_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      cover_phase <= 1'b0;
      complete_phase <= 1'b0;
      select_phase <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      cover_phase <= load;
      complete_phase <= cover_phase;
      select_phase <= complete_phase | (select_phase & ~pack_ready);
      pack_valid <= pack_load | (pack_valid & ~result_ready);
    end
  end

  // closing register
  wire [2:0] load_pivot_count = load_image[1250:1248];
  wire [5:0] load_pivot_exists;

  assign load_pivot_exists[0] = load_pivot_count >= 3'd1;
  assign load_pivot_exists[1] = load_pivot_count >= 3'd2;
  assign load_pivot_exists[2] = load_pivot_count >= 3'd3;
  assign load_pivot_exists[3] = load_pivot_count >= 3'd4;
  assign load_pivot_exists[4] = load_pivot_count >= 3'd5;
  assign load_pivot_exists[5] = load_pivot_count >= 3'd6;

  reg [23:0]  entry_valid;
  reg [239:0] entry_row;
  reg [143:0] entry_col;
  reg [143:0] pivot_row_match;
  reg [143:0] pivot_col_match;
  reg [275:0] tri_row;
  reg [275:0] tri_col;
  reg [5:0]   pivot_exists;
  reg [59:0]  pivot_row;
  reg [35:0]  pivot_col;
  reg [2:0]   closed_status;
  reg [6:0]   region;

  // One gate per field group keeps each gated clock tree local.
  wire entry_clk;
  wire match_clk;
  wire triangle_clk;
  wire pivot_clk;

  bira_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  bira_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  bira_clock_gate u_triangle_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (triangle_clk)
  );

  bira_clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (pivot_clk)
  );

  always @(posedge entry_clk) begin
    entry_valid <= load_image[23:0];
    entry_row <= load_image[263:24];
    entry_col <= load_image[407:264];
  end

  always @(posedge match_clk) begin
    pivot_row_match <= load_image[551:408];
    pivot_col_match <= load_image[695:552];
  end

  always @(posedge triangle_clk) begin
    tri_row <= load_image[971:696];
    tri_col <= load_image[1247:972];
  end

  always @(posedge pivot_clk) begin
    pivot_exists <= load_pivot_exists;
    pivot_row <= load_image[1310:1251];
    pivot_col <= load_image[1346:1311];
    closed_status <= load_skip ? NOT_ANALYZED : {1'b0, load_image[1348:1347]};
    region <= load_region;
  end

  // coverage units
  wire [19:0] unit_success;
  wire [19:0] unit_slot4_added;
  wire [19:0] unit_slot5_added;
  wire [99:0] unit_slot4_fail;
  wire [99:0] unit_slot5_fail;

  genvar unit;
  for (unit = 0; unit < 20; unit = unit + 1) begin : g_unit
    bira_coverage_unit #(
      .SLOTS (UNIT_SLOTS[959-48*unit -: 48])
    ) u_unit (
      .clk             (clk),
      .scan_en         (scan_en),
      .cover_phase     (cover_phase),
      .complete_phase  (complete_phase),
      .entry_valid     (entry_valid),
      .pivot_row_match (pivot_row_match),
      .pivot_col_match (pivot_col_match),
      .tri_row         (tri_row),
      .tri_col         (tri_col),
      .slot4_active    (~pivot_exists[4]),
      .slot5_active    (~pivot_exists[5]),
      .slot4_fail      (unit_slot4_fail[5*unit +: 5]),
      .slot4_added     (unit_slot4_added[unit]),
      .slot5_fail      (unit_slot5_fail[5*unit +: 5]),
      .slot5_added     (unit_slot5_added[unit]),
      .success         (unit_success[unit])
    );
  end

  // winning unit
  wire [19:0] winner;
  wire        unit_found;

  bira_first_set #(
    .WIDTH (20)
  ) u_winner (
    .enable     (1'b1),
    .candidates (unit_success),
    .first      (winner),
    .found      (unit_found)
  );

  wire [5:0] winner_row_slots;

  genvar slot;
  for (slot = 0; slot < 6; slot = slot + 1) begin : g_letter
    wire [19:0] row_units;
    for (unit = 0; unit < 20; unit = unit + 1) begin : g_unit
      assign row_units[unit] = UNIT_SLOTS[959-48*unit-8*slot -: 8] == "R";
    end
    assign winner_row_slots[slot] = |(winner & row_units);
  end

  function [4:0] winner_index;
    input [19:0] onehot;
    input [99:0] indices;
    integer index;
    begin
      winner_index = 5'd0;
      for (index = 0; index < 20; index = index + 1) begin
        winner_index = winner_index | (indices[5*index +: 5] & {5{onehot[index]}});
      end
    end
  endfunction

  wire [4:0] slot4_fail = winner_index(winner, unit_slot4_fail);
  wire [4:0] slot5_fail = winner_index(winner, unit_slot5_fail);
  wire       slot4_added = |(winner & unit_slot4_added);
  wire       slot5_added = |(winner & unit_slot5_added);

  // completion lines of the winner
  function [15:0] entry_line;
    input [4:0]   index;
    input [239:0] rows;
    input [143:0] cols;
    integer fail;
    begin
      entry_line = 16'd0;
      for (fail = 0; fail < 24; fail = fail + 1) begin
        if (index == fail[4:0]) begin
          entry_line = entry_line | {rows[10*fail +: 10], cols[6*fail +: 6]};
        end
      end
    end
  endfunction

  wire [15:0] slot4_line = entry_line(slot4_fail, entry_row, entry_col);
  wire [15:0] slot5_line = entry_line(slot5_fail, entry_row, entry_col);

  // line of each slot
  wire [59:0] slot_row;
  wire [35:0] slot_col;

  assign slot_row[39:0] = pivot_row[39:0];
  assign slot_row[49:40] = pivot_exists[4] ? pivot_row[49:40] : slot4_line[15:6];
  assign slot_row[59:50] = pivot_exists[5] ? pivot_row[59:50] : slot5_line[15:6];
  assign slot_col[23:0] = pivot_col[23:0];
  assign slot_col[29:24] = pivot_exists[4] ? pivot_col[29:24] : slot4_line[5:0];
  assign slot_col[35:30] = pivot_exists[5] ? pivot_col[35:30] : slot5_line[5:0];

  wire [5:0] slot_used = {pivot_exists[5] | slot5_added, pivot_exists[4] | slot4_added, pivot_exists[3:0]};

  // The fallback gives every pivot both lines, and p <= 3 leaves them in
  // slots 0 to 2.
  wire analyzed = closed_status == 3'd0;
  wire repaired = analyzed & unit_found;
  wire fallback = analyzed & ~unit_found & ~pivot_exists[3];

  wire [5:0] row_lines = ({6{repaired}} & slot_used & winner_row_slots) | ({6{fallback}} & pivot_exists);
  wire [5:0] col_lines = ({6{repaired}} & slot_used & ~winner_row_slots) | ({6{fallback}} & pivot_exists);

  // packing: bit 6*spare + slot is set when the slot's line fills that spare
  function [17:0] spare_picks;
    input [5:0] lines;
    integer index;
    reg seen_one;
    reg seen_two;
    begin
      spare_picks = 18'd0;
      seen_one = 1'b0;
      seen_two = 1'b0;
      for (index = 0; index < 6; index = index + 1) begin
        spare_picks[index] = lines[index] & ~seen_one;
        spare_picks[6+index] = lines[index] & seen_one & ~seen_two;
        spare_picks[12+index] = lines[index] & seen_two;
        seen_two = seen_two | (seen_one & lines[index]);
        seen_one = seen_one | lines[index];
      end
    end
  endfunction

  function [10:0] spare_row;
    input [5:0]  picks;
    input [59:0] rows;
    integer index;
    begin
      spare_row = {|picks, 10'd0};
      for (index = 0; index < 6; index = index + 1) begin
        spare_row[9:0] = spare_row[9:0] | (rows[10*index +: 10] & {10{picks[index]}});
      end
    end
  endfunction

  function [6:0] spare_col;
    input [5:0]  picks;
    input [35:0] cols;
    integer index;
    begin
      spare_col = {|picks, 6'd0};
      for (index = 0; index < 6; index = index + 1) begin
        spare_col[5:0] = spare_col[5:0] | (cols[6*index +: 6] & {6{picks[index]}});
      end
    end
  endfunction

  wire [2:0] status = ~analyzed ? closed_status :
                      (unit_found | ~pivot_exists[3]) ? 3'd0 : UNREPAIRABLE;

  // Packing register
  // Holds everything the packing reads, so the closing register can take the
  // next region on the edge that loads it.
  wire pack_clk;

  bira_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_load),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  reg [59:0] pack_slot_row;
  reg [35:0] pack_slot_col;
  reg [5:0]  pack_row_lines;
  reg [5:0]  pack_col_lines;
  reg [2:0]  pack_status;
  reg [6:0]  pack_region;

  always @(posedge pack_clk) begin
    pack_slot_row <= slot_row;
    pack_slot_col <= slot_col;
    pack_row_lines <= row_lines;
    pack_col_lines <= col_lines;
    pack_status <= status;
    pack_region <= region;
  end

  // result word
  wire [17:0] row_picks = spare_picks(pack_row_lines);
  wire [17:0] col_picks = spare_picks(pack_col_lines);

  assign result = {
    pack_region,
    pack_status,
    spare_row(row_picks[5:0], pack_slot_row),
    spare_row(row_picks[11:6], pack_slot_row),
    spare_row(row_picks[17:12], pack_slot_row),
    spare_col(col_picks[5:0], pack_slot_col),
    spare_col(col_picks[11:6], pack_slot_col),
    spare_col(col_picks[17:12], pack_slot_col)
  };

endmodule
