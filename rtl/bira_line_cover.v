// Stored fails on the line of one chosen fail, from one match triangle
module bira_line_cover (
  input  wire [23:0]  first,
  input  wire [275:0] triangle,
  output wire [23:0]  covered
);

  // Fail e compares with every earlier fail f at bit e*(e-1)/2 + f, so the
  // earlier fails of e form one contiguous slice of the triangle.
  assign covered[0] = first[0];

  genvar fail;
  for (fail = 1; fail < 24; fail = fail + 1) begin : g_fail
    assign covered[fail] = first[fail] | (|(first[fail-1:0] & triangle[fail*(fail-1)/2 +: fail]));
  end

endmodule
