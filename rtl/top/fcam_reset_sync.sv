module fcam_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic early_reset_n,
  output logic reset_n
);

  logic stage2;
  logic stage3;

  fcam_sync u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (stage2)
  );

  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // scan runs with the reset pin in control
  fcam_test_mux u_early_bypass (
    .test_mode        (test_mode),
    .test_value       (reset_in_n),
    .functional_value (stage2),
    .selected         (early_reset_n)
  );

  fcam_test_mux u_bypass (
    .test_mode        (test_mode),
    .test_value       (reset_in_n),
    .functional_value (stage3),
    .selected         (reset_n)
  );

endmodule
