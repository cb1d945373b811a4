// Small top with one partition for the shift-mode output hold check

module output_hold_shift_top (clk_log, clk_port0, clk_tb, clk_mesh, clk_apb, rst_apb_n, scan_en, scan_in, scan_out,
  port0_ev_data, port0_rp_push, port0_throttle, mesh_in, mesh_out, axi_awready, axi_awvalid, axi_awsize, apb_psel,
  apb_pready);
  input clk_log;
  input clk_port0;
  input clk_tb;
  input clk_mesh;
  input clk_apb;
  input rst_apb_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input port0_ev_data;
  output port0_rp_push;
  output port0_throttle;
  input mesh_in;
  output mesh_out;
  input axi_awready;
  output axi_awvalid;
  output axi_awsize;
  input apb_psel;
  output apb_pready;
  wire log_branch0, log_branch1, log_branch2, log_leaf;
  wire mesh_branch0, mesh_branch1, mesh_branch2, mesh_leaf;
  wire apb_branch0, apb_branch1, apb_branch2, apb_leaf, apb_gated;
  wire port_clock, partition_scan_out, partition_rp_push, partition_ready;
  wire reset_qn, ready_qn, awvalid_qn, mesh_qn, pready_qn;

  // Clock trees, each about 320 ps at SS, the port clock one buffer
  HB4xp67_ASAP7_75t_R log_delay0 (.A(clk_log), .Y(log_branch0));
  HB4xp67_ASAP7_75t_R log_delay1 (.A(log_branch0), .Y(log_branch1));
  HB4xp67_ASAP7_75t_R log_delay2 (.A(log_branch1), .Y(log_branch2));
  HB4xp67_ASAP7_75t_R log_delay3 (.A(log_branch2), .Y(log_leaf));
  HB4xp67_ASAP7_75t_R mesh_delay0 (.A(clk_mesh), .Y(mesh_branch0));
  HB4xp67_ASAP7_75t_R mesh_delay1 (.A(mesh_branch0), .Y(mesh_branch1));
  HB4xp67_ASAP7_75t_R mesh_delay2 (.A(mesh_branch1), .Y(mesh_branch2));
  HB4xp67_ASAP7_75t_R mesh_delay3 (.A(mesh_branch2), .Y(mesh_leaf));
  HB4xp67_ASAP7_75t_R apb_delay0 (.A(clk_apb), .Y(apb_branch0));
  HB4xp67_ASAP7_75t_R apb_delay1 (.A(apb_branch0), .Y(apb_branch1));
  HB4xp67_ASAP7_75t_R apb_delay2 (.A(apb_branch1), .Y(apb_branch2));
  HB4xp67_ASAP7_75t_R apb_delay3 (.A(apb_branch2), .Y(apb_leaf));
  BUFx4_ASAP7_75t_R port_clock_buffer (.A(clk_port0), .Y(port_clock));

  // APB register behind a clock gate with a test enable
  ICGx1_ASAP7_75t_R apb_gate (.CLK(apb_leaf), .ENA(ready_qn), .SE(scan_en), .GCLK(apb_gated));

  // Partition
  wl_port u_port0 (.clk_port(port_clock), .scan_in(scan_in[0]), .ev_data(port0_ev_data), .scan_out(partition_scan_out),
    .rp_push(partition_rp_push), .throttle(port0_throttle), .lg_port_ready(partition_ready));

  // Top registers, one chain
  SDFHx1_ASAP7_75t_R \u_apb_reset_sync.first_stage (.CLK(log_leaf), .D(rst_apb_n), .SE(scan_en), .SI(scan_in[1]),
    .QN(reset_qn));
  SDFHx1_ASAP7_75t_R \u_port_ready_sync.first_stage (.CLK(log_leaf), .D(partition_ready), .SE(scan_en), .SI(reset_qn),
    .QN(ready_qn));
  SDFHx1_ASAP7_75t_R awvalid_register (.CLK(log_leaf), .D(axi_awready), .SE(scan_en), .SI(ready_qn), .QN(awvalid_qn));
  SDFHx1_ASAP7_75t_R mesh_register (.CLK(mesh_leaf), .D(mesh_in), .SE(scan_en), .SI(awvalid_qn), .QN(mesh_qn));
  SDFHx1_ASAP7_75t_R pready_register (.CLK(apb_gated), .D(apb_psel), .SE(scan_en), .SI(mesh_qn), .QN(pready_qn));

  // Output buffers
  BUFx2_ASAP7_75t_R rp_push_buffer (.A(partition_rp_push), .Y(port0_rp_push));
  BUFx2_ASAP7_75t_R scan_out0_buffer (.A(partition_scan_out), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R scan_out1_buffer (.A(pready_qn), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R awvalid_buffer (.A(awvalid_qn), .Y(axi_awvalid));
  BUFx2_ASAP7_75t_R mesh_buffer (.A(mesh_qn), .Y(mesh_out));
  BUFx2_ASAP7_75t_R pready_buffer (.A(pready_qn), .Y(apb_pready));
  TIELOx1_ASAP7_75t_R awsize_tie (.L(axi_awsize));
endmodule
