// Behavioural model of the kit's scan clock-gate cell for RTL simulation.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latched;

  // LATCH OPEN WHILE CLOCK LOW
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
