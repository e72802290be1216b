// Root clock mux wrapper

module fmt_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic select_scan,
  output logic clk_out
);

  logic select_functional;

  // Both cells are named so that the shift mode can hold the select pins
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select_scan),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (functional_clk),
    .A2 (select_functional),
    .B1 (scan_clk),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
