// Clock gate of the kit for the scan simulation, which the Liberty models lack:
// a latch that is open while CLK is low holds GATE or SCE
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK, GATE, SCE;
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
