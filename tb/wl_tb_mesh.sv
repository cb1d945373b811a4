// Wavellite-NIR mesh link driver and checker
`timescale 1ns/1ps

module wl_tb_mesh
  import wl_tb_pkg::*;
(
  input  logic         clk,
  output logic [575:0] mesh_in,
  input  logic [575:0] mesh_out
);

  logic [575:0] sampled [3];
  int edges = 0;
  longint unsigned compared = 0;

  initial begin
    mesh_in = '0;
    for (int i = 0; i < 3; i++)
      sampled[i] = '0;
  end

  logic [63:0] noise = 64'h2545_F491_4F6C_DD1D;

  // Draw nine lanes from one xorshift state, each turned differently
  function automatic logic [575:0] next_value();
    logic [575:0] value;
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    for (int i = 0; i < 9; i++)
      value[64*i +: 64] = (noise << (7 * i)) | (noise >> (64 - 7 * i)) ^ 64'(i);
    return value;
  endfunction

  // The link has no reset, so the check starts once two values have passed
  always @(posedge clk) begin
    sampled[2] = sampled[1];
    sampled[1] = sampled[0];
    sampled[0] = mesh_in;
    if (edges >= 2) begin
      compared++;
      if (mesh_out != sampled[2])
        error($sformatf("mesh_out is not mesh_in of two clk_mesh edges before (bits %0d differ)",
                        $countones(mesh_out ^ sampled[2])));
    end
    if (edges < 2)
      edges++;
    mesh_in <= next_value();
  end

endmodule
