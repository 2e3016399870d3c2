// Lane tile: input stage, compare stage, analyzers, dispatch, engine and result stage
//
// Records enter through a two-entry input stage and a two-entry compare stage.
// As a record moves into the compare stage, every analyzer compares it with its
// stored fails and pivots and registers the matches. From the compare stage the
// dispatch hands the record to an analyzer or skips its region while the
// analyzers decide in parallel what to store. Closed regions queue for the
// shared engine, whose results leave through a two-entry result stage. Both data
// ports are registered at the tile edge and held closed while scan_en is high.
module bira_tile #(
  parameter REGIONS = 2
) (
  input  wire        clk,
  input  wire        scan_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        fail_valid,
  input  wire [23:0] fail_data,
  output wire        fail_ready,
  output wire        res_valid,
  output wire [63:0] res_data,
  input  wire        res_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1:0]  scan_out
);

  // scan chains are stitched in the flow
  assign scan_out = 2'b00;

  // tile clock
  wire core_clk;

  bira_clock_mux u_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  // Core reset
  // Registered at the tile edge like the data ports, so that it reaches the clock gate enables
  // from a flop and not from the port budget.
  reg reset_n;

  always @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // input stage
  wire        input_ready;
  wire        input_valid;
  wire        compare_ready;
  wire [23:0] input_record;

  bira_skid_buffer #(
    .WIDTH (24)
  ) u_input_stage (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (fail_valid),
    .in_ready  (input_ready),
    .in_data   (fail_data),
    .out_valid (input_valid),
    .out_ready (compare_ready),
    .out_data  (input_record),
    .next_load (),
    .next_data ()
  );

  // Compare stage
  // The analyzers register their match vectors on the edge that loads this
  // stage's main entry, from the record it loads, so the store decision starts
  // from flops and not from the record's fanout to 60 comparators.
  wire        record_valid;
  wire        record_ready;
  wire [23:0] record;
  wire        compare_load;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [23:0] compare_record;
  /* verilator lint_on UNUSEDSIGNAL */

  bira_skid_buffer #(
    .WIDTH (24)
  ) u_compare_stage (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (input_valid),
    .in_ready  (compare_ready),
    .in_data   (input_record),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  (record),
    .next_load (compare_load),
    .next_data (compare_record)
  );

  // Only the port is closed during shift. Forcing the stage's load enables low
  // as well would stop its clock gates in the timer, which then sees the chain
  // flops behind them as unclocked; in shift every flop takes its scan input anyway.
  assign fail_ready = input_ready & ~scan_en;

  // region control
  wire [REGIONS-1:0]      select;
  wire [REGIONS-1:0]      clear;
  wire [REGIONS*1349-1:0] images;
  wire                    load_valid;
  wire                    load_ready;
  wire                    load_skip;
  wire [6:0]              load_region;
  wire [1348:0]           load_image;

  bira_dispatch #(
    .REGIONS (REGIONS)
  ) u_dispatch (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_last   (record[23]),
    .record_region (record[22:16]),
    .next_load     (compare_load),
    .next_region   (compare_record[22:16]),
    .select        (select),
    .clear         (clear),
    .images        (images),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_skip     (load_skip),
    .load_region   (load_region),
    .load_image    (load_image)
  );

  // analyzers
  genvar index;
  generate
    for (index = 0; index < REGIONS; index = index + 1) begin : g_analyzer
      bira_analyzer u_analyzer (
        .clk       (core_clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .fail_row  (record[15:6]),
        .fail_col  (record[5:0]),
        .next_load (compare_load),
        .next_row  (compare_record[15:6]),
        .next_col  (compare_record[5:0]),
        .select    (select[index]),
        .clear     (clear[index]),
        .image     (images[1349*index +: 1349])
      );
    end
  endgenerate

  // engine
  wire        result_valid;
  wire        result_ready;
  wire [63:0] result;

  bira_engine u_engine (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_skip    (load_skip),
    .load_region  (load_region),
    .load_image   (load_image),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result       (result)
  );

  // result stage
  wire result_out_valid;

  bira_skid_buffer #(
    .WIDTH (64)
  ) u_result_stage (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   (result),
    .out_valid (result_out_valid),
    .out_ready (res_ready & ~scan_en),
    .out_data  (res_data),
    .next_load (),
    .next_data ()
  );

  assign res_valid = result_out_valid & ~scan_en;

endmodule
