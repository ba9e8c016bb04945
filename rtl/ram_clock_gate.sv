// -----------------------------------------------------------------------------
// ram_clock_gate.sv : clock gate of one register-file clock pin
// -----------------------------------------------------------------------------
module ram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // Drive 4 at least, because the gate alone drives the 25 fF macro pin, and
  // an ICGx1 there gives an edge beyond the macro view's characterized slew.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
