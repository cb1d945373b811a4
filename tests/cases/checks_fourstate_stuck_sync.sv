// Synchronizer whose second stage holds itself

// The second stage loads its own output, as a slip in the stage assignment
// would, so it keeps the X it powers up with and no domain leaves reset.
module wl_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (clear) begin
      first_stage <= '0;
    end else begin
      first_stage <= d;
    end
    q <= q;
  end

endmodule
