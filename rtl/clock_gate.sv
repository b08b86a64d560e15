// Root clock gate with the reset folded into its enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,  // active high: passes edges so synchronous resets are clocked in
  input  logic scan_en,
  output logic gclk
);

  logic gate_enable;

  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
