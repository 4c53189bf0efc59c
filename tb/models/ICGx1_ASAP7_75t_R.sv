// Behavioral model of the ASAP7 ICGx1 clock-gate cell for simulation.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Blocking latch, so that the gated edge leaves in the same delta as CLK.
  /* verilator lint_off LATCH */
  always @* begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
