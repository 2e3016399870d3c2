// Four-state reset check: no control output of bira_top is unknown after reset
`timescale 1ns/1ps
module fourstate_tb;

  reg          clk = 1'b0;
  reg          apb_pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          apb_presetn = 1'b0;
  reg  [7:0]   fail_valid = 8'd0;
  reg  [191:0] fail_data = 192'd0;
  reg          res_ready = 1'b1;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'd0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg  [3:0]   apb_pstrb = 4'd0;
  reg  [2:0]   apb_pprot = 3'd0;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [17:0]  scan_in = 18'd0;
  wire [7:0]   fail_ready;
  wire         res_valid;
  wire [63:0]  res_data;
  wire [2:0]   res_lane;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [17:0]  scan_out;

  bira_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fail_valid  (fail_valid),
    .fail_ready  (fail_ready),
    .fail_data   (fail_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_lane    (res_lane),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_clk0   (1'b0),
    .scan_clk1   (1'b0),
    .scan_clk2   (1'b0),
    .scan_clk3   (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.4165 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // control outputs after both resets have acted
  wire [10:0] control = {fail_ready, res_valid, apb_pready, apb_pslverr};
  integer errors = 0;
  integer cycle;

  initial begin
    #100;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        errors = errors + 1;
        if (errors < 10) $display("unknown control output at %0t: %b", $time, control);
      end
      if (^res_lane === 1'bx && res_valid === 1'b1) begin
        errors = errors + 1;
        $display("unknown res_lane with res_valid at %0t", $time);
      end
    end
    if (errors == 0) begin
      $display("fourstate: 1 passed, 0 failed");
    end else begin
      $display("fourstate: 0 passed, 1 failed (%0d unknown samples)", errors);
    end
    $finish;
  end

endmodule
