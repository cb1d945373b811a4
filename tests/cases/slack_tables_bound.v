// Bounded flag into a synchronizer behind a slow clock tree

module slack_tables_bound (clk_port, clk_log, lg_log_ready, port_ready);
  input clk_port;
  input clk_log;
  input lg_log_ready;
  output port_ready;
  wire clk_branch0, clk_branch1, clk_branch2, clk_leaf;
  wire ready_delayed, ready_buffered, first_qn, second_qn;

  // Clock tree, about 320 ps at SS
  HB4xp67_ASAP7_75t_R clock_delay0 (.A(clk_port), .Y(clk_branch0));
  HB4xp67_ASAP7_75t_R clock_delay1 (.A(clk_branch0), .Y(clk_branch1));
  HB4xp67_ASAP7_75t_R clock_delay2 (.A(clk_branch1), .Y(clk_branch2));
  HB4xp67_ASAP7_75t_R clock_delay3 (.A(clk_branch2), .Y(clk_leaf));

  // Flag path under the bound
  HB4xp67_ASAP7_75t_R ready_delay (.A(lg_log_ready), .Y(ready_delayed));
  BUFx2_ASAP7_75t_R ready_buffer (.A(ready_delayed), .Y(ready_buffered));

  // Synchronizer
  DFFHQNx1_ASAP7_75t_R first_stage (.CLK(clk_leaf), .D(ready_buffered), .QN(first_qn));
  DFFHQNx1_ASAP7_75t_R second_stage (.CLK(clk_leaf), .D(first_qn), .QN(second_qn));
  BUFx2_ASAP7_75t_R ready_out (.A(second_qn), .Y(port_ready));
endmodule
