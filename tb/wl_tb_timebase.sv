// Wavellite-NIR timebase replica
`timescale 1ns/1ps

module wl_tb_timebase
  import wl_tb_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  logic in_reset = 1;

  initial
    tb_reset_start.push_back(0.0);

  // Record every counting edge and every reset, for the sync record checks
  always @(posedge clk)
    if (rst_n)
      tb_edges.push_back($realtime);

  always @(negedge rst_n)
    if (!in_reset) begin
      in_reset = 1;
      tb_reset_start.push_back($realtime);
    end

  always @(posedge rst_n) begin
    in_reset = 0;
    tb_reset_end.push_back($realtime);
  end

endmodule
