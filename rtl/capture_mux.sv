// ------------------------------------------------------------------
// capture_mux.sv    Test-mode branch for input capture hold
// ------------------------------------------------------------------

module capture_mux (
  input  logic data,
  input  logic test_mode,
  output logic captured
);

  // Both inputs carry the same signal. Hold repair in capture delays
  // only the test-mode branch, so the functional path keeps its time.
  sg13g2_mux2_1 u_cell (
    .A0 (data),
    .A1 (data),
    .S  (test_mode),
    .X  (captured)
  );

endmodule
