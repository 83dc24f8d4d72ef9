module fcam_test_mux (
  input  logic test_mode,
  input  logic test_value,
  input  logic functional_value,
  output logic selected
);

  logic functional_mode;

  assign functional_mode = !test_mode;

  // an instantiated cell, so synthesis cannot fold the test input into the logic that follows
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (test_value),
    .B1 (functional_mode),
    .B2 (functional_value),
    .Y  (selected)
  );

endmodule
