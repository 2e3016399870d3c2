// Clock selection and reset synchronizers of the top level
module bira_test_ctrl (
  input  wire       clk,
  input  wire       apb_pclk,
  input  wire       scan_clk,
  input  wire       test_mode,
  input  wire       rst_n,
  input  wire       apb_presetn,
  output wire       core_clk,
  output wire       apb_clk,
  output wire       core_rst_n,
  output wire       apb_rst_n,
  output wire [7:0] tile_rst_n
);

  // clock muxes, the top logic is scan group 0
  bira_clock_mux u_core_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  bira_clock_mux u_apb_clock_mux (
    .functional_clk (apb_pclk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (apb_clk)
  );

  // reset synchronizers
  bira_sync u_core_reset_sync (
    .clk   (core_clk),
    .clear (1'b0),
    .d     (rst_n),
    .q     (core_rst_n)
  );

  bira_sync u_apb_reset_sync (
    .clk   (apb_clk),
    .clear (1'b0),
    .d     (apb_presetn),
    .q     (apb_rst_n)
  );

  // One flop per tile, placed beside it, so the tiles leave reset one edge
  // after the top logic. Each flop is kept on its own because synthesis would
  // otherwise merge all eight into one.
  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile_reset
      reg tile_reset;

      (* keep *)
      always @(posedge core_clk) begin
        tile_reset <= core_rst_n;
      end

      assign tile_rst_n[tile] = tile_reset;
    end
  endgenerate

endmodule
