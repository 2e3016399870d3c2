// Two-flop synchronizer with synchronous clear
module bira_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire clear,
  input  wire d,
  output wire q
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (clear) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
