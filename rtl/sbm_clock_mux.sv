// Root clock select between the functional and the tester clock
module sbm_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // Kit cells, so that synthesis cannot share the select logic of the two
  // roots or build the select from a chain of generic gates.
  logic select_n;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk_test),
    .A2(select),
    .B1(clk_func),
    .B2(select_n),
    .Y (clk_out)
  );

endmodule
