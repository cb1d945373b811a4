// Clock gate models for the scan shift simulation

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
