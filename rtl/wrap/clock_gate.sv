// =============================================================================
// clock_gate.sv : integrated clock gate with scan test enable
// =============================================================================
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The cell is instantiated by name, because the flow keeps every ICG off the list of cells it may infer.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
