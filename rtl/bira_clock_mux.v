// Test-mode clock select from kit cells
module bira_clock_mux (
  input  wire functional_clk,
  input  wire test_clk,
  input  wire test_mode,
  output wire clk_out
);

  wire test_mode_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // test_mode changes only with both clocks stopped, so a plain AND-OR is glitch-free
  AO22x2_ASAP7_75t_R u_select (
    .A1 (functional_clk),
    .A2 (test_mode_n),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
