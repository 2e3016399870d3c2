// Analyzer top level with its eight tiles
//
// Each fail lane passes a port stage and a spine stage on its way to its tile,
// and each tile's results wait in a two-entry buffer until the round-robin
// arbiter moves them to the output register. The counters watch both ports
// and are read from the APB domain through a toggle handshake.
module bira_top (
  input  wire           clk,
  input  wire           rst_n,
  input  wire [7:0]     fail_valid,
  output wire [7:0]     fail_ready,
  input  wire [191:0]   fail_data,
  output wire           res_valid,
  input  wire           res_ready,
  output wire [63:0]    res_data,
  output wire [2:0]     res_lane,
  input  wire           apb_pclk,
  input  wire           apb_presetn,
  input  wire           apb_psel,
  input  wire           apb_penable,
  input  wire           apb_pwrite,
  input  wire [11:0]    apb_paddr,
  input  wire [31:0]    apb_pwdata,
  input  wire [3:0]     apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]     apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [31:0]    apb_prdata,
  output wire           apb_pready,
  output wire           apb_pslverr,
  input  wire           test_mode,
  input  wire           scan_en,
  input  wire           scan_clk0,
  input  wire           scan_clk1,
  input  wire           scan_clk2,
  input  wire           scan_clk3,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [17:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [17:0]    scan_out
);

  // Must equal the tile's REGIONS, which the tiles use at their default.
  localparam REGIONS = 2;

  // clocks and resets
  wire       core_clk;
  wire       apb_clk;
  wire       core_rst_n;
  wire       apb_rst_n;
  wire [7:0] tile_rst_n;

  bira_test_ctrl u_test_ctrl (
    .clk         (clk),
    .apb_pclk    (apb_pclk),
    .scan_clk    (scan_clk0),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .apb_presetn (apb_presetn),
    .core_clk    (core_clk),
    .apb_clk     (apb_clk),
    .core_rst_n  (core_rst_n),
    .apb_rst_n   (apb_rst_n),
    .tile_rst_n  (tile_rst_n)
  );

  // lane pipes
  wire [7:0]   tile_fail_valid;
  wire [7:0]   tile_fail_ready;
  wire [191:0] tile_fail_data;

  bira_lane_pipe u_lane_pipe0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fail_valid (fail_valid[0]),
    .fail_ready (fail_ready[0]),
    .fail_data  (fail_data[23:0]),
    .tile_valid (tile_fail_valid[0]),
    .tile_ready (tile_fail_ready[0]),
    .tile_data  (tile_fail_data[23:0])
  );

  bira_lane_pipe u_lane_pipe1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fail_valid (fail_valid[1]),
    .fail_ready (fail_ready[1]),
    .fail_data  (fail_data[47:24]),
    .tile_valid (tile_fail_valid[1]),
    .tile_ready (tile_fail_ready[1]),
    .tile_data  (tile_fail_data[47:24])
  );

  bira_lane_pipe u_lane_pipe2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fail_valid (fail_valid[2]),
    .fail_ready (fail_ready[2]),
    .fail_data  (fail_data[71:48]),
    .tile_valid (tile_fail_valid[2]),
    .tile_ready (tile_fail_ready[2]),
    .tile_data  (tile_fail_data[71:48])
  );

  bira_lane_pipe u_lane_pipe3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fail_valid (fail_valid[3]),
    .fail_ready (fail_ready[3]),
    .fail_data  (fail_data[95:72]),
    .tile_valid (tile_fail_valid[3]),
    .tile_ready (tile_fail_ready[3]),
    .tile_data  (tile_fail_data[95:72])
  );

  bira_lane_pipe u_lane_pipe4 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fail_valid (fail_valid[4]),
    .fail_ready (fail_ready[4]),
    .fail_data  (fail_data[119:96]),
    .tile_valid (tile_fail_valid[4]),
    .tile_ready (tile_fail_ready[4]),
    .tile_data  (tile_fail_data[119:96])
  );

  bira_lane_pipe u_lane_pipe5 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fail_valid (fail_valid[5]),
    .fail_ready (fail_ready[5]),
    .fail_data  (fail_data[143:120]),
    .tile_valid (tile_fail_valid[5]),
    .tile_ready (tile_fail_ready[5]),
    .tile_data  (tile_fail_data[143:120])
  );

  bira_lane_pipe u_lane_pipe6 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fail_valid (fail_valid[6]),
    .fail_ready (fail_ready[6]),
    .fail_data  (fail_data[167:144]),
    .tile_valid (tile_fail_valid[6]),
    .tile_ready (tile_fail_ready[6]),
    .tile_data  (tile_fail_data[167:144])
  );

  bira_lane_pipe u_lane_pipe7 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .fail_valid (fail_valid[7]),
    .fail_ready (fail_ready[7]),
    .fail_data  (fail_data[191:168]),
    .tile_valid (tile_fail_valid[7]),
    .tile_ready (tile_fail_ready[7]),
    .tile_data  (tile_fail_data[191:168])
  );

  // tiles, scan group t mod 4
  wire [7:0]   tile_res_valid;
  wire [7:0]   tile_res_ready;
  wire [511:0] tile_res_data;

  // The tiles' chains are stitched to scan_in and scan_out here. The top's own
  // chains 16 and 17 are made by scan insertion, so their outputs are tied low
  // in the RTL.
  bira_tile u_tile0 (
    .clk        (clk),
    .scan_clk   (scan_clk0),
    .rst_n      (tile_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fail_valid (tile_fail_valid[0]),
    .fail_data  (tile_fail_data[23:0]),
    .fail_ready (tile_fail_ready[0]),
    .res_valid  (tile_res_valid[0]),
    .res_data   (tile_res_data[63:0]),
    .res_ready  (tile_res_ready[0]),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  bira_tile u_tile1 (
    .clk        (clk),
    .scan_clk   (scan_clk1),
    .rst_n      (tile_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fail_valid (tile_fail_valid[1]),
    .fail_data  (tile_fail_data[47:24]),
    .fail_ready (tile_fail_ready[1]),
    .res_valid  (tile_res_valid[1]),
    .res_data   (tile_res_data[127:64]),
    .res_ready  (tile_res_ready[1]),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  bira_tile u_tile2 (
    .clk        (clk),
    .scan_clk   (scan_clk2),
    .rst_n      (tile_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fail_valid (tile_fail_valid[2]),
    .fail_data  (tile_fail_data[71:48]),
    .fail_ready (tile_fail_ready[2]),
    .res_valid  (tile_res_valid[2]),
    .res_data   (tile_res_data[191:128]),
    .res_ready  (tile_res_ready[2]),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  bira_tile u_tile3 (
    .clk        (clk),
    .scan_clk   (scan_clk3),
    .rst_n      (tile_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fail_valid (tile_fail_valid[3]),
    .fail_data  (tile_fail_data[95:72]),
    .fail_ready (tile_fail_ready[3]),
    .res_valid  (tile_res_valid[3]),
    .res_data   (tile_res_data[255:192]),
    .res_ready  (tile_res_ready[3]),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  bira_tile u_tile4 (
    .clk        (clk),
    .scan_clk   (scan_clk0),
    .rst_n      (tile_rst_n[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fail_valid (tile_fail_valid[4]),
    .fail_data  (tile_fail_data[119:96]),
    .fail_ready (tile_fail_ready[4]),
    .res_valid  (tile_res_valid[4]),
    .res_data   (tile_res_data[319:256]),
    .res_ready  (tile_res_ready[4]),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  bira_tile u_tile5 (
    .clk        (clk),
    .scan_clk   (scan_clk1),
    .rst_n      (tile_rst_n[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fail_valid (tile_fail_valid[5]),
    .fail_data  (tile_fail_data[143:120]),
    .fail_ready (tile_fail_ready[5]),
    .res_valid  (tile_res_valid[5]),
    .res_data   (tile_res_data[383:320]),
    .res_ready  (tile_res_ready[5]),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  bira_tile u_tile6 (
    .clk        (clk),
    .scan_clk   (scan_clk2),
    .rst_n      (tile_rst_n[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fail_valid (tile_fail_valid[6]),
    .fail_data  (tile_fail_data[167:144]),
    .fail_ready (tile_fail_ready[6]),
    .res_valid  (tile_res_valid[6]),
    .res_data   (tile_res_data[447:384]),
    .res_ready  (tile_res_ready[6]),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  bira_tile u_tile7 (
    .clk        (clk),
    .scan_clk   (scan_clk3),
    .rst_n      (tile_rst_n[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .fail_valid (tile_fail_valid[7]),
    .fail_data  (tile_fail_data[191:168]),
    .fail_ready (tile_fail_ready[7]),
    .res_valid  (tile_res_valid[7]),
    .res_data   (tile_res_data[511:448]),
    .res_ready  (tile_res_ready[7]),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  assign scan_out[17:16] = 2'b00;

  // result buffers
  wire [7:0]   buffer_valid;
  wire [7:0]   buffer_ready;
  wire [511:0] buffer_data;

  bira_result_buffer u_result_buffer0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile_res_valid[0]),
    .tile_ready (tile_res_ready[0]),
    .tile_data  (tile_res_data[63:0]),
    .out_valid  (buffer_valid[0]),
    .out_ready  (buffer_ready[0]),
    .out_data   (buffer_data[63:0])
  );

  bira_result_buffer u_result_buffer1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile_res_valid[1]),
    .tile_ready (tile_res_ready[1]),
    .tile_data  (tile_res_data[127:64]),
    .out_valid  (buffer_valid[1]),
    .out_ready  (buffer_ready[1]),
    .out_data   (buffer_data[127:64])
  );

  bira_result_buffer u_result_buffer2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile_res_valid[2]),
    .tile_ready (tile_res_ready[2]),
    .tile_data  (tile_res_data[191:128]),
    .out_valid  (buffer_valid[2]),
    .out_ready  (buffer_ready[2]),
    .out_data   (buffer_data[191:128])
  );

  bira_result_buffer u_result_buffer3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile_res_valid[3]),
    .tile_ready (tile_res_ready[3]),
    .tile_data  (tile_res_data[255:192]),
    .out_valid  (buffer_valid[3]),
    .out_ready  (buffer_ready[3]),
    .out_data   (buffer_data[255:192])
  );

  bira_result_buffer u_result_buffer4 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile_res_valid[4]),
    .tile_ready (tile_res_ready[4]),
    .tile_data  (tile_res_data[319:256]),
    .out_valid  (buffer_valid[4]),
    .out_ready  (buffer_ready[4]),
    .out_data   (buffer_data[319:256])
  );

  bira_result_buffer u_result_buffer5 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile_res_valid[5]),
    .tile_ready (tile_res_ready[5]),
    .tile_data  (tile_res_data[383:320]),
    .out_valid  (buffer_valid[5]),
    .out_ready  (buffer_ready[5]),
    .out_data   (buffer_data[383:320])
  );

  bira_result_buffer u_result_buffer6 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile_res_valid[6]),
    .tile_ready (tile_res_ready[6]),
    .tile_data  (tile_res_data[447:384]),
    .out_valid  (buffer_valid[6]),
    .out_ready  (buffer_ready[6]),
    .out_data   (buffer_data[447:384])
  );

  bira_result_buffer u_result_buffer7 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tile_valid (tile_res_valid[7]),
    .tile_ready (tile_res_ready[7]),
    .tile_data  (tile_res_data[511:448]),
    .out_valid  (buffer_valid[7]),
    .out_ready  (buffer_ready[7]),
    .out_data   (buffer_data[511:448])
  );

  // arbiter and output register
  bira_result_arbiter u_result_arbiter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .buffer_valid (buffer_valid),
    .buffer_ready (buffer_ready),
    .buffer_data  (buffer_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_lane     (res_lane)
  );

  // counters and handshake
  wire        request_toggle;
  wire [4:0]  request_address;
  wire        request_clear;
  wire        ack_toggle;
  wire        core_ready;
  wire [31:0] holding;

  bira_counters u_counters (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fail_accept     (fail_valid & fail_ready),
    .result_accept   (res_valid & res_ready),
    .result_lane     (res_lane),
    .result_status   (res_data[56:54]),
    .apb_rst_n       (apb_rst_n),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_clear   (request_clear),
    .ack_toggle      (ack_toggle),
    .core_ready      (core_ready),
    .holding         (holding)
  );

  // APB port, apb_pprot is not used
  bira_apb_regs #(
    .REGIONS (REGIONS)
  ) u_apb_regs (
    .clk             (apb_clk),
    .rst_n           (apb_rst_n),
    .scan_en         (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .request_toggle  (request_toggle),
    .request_address (request_address),
    .request_clear   (request_clear),
    .ack_toggle      (ack_toggle),
    .core_ready      (core_ready),
    .holding         (holding)
  );

endmodule
