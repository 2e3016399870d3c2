// One-hot of the lowest set candidate, built as a two-level prefix
module bira_first_set #(
  parameter WIDTH = 24
) (
  input  wire             enable,
  input  wire [WIDTH-1:0] candidates,
  output wire [WIDTH-1:0] first,
  output wire             found
);

  // WIDTH must be a multiple of four
  localparam GROUPS = WIDTH / 4;

  wire [GROUPS-1:0] group_any;
  wire [GROUPS-1:0] group_earlier;
  wire [WIDTH-1:0]  earlier;

  genvar group;
  genvar bit_index;

  // group summaries
  for (group = 0; group < GROUPS; group = group + 1) begin : g_group
    assign group_any[group] = |candidates[4*group +: 4];

    if (group == 0) begin : g_head
      assign group_earlier[group] = 1'b0;
    end else begin : g_tail
      assign group_earlier[group] = |group_any[group-1:0];
    end
  end

  // earlier candidates of each bit
  for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
    if (bit_index % 4 == 0) begin : g_lead
      assign earlier[bit_index] = group_earlier[bit_index/4];
    end else begin : g_inner
      assign earlier[bit_index] = group_earlier[bit_index/4] | (|candidates[bit_index-bit_index%4 +: bit_index%4]);
    end
  end

  assign first = candidates & ~earlier & {WIDTH{enable}};
  assign found = enable & (|group_any);

endmodule
