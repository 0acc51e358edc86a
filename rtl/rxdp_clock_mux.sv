module rxdp_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic root_clk
);

  logic functional_select;

  // The kit has no clock multiplexer. scan_mode is static in each mode, so a
  // plain AND-OR cell serves, instantiated to keep synthesis off the clock path.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R u_clock_select (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (root_clk)
  );

endmodule
