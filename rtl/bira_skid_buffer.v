// Two-entry valid/ready stage with registered ready
module bira_skid_buffer #(
  parameter WIDTH = 24
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data,
  output wire             next_load,
  output wire [WIDTH-1:0] next_data
);

  reg             main_valid;
  reg             skid_valid;
  reg [WIDTH-1:0] main_data;
  reg [WIDTH-1:0] skid_data;

  wire in_fire = in_valid & in_ready;
  wire out_fire = main_valid & out_ready;

  // occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= skid_valid | in_fire | (main_valid & ~out_ready);
      skid_valid <= main_valid & ~out_ready & (skid_valid | in_fire);
    end
  end

  // data registers, each behind its own gate
  wire load_main = (out_fire | ~main_valid) & (skid_valid | in_fire);
  wire load_skid = in_fire & main_valid & ~out_ready;
  wire main_clk;
  wire skid_clk;

  bira_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  bira_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge main_clk) begin
    main_data <= next_data;
  end

  always @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // main entry's next value, for stages that precompute from it
  assign next_load = load_main;
  assign next_data = skid_valid ? skid_data : in_data;

  // ports closed while the stage is in reset
  assign in_ready = ~skid_valid & rst_n;
  assign out_valid = main_valid & rst_n;
  assign out_data = main_data;

endmodule
