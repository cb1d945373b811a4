// Mesh pass-through
module wl_mesh_pipe (
  input  logic         clk_mesh,
  input  logic [575:0] mesh_in,
  output logic [575:0] mesh_out
);

  logic [575:0] west_stage;
  logic [575:0] east_stage;

  // Register twice, no reset
  always_ff @(posedge clk_mesh) begin
    west_stage <= mesh_in;
    east_stage <= west_stage;
  end

  assign mesh_out = east_stage;

endmodule
