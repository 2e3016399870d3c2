// Region control of a tile
//
// The dispatch matches the record in the compare stage against the open
// regions, allocates analyzers, keeps a skip mark for every region number and
// queues the closed analyzers and skipped regions for the engine in the order of
// their last fails. It holds the record only while it would open a region with
// no analyzer free and one closed, or would end a region with the close queue
// full. An analyzer is free for a record stored on the edge at which the
// engine copies it.
// The region compares and the skip mark lookup are registered as the record
// enters the compare stage, like the analyzers' matches.
module bira_dispatch #(
  parameter REGIONS = 2
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire                    record_valid,
  output wire                    record_ready,
  input  wire                    record_last,
  input  wire [6:0]              record_region,
  input  wire                    next_load,
  input  wire [6:0]              next_region,
  output wire [REGIONS-1:0]      select,
  output wire [REGIONS-1:0]      clear,
  input  wire [REGIONS*1349-1:0] images,
  output wire                    load_valid,
  input  wire                    load_ready,
  output wire                    load_skip,
  output wire [6:0]              load_region,
  output reg  [1348:0]           load_image
);

  localparam DEPTH = REGIONS + 2;
  localparam TOKEN = REGIONS + 8;
  localparam [2:0] FULL = DEPTH[2:0];

  integer analyzer;
  genvar index;

  // analyzer states (free when neither open nor closed, or copied at this edge)
  wire [REGIONS-1:0] opened;
  wire [REGIONS-1:0] closed;
  wire [REGIONS-1:0] holds_region;
  wire [REGIONS-1:0] free = (~opened & ~closed) | clear;
  wire [REGIONS-1:0] first_free = free & (~free + 1'b1);

  // Registered region compares and skip mark
  // The record ahead may open an analyzer or set or clear a mark on the edge
  // that loads this one, after this one was compared. Nothing else changes a
  // region register or a mark while the record waits, so those two cases take
  // the record-to-record compare instead.
  wire [127:0]       skip_mark;
  wire [REGIONS-1:0] region_compare;
  wire [REGIONS-1:0] region_write;
  wire               mark_set;
  wire               mark_clear;
  wire               compare_clk;
  reg  [REGIONS-1:0] region_match_held;
  reg                mark_held;
  reg                same_region;
  reg  [REGIONS-1:0] opened_before;
  reg                marked_before;
  reg                unmarked_before;

  bira_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always @(posedge compare_clk) begin
    region_match_held <= region_compare;
    mark_held <= skip_mark[next_region];
    same_region <= next_region == record_region;
  end

  always @(posedge clk) begin
    opened_before <= {REGIONS{rst_n}} & (next_load ? region_write : opened_before);
    marked_before <= rst_n & (next_load ? mark_set : marked_before);
    unmarked_before <= rst_n & (next_load ? mark_clear : unmarked_before);
  end

  wire [REGIONS-1:0] region_equal = (~opened_before & region_match_held) | (opened_before & {REGIONS{same_region}});

  // region rules
  wire marked = same_region ? (marked_before | (~unmarked_before & mark_held)) : mark_held;
  wire matched = |holds_region;
  wire unmatched = ~marked & ~matched;
  wire rule_open = unmatched & |free;
  wire rule_wait = unmatched & ~|free & |closed;
  wire rule_skip = unmatched & ~|free & ~|closed;
  wire ends = record_last & ~rule_wait;
  wire queue_full;

  assign record_ready = ~rule_wait & ~(ends & queue_full);

  wire take = record_valid & record_ready;
  wire push = take & ends;
  assign mark_set = take & rule_skip & ~record_last;
  assign mark_clear = take & marked & record_last;
  wire [REGIONS-1:0] destination = holds_region | ({REGIONS{rule_open}} & first_free);

  assign select = {REGIONS{take}} & destination;

  // close queue head: skip flag, one-hot analyzer and region number
  wire [TOKEN-1:0]   head;
  wire               head_skip = head[TOKEN-1];
  wire [REGIONS-1:0] head_analyzer = head[TOKEN-2:7];
  wire               pop = load_valid & load_ready;

  assign load_skip = head_skip;
  assign load_region = head[6:0];

  // analyzers
  generate
    for (index = 0; index < REGIONS; index = index + 1) begin : g_state
      wire state_clk;
      wire region_clk;
      reg       open_state;
      reg       closed_state;
      reg [6:0] region;

      assign clear[index] = pop & head_analyzer[index];

      bira_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (~rst_n | select[index] | clear[index]),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
      );

      // a copy makes the analyzer free, a record opens or closes it
      always @(posedge state_clk) begin
        open_state <= rst_n & select[index] & ~record_last;
        closed_state <= rst_n & select[index] & record_last;
      end

      assign region_write[index] = select[index] & rule_open;

      bira_clock_gate u_region_gate (
        .clk         (clk),
        .enable      (region_write[index]),
        .test_enable (scan_en),
        .gated_clk   (region_clk)
      );

      always @(posedge region_clk) begin
        region <= record_region;
      end

      assign opened[index] = open_state;
      assign closed[index] = closed_state;
      assign region_compare[index] = region == next_region;
      assign holds_region[index] = open_state & region_equal[index];
    end
  endgenerate

  // skip marks, eight to a clock gate
  wire [7:0] mark_select = 8'd1 << record_region[2:0];

  generate
    for (index = 0; index < 16; index = index + 1) begin : g_mark
      wire mark_clk;
      reg [7:0] marks;

      bira_clock_gate u_mark_gate (
        .clk         (clk),
        .enable      (~rst_n | ((mark_set | mark_clear) & (record_region[6:3] == index))),
        .test_enable (scan_en),
        .gated_clk   (mark_clk)
      );

      always @(posedge mark_clk) begin
        marks <= {8{rst_n}} & ((mark_select & {8{mark_set}}) | (~mark_select & marks));
      end

      assign skip_mark[8*index +: 8] = marks;
    end
  endgenerate

  // Close queue as a shift register, so the head comes straight from flops and
  // drives the image select without a read multiplexer.
  reg  [2:0] count;
  wire [2:0] write_position = pop ? count - 3'd1 : count;
  wire [TOKEN-1:0] token = {marked | rule_skip, destination, record_region};
  wire [DEPTH*TOKEN+TOKEN-1:0] slots;

  assign slots[DEPTH*TOKEN +: TOKEN] = {TOKEN{1'b0}};

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_slot
      wire slot_clk;
      wire fill = push & (write_position == index);
      reg [TOKEN-1:0] value;

      bira_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (fill | (pop & (count > index))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        value <= fill ? token : slots[(index+1)*TOKEN +: TOKEN];
      end

      assign slots[index*TOKEN +: TOKEN] = value;
    end
  endgenerate

  assign head = slots[TOKEN-1:0];

  // token count
  wire count_clk;

  bira_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (~rst_n | push | pop),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    count <= {3{rst_n}} & (count + {2'd0, push} - {2'd0, pop});
  end

  assign queue_full = (count == FULL);
  assign load_valid = (count != 3'd0);

  // Image of the head analyzer. The engine ignores the image of a skipped
  // region, so a single analyzer needs no select.
  always @(*) begin
    load_image = images[1348:0] & {1349{head_analyzer[0] | (REGIONS == 1)}};
    for (analyzer = 1; analyzer < REGIONS; analyzer = analyzer + 1) begin
      load_image = load_image | (images[1349*analyzer +: 1349] & {1349{head_analyzer[analyzer]}});
    end
  end

endmodule
