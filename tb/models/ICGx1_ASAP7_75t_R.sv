// ICGx1_ASAP7_75t_R simulation model
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  // Latch the enable while the clock is low
  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
