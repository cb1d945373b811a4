// System timebase
module wl_timebase (
  input  logic             clk_tb,
  input  logic             rst_n,
  output logic [7:0][63:0] timebase_gray,
  output logic [7:0]       timebase_valid,
  output logic             timebase_ready
);

  logic [63:0] count;
  logic [63:0] count_gray;
  logic [2:0]  settle;

  // Count every cycle
  always_ff @(posedge clk_tb) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 64'd1;
    end
  end

  // Count four cycles after the restart before valid rises
  always_ff @(posedge clk_tb) begin
    if (!rst_n) begin
      settle <= '0;
      timebase_ready <= 1'b0;
    end else begin
      if (!settle[2]) begin
        settle <= settle + 3'd1;
      end
      timebase_ready <= settle[2];
    end
  end

  assign count_gray = count ^ (count >> 1);

  // Launch one Gray bus per partition
  // Each bus starts from its own flops, so that its skew and delay are
  // closed per partition; keep stops synthesis from merging the copies.
  for (genvar port = 0; port < 8; port++) begin : g_launch
    (* keep *) logic [63:0] gray_launch;
    (* keep *) logic        valid_launch;

    always_ff @(posedge clk_tb) begin
      gray_launch <= count_gray;
    end

    // Valid drops with the reset, one cycle ahead of the counter's jump
    always_ff @(posedge clk_tb) begin
      if (!rst_n) begin
        valid_launch <= 1'b0;
      end else begin
        valid_launch <= settle[2];
      end
    end

    assign timebase_gray[port] = gray_launch;
    assign timebase_valid[port] = valid_launch;
  end

endmodule
