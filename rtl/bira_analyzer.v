// Fail store of one open region
//
// The analyzer keeps up to 24 fails of its region with their pivot match flags,
// the upper triangles of the fail-to-fail row and column match matrices, and a
// per-entry count of the fails on each line. Each record is compared against
// every stored fail and pivot as it enters the tile's compare stage, and the
// matches are registered. In the next cycle they give the drop, pivot and status
// decision, which is written at the following edge when the dispatch selects
// this analyzer. The clear input empties the store at the edge the engine copies
// its image, and every field of a missing entry or pivot then reads zero. The
// dispatch may select the analyzer on that edge for a record that opens a new
// region: the record is then decided against an empty store and written as the
// first entry and pivot.
module bira_analyzer (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [9:0]    fail_row,
  input  wire [5:0]    fail_col,
  input  wire          next_load,
  input  wire [9:0]    next_row,
  input  wire [5:0]    next_col,
  input  wire          select,
  input  wire          clear,
  output wire [1348:0] image
);

  // store contents, flattened from the entry and pivot groups
  wire [23:0]  entry_valid;
  wire [239:0] entry_rows;
  wire [143:0] entry_cols;
  wire [143:0] row_flags;
  wire [143:0] col_flags;
  wire [23:0]  row_count_low;
  wire [23:0]  row_count_high;
  wire [23:0]  col_count_low;
  wire [23:0]  col_count_high;
  wire [275:0] row_pairs;
  wire [275:0] col_pairs;
  wire [5:0]   pivot_valid;
  wire [59:0]  pivot_rows;
  wire [35:0]  pivot_cols;
  reg  [1:0]   status;

  // The tile's reset is registered once more here. The tile's copy sits on the
  // port registers' late clock branch, and into some sixty gate enables, whose
  // clock arrives early, it missed setup. The store is wiped one edge after the
  // rest of the tile, while the stages in front are still in reset.
  reg local_rst_n;

  always @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // A clear or reset opens every gate and writes zeros through the normal write
  // paths, so the data flops need no reset of their own.
  wire wipe = clear | ~local_rst_n;

  // comparators, on the record entering the compare stage
  wire [23:0] row_compare;
  wire [23:0] col_compare;
  wire [5:0]  pivot_row_compare;
  wire [5:0]  pivot_col_compare;

  genvar index;
  generate
    for (index = 0; index < 24; index = index + 1) begin : g_compare
      assign row_compare[index] = entry_valid[index] & (entry_rows[10*index +: 10] == next_row);
      assign col_compare[index] = entry_valid[index] & (entry_cols[6*index +: 6] == next_col);
    end
    for (index = 0; index < 6; index = index + 1) begin : g_pivot_compare
      assign pivot_row_compare[index] = pivot_valid[index] & (pivot_rows[10*index +: 10] == next_row);
      assign pivot_col_compare[index] = pivot_valid[index] & (pivot_cols[6*index +: 6] == next_col);
    end
  endgenerate

  // registered matches, loaded with the compare stage's main entry
  wire       match_clk;
  reg [23:0] row_match_held;
  reg [23:0] col_match_held;
  reg [5:0]  pivot_row_match_held;
  reg [5:0]  pivot_col_match_held;
  reg        same_row;
  reg        same_col;

  bira_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always @(posedge match_clk) begin
    row_match_held <= row_compare;
    col_match_held <= col_compare;
    pivot_row_match_held <= pivot_row_compare;
    pivot_col_match_held <= pivot_col_compare;
    same_row <= next_row == fail_row;
    same_col <= next_col == fail_col;
  end

  // The record that leaves the compare stage on the edge that loads the next one
  // may be written at that edge, after the next one was compared. Nothing else is
  // written while a record waits in the stage, so that entry (the newest) and, if
  // it became one, the newest pivot take their match from the record-to-record
  // compare instead. A clear after the compare is caught by the valid bits; a
  // clear that also writes a new region's first record (renewed) leaves that
  // entry valid, so its registered match, taken against the region copied out,
  // is masked and only the record-to-record compare counts.
  reg written;
  reg written_pivot;
  reg renewed;
  wire write;
  wire write_pivot;

  always @(posedge clk) begin
    written <= local_rst_n & (next_load ? write : written);
    written_pivot <= local_rst_n & (next_load ? write_pivot : written_pivot);
    renewed <= local_rst_n & (next_load ? clear & select : renewed);
  end

  wire [23:0] newest_entry = entry_valid & ~{1'b0, entry_valid[23:1]} & {24{written}};
  wire [5:0]  newest_pivot = pivot_valid & ~{1'b0, pivot_valid[5:1]} & {6{written_pivot}};

  wire [23:0] held_entry = entry_valid & ~{24{renewed}};
  wire [5:0]  held_pivot = pivot_valid & ~{6{renewed}};
  wire [23:0] row_match = (row_match_held & held_entry) | (newest_entry & {24{same_row}});
  wire [23:0] col_match = (col_match_held & held_entry) | (newest_entry & {24{same_col}});
  wire [5:0]  pivot_row_match = (pivot_row_match_held & held_pivot) | (newest_pivot & {6{same_row}});
  wire [5:0]  pivot_col_match = (pivot_col_match_held & held_pivot) | (newest_pivot & {6{same_col}});

  // drop, pivot and status decision; on a clear the store counts as empty
  wire duplicate = |(row_match & col_match);
  wire row_full = |(row_match & row_count_low & row_count_high);
  wire col_full = |(col_match & col_count_low & col_count_high);
  wire pivot_free = clear | (~|pivot_row_match & ~|pivot_col_match);
  wire accepted = clear | ((status == 2'd0) & ~duplicate & ~row_full & ~col_full);
  wire too_many_pivots = pivot_free & pivot_valid[5] & ~clear;
  wire pivot_overflow = accepted & too_many_pivots;
  wire store_overflow = accepted & ~too_many_pivots & entry_valid[23] & ~clear;
  wire store = accepted & ~too_many_pivots & (~entry_valid[23] | clear);

  // Clock gates open on registered state alone: the next free entry and pivot,
  // the valid entries, and a clear or reset. A gate's clock arrives well ahead
  // of its flops, so its enable has no room for the select or the decision,
  // which reach only data inputs. A record that is not stored writes zeros into
  // the next entry, which stays invalid, and leaves every valid entry as it was.
  // On a clear every gate is open, so each entry and pivot writes only when it
  // is the one that takes the record: the first, or the next free one.
  assign write = select & store;
  assign write_pivot = write & pivot_free;
  wire        write_kept = write & ~clear;
  wire        write_pivot_kept = write_pivot & ~clear;
  wire [23:0] next_entry = {entry_valid[22:0], 1'b1} & ~entry_valid;
  wire [5:0]  next_pivot = {pivot_valid[4:0], 1'b1} & ~pivot_valid;
  wire [5:0]  target_pivot = clear ? 6'd1 : next_pivot;

  // Write data is zero unless the record is stored, and a wipe without a
  // record writes zeros too. The first entry and pivot take the record on a
  // clear; every other one writes only outside a clear.
  wire [9:0]  row_data = fail_row & {10{write}};
  wire [5:0]  col_data = fail_col & {6{write}};
  wire [9:0]  row_data_kept = fail_row & {10{write_kept}};
  wire [5:0]  col_data_kept = fail_col & {6{write_kept}};
  wire [9:0]  pivot_row_data = fail_row & {10{write_pivot}};
  wire [5:0]  pivot_col_data = fail_col & {6{write_pivot}};
  wire [9:0]  pivot_row_data_kept = fail_row & {10{write_pivot_kept}};
  wire [5:0]  pivot_col_data_kept = fail_col & {6{write_pivot_kept}};
  wire [23:0] row_pair_data = row_match & {24{write_kept}};
  wire [23:0] col_pair_data = col_match & {24{write_kept}};
  wire [5:0]  new_row_flags = (pivot_row_match & {6{~clear}}) | ({6{pivot_free}} & target_pivot);
  wire [5:0]  new_col_flags = (pivot_col_match & {6{~clear}}) | ({6{pivot_free}} & target_pivot);
  wire [5:0]  flag_column = {6{wipe}} | ({6{write_pivot}} & next_pivot);

  // line counts of a new entry (count minus one, all matching entries agree)
  wire       row_seen = |row_match & ~clear;
  wire       col_seen = |col_match & ~clear;
  wire [1:0] row_before = {|(row_match & row_count_high), |(row_match & row_count_low)};
  wire [1:0] col_before = {|(col_match & col_count_high), |(col_match & col_count_low)};
  wire [1:0] new_row_count = row_seen ? row_before + 2'd1 : 2'd0;
  wire [1:0] new_col_count = col_seen ? col_before + 2'd1 : 2'd0;

  // entries
  generate
    for (index = 0; index < 24; index = index + 1) begin : g_entry
      wire write_entry = index == 0 ? write & (next_entry[0] | clear) : write_kept & next_entry[index];
      wire write_valid = index == 0 ? write : write_kept;
      wire [9:0] row_write = index == 0 ? row_data : row_data_kept;
      wire [5:0] col_write = index == 0 ? col_data : col_data_kept;
      wire data_clk;
      wire flag_clk;
      reg       valid;
      reg [9:0] row;
      reg [5:0] col;
      reg [5:0] row_flag;
      reg [5:0] col_flag;
      reg [1:0] row_count;
      reg [1:0] col_count;

      bira_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (wipe | next_entry[index]),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      // The first entry is always either valid or the next one, so its flags would sit behind a
      // gate that never closes. They take the free clock, since a gate with its enable tied high
      // passes no edge in timing analysis and left them untimed and off the balanced tree.
      if (index == 0) begin : g_flag_free
        assign flag_clk = clk;
      end else begin : g_flag_gated
        bira_clock_gate u_flag_gate (
          .clk         (clk),
          .enable      (wipe | next_entry[index] | entry_valid[index]),
          .test_enable (scan_en),
          .gated_clk   (flag_clk)
        );
      end

      always @(posedge data_clk) begin
        valid <= write_valid;
        row <= row_write;
        col <= col_write;
      end

      // own row of flags on a write, one column on a new pivot
      always @(posedge flag_clk) begin
        row_flag <= write_entry ? new_row_flags : ((flag_column & {6{row_pair_data[index]}}) | (~flag_column & row_flag));
        col_flag <= write_entry ? new_col_flags : ((flag_column & {6{col_pair_data[index]}}) | (~flag_column & col_flag));
        row_count <= write_entry ? new_row_count : row_count + {1'b0, row_pair_data[index]};
        col_count <= write_entry ? new_col_count : col_count + {1'b0, col_pair_data[index]};
      end

      assign entry_valid[index] = valid;
      assign entry_rows[10*index +: 10] = row;
      assign entry_cols[6*index +: 6] = col;
      assign row_flags[6*index +: 6] = row_flag;
      assign col_flags[6*index +: 6] = col_flag;
      assign row_count_low[index] = row_count[0];
      assign row_count_high[index] = row_count[1];
      assign col_count_low[index] = col_count[0];
      assign col_count_high[index] = col_count[1];

      // triangle column of this entry, written with it
      if (index > 0) begin : g_pairs
        reg [index-1:0] row_pair;
        reg [index-1:0] col_pair;

        always @(posedge data_clk) begin
          row_pair <= row_pair_data[index-1:0];
          col_pair <= col_pair_data[index-1:0];
        end

        assign row_pairs[index*(index-1)/2 +: index] = row_pair;
        assign col_pairs[index*(index-1)/2 +: index] = col_pair;
      end
    end
  endgenerate

  // pivots
  generate
    for (index = 0; index < 6; index = index + 1) begin : g_pivot
      wire pivot_valid_write = index == 0 ? write_pivot : write_pivot_kept;
      wire [9:0] pivot_row_write = index == 0 ? pivot_row_data : pivot_row_data_kept;
      wire [5:0] pivot_col_write = index == 0 ? pivot_col_data : pivot_col_data_kept;
      wire pivot_clk;
      reg       valid;
      reg [9:0] row;
      reg [5:0] col;

      bira_clock_gate u_pivot_gate (
        .clk         (clk),
        .enable      (wipe | next_pivot[index]),
        .test_enable (scan_en),
        .gated_clk   (pivot_clk)
      );

      always @(posedge pivot_clk) begin
        valid <= pivot_valid_write;
        row <= pivot_row_write;
        col <= pivot_col_write;
      end

      assign pivot_valid[index] = valid;
      assign pivot_rows[10*index +: 10] = row;
      assign pivot_cols[6*index +: 6] = col;
    end
  endgenerate

  // status
  always @(posedge clk) begin
    status <= (status | ({store_overflow, pivot_overflow} & {2{select}})) & {2{~wipe}};
  end

  // pivot count from the thermometer of valid pivots
  wire [2:0] pivot_count;

  assign pivot_count[2] = pivot_valid[3];
  assign pivot_count[1] = (pivot_valid[1] & ~pivot_valid[3]) | pivot_valid[5];
  assign pivot_count[0] = (pivot_valid[0] & ~pivot_valid[1]) | (pivot_valid[2] & ~pivot_valid[3]) | (pivot_valid[4] & ~pivot_valid[5]);

  // image for the closing register
  assign image[23:0] = entry_valid;
  assign image[263:24] = entry_rows;
  assign image[407:264] = entry_cols;
  assign image[551:408] = row_flags;
  assign image[695:552] = col_flags;
  assign image[971:696] = row_pairs;
  assign image[1247:972] = col_pairs;
  assign image[1250:1248] = pivot_count;
  assign image[1310:1251] = pivot_rows;
  assign image[1346:1311] = pivot_cols;
  assign image[1348:1347] = status;

endmodule
