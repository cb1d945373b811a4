// Wavellite-NIR top
module wl_top (
  input  logic         clk_log,
  input  logic         rst_log_n,
  input  logic         clk_port0,
  input  logic         clk_port1,
  input  logic         clk_port2,
  input  logic         clk_port3,
  input  logic         clk_port4,
  input  logic         clk_port5,
  input  logic         clk_port6,
  input  logic         clk_port7,
  input  logic         rst_port0_n,
  input  logic         rst_port1_n,
  input  logic         rst_port2_n,
  input  logic         rst_port3_n,
  input  logic         rst_port4_n,
  input  logic         rst_port5_n,
  input  logic         rst_port6_n,
  input  logic         rst_port7_n,
  input  logic         clk_tb,
  input  logic         rst_tb_n,
  input  logic         clk_mesh,
  input  logic         clk_apb,
  input  logic         rst_apb_n,
  input  logic         port0_ev_start,
  input  logic [5:0]   port0_ev_push,
  input  logic [383:0] port0_ev_data,
  input  logic [31:0]  port0_ev_irq,
  input  logic [31:0]  port0_ev_pins,
  output logic         port0_throttle,
  output logic [5:0]   port0_rp_push,
  output logic [383:0] port0_rp_data,
  output logic [31:0]  port0_rp_irq,
  output logic [31:0]  port0_rp_pins,
  input  logic         port1_ev_start,
  input  logic [5:0]   port1_ev_push,
  input  logic [383:0] port1_ev_data,
  input  logic [31:0]  port1_ev_irq,
  input  logic [31:0]  port1_ev_pins,
  output logic         port1_throttle,
  output logic [5:0]   port1_rp_push,
  output logic [383:0] port1_rp_data,
  output logic [31:0]  port1_rp_irq,
  output logic [31:0]  port1_rp_pins,
  input  logic         port2_ev_start,
  input  logic [5:0]   port2_ev_push,
  input  logic [383:0] port2_ev_data,
  input  logic [31:0]  port2_ev_irq,
  input  logic [31:0]  port2_ev_pins,
  output logic         port2_throttle,
  output logic [5:0]   port2_rp_push,
  output logic [383:0] port2_rp_data,
  output logic [31:0]  port2_rp_irq,
  output logic [31:0]  port2_rp_pins,
  input  logic         port3_ev_start,
  input  logic [5:0]   port3_ev_push,
  input  logic [383:0] port3_ev_data,
  input  logic [31:0]  port3_ev_irq,
  input  logic [31:0]  port3_ev_pins,
  output logic         port3_throttle,
  output logic [5:0]   port3_rp_push,
  output logic [383:0] port3_rp_data,
  output logic [31:0]  port3_rp_irq,
  output logic [31:0]  port3_rp_pins,
  input  logic         port4_ev_start,
  input  logic [5:0]   port4_ev_push,
  input  logic [383:0] port4_ev_data,
  input  logic [31:0]  port4_ev_irq,
  input  logic [31:0]  port4_ev_pins,
  output logic         port4_throttle,
  output logic [5:0]   port4_rp_push,
  output logic [383:0] port4_rp_data,
  output logic [31:0]  port4_rp_irq,
  output logic [31:0]  port4_rp_pins,
  input  logic         port5_ev_start,
  input  logic [5:0]   port5_ev_push,
  input  logic [383:0] port5_ev_data,
  input  logic [31:0]  port5_ev_irq,
  input  logic [31:0]  port5_ev_pins,
  output logic         port5_throttle,
  output logic [5:0]   port5_rp_push,
  output logic [383:0] port5_rp_data,
  output logic [31:0]  port5_rp_irq,
  output logic [31:0]  port5_rp_pins,
  input  logic         port6_ev_start,
  input  logic [5:0]   port6_ev_push,
  input  logic [383:0] port6_ev_data,
  input  logic [31:0]  port6_ev_irq,
  input  logic [31:0]  port6_ev_pins,
  output logic         port6_throttle,
  output logic [5:0]   port6_rp_push,
  output logic [383:0] port6_rp_data,
  output logic [31:0]  port6_rp_irq,
  output logic [31:0]  port6_rp_pins,
  input  logic         port7_ev_start,
  input  logic [5:0]   port7_ev_push,
  input  logic [383:0] port7_ev_data,
  input  logic [31:0]  port7_ev_irq,
  input  logic [31:0]  port7_ev_pins,
  output logic         port7_throttle,
  output logic [5:0]   port7_rp_push,
  output logic [383:0] port7_rp_data,
  output logic [31:0]  port7_rp_irq,
  output logic [31:0]  port7_rp_pins,
  input  logic [575:0] mesh_in,
  output logic [575:0] mesh_out,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic              log_rst_n;
  logic              axi_rst_n;
  logic              tb_rst_n;
  logic              apb_rst_n;

  logic [7:0]        lg_rst_n;
  logic [7:0]        lg_log_ready;
  logic [7:0]        lg_port_ready;
  logic [7:0][3:0]   lg_ob_wptr_gray;
  logic [7:0][3:0]   lg_ob_rptr_gray;
  logic [7:0]        lg_ob_rd;
  logic [7:0][2:0]   lg_ob_raddr;
  logic [7:0][127:0] lg_ob_rdata;
  logic [7:0]        lg_ib_we;
  logic [7:0][2:0]   lg_ib_waddr;
  logic [7:0][127:0] lg_ib_wdata;
  logic [7:0][3:0]   lg_ib_wptr_gray;
  logic [7:0][3:0]   lg_ib_rptr_gray;
  logic [7:0][63:0]  timebase_gray;
  logic [7:0]        timebase_valid;
  logic              timebase_ready;

  logic [1:0]        cfg_mode;
  logic [7:0]        port_update;
  logic              log_update;
  logic [39:9]       cfg_trace_base;
  logic [31:9]       cfg_trace_size;
  logic [31:5]       cfg_replay_len;
  logic [7:0]        port_late;
  logic [7:0]        port_lost;
  logic              log_ready;
  logic              drain_busy;
  logic              axi_error;
  logic              replay_done;
  logic              count_request;
  logic [26:0]       count_value;
  logic              count_ack;

  logic [7:0]        request_one;
  logic [7:0]        request_two;
  logic [7:0]        grant;
  logic [7:0]        queue_read;
  logic [7:0]        queue_ack;
  logic [7:0][127:0] queue_data;

  logic              flush_mode;
  logic              replay_active;
  logic [11:0]       reserve_pointer;
  logic [11:0]       commit_pointer;
  logic [11:0]       read_pointer;
  logic [127:0]      word_a;
  logic [127:0]      word_b;
  logic              write_a;
  logic              write_b;
  logic              read_request;
  logic [9:0]        read_pair;
  logic              read_ack;
  logic              read_valid;
  logic [255:0]      read_data;
  logic [127:0]      dist_word0;
  logic [127:0]      dist_word1;
  logic              dist_valid0;
  logic              dist_valid1;
  logic [7:0]        dist_bank0;
  logic [7:0]        dist_bank1;
  logic              dist_same_bank;
  logic              dist_ack0;
  logic              dist_ack1;

  // Reset synchronizers
  wl_sync u_log_reset_sync (
    .clk   (clk_log),
    .clear (1'b0),
    .d     (rst_log_n),
    .q     (log_rst_n)
  );

  wl_sync u_axi_reset_sync (
    .clk   (clk_log),
    .clear (1'b0),
    .d     (rst_apb_n),
    .q     (axi_rst_n)
  );

  wl_sync u_tb_reset_sync (
    .clk   (clk_tb),
    .clear (1'b0),
    .d     (rst_tb_n),
    .q     (tb_rst_n)
  );

  wl_sync u_apb_reset_sync (
    .clk   (clk_apb),
    .clear (1'b0),
    .d     (rst_apb_n),
    .q     (apb_rst_n)
  );

  // Port partitions
  wl_port u_port0 (
    .clk_port        (clk_port0),
    .rst_port_n      (rst_port0_n),
    .ev_start        (port0_ev_start),
    .ev_push         (port0_ev_push),
    .ev_data         (port0_ev_data),
    .ev_irq          (port0_ev_irq),
    .ev_pins         (port0_ev_pins),
    .throttle        (port0_throttle),
    .rp_push         (port0_rp_push),
    .rp_data         (port0_rp_data),
    .rp_irq          (port0_rp_irq),
    .rp_pins         (port0_rp_pins),
    .clk_log         (clk_log),
    .lg_rst_n        (lg_rst_n[0]),
    .lg_log_ready    (lg_log_ready[0]),
    .lg_port_ready   (lg_port_ready[0]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[0]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[0]),
    .lg_ob_rd        (lg_ob_rd[0]),
    .lg_ob_raddr     (lg_ob_raddr[0]),
    .lg_ob_rdata     (lg_ob_rdata[0]),
    .lg_ib_we        (lg_ib_we[0]),
    .lg_ib_waddr     (lg_ib_waddr[0]),
    .lg_ib_wdata     (lg_ib_wdata[0]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[0]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[0]),
    .timebase_gray   (timebase_gray[0]),
    .timebase_valid  (timebase_valid[0]),
    .cfg_port_id     (3'd0),
    .cfg_mode        (cfg_mode),
    .cfg_update      (port_update[0]),
    .sts_late        (port_late[0]),
    .sts_lost        (port_lost[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  wl_port u_port1 (
    .clk_port        (clk_port1),
    .rst_port_n      (rst_port1_n),
    .ev_start        (port1_ev_start),
    .ev_push         (port1_ev_push),
    .ev_data         (port1_ev_data),
    .ev_irq          (port1_ev_irq),
    .ev_pins         (port1_ev_pins),
    .throttle        (port1_throttle),
    .rp_push         (port1_rp_push),
    .rp_data         (port1_rp_data),
    .rp_irq          (port1_rp_irq),
    .rp_pins         (port1_rp_pins),
    .clk_log         (clk_log),
    .lg_rst_n        (lg_rst_n[1]),
    .lg_log_ready    (lg_log_ready[1]),
    .lg_port_ready   (lg_port_ready[1]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[1]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[1]),
    .lg_ob_rd        (lg_ob_rd[1]),
    .lg_ob_raddr     (lg_ob_raddr[1]),
    .lg_ob_rdata     (lg_ob_rdata[1]),
    .lg_ib_we        (lg_ib_we[1]),
    .lg_ib_waddr     (lg_ib_waddr[1]),
    .lg_ib_wdata     (lg_ib_wdata[1]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[1]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[1]),
    .timebase_gray   (timebase_gray[1]),
    .timebase_valid  (timebase_valid[1]),
    .cfg_port_id     (3'd1),
    .cfg_mode        (cfg_mode),
    .cfg_update      (port_update[1]),
    .sts_late        (port_late[1]),
    .sts_lost        (port_lost[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  wl_port u_port2 (
    .clk_port        (clk_port2),
    .rst_port_n      (rst_port2_n),
    .ev_start        (port2_ev_start),
    .ev_push         (port2_ev_push),
    .ev_data         (port2_ev_data),
    .ev_irq          (port2_ev_irq),
    .ev_pins         (port2_ev_pins),
    .throttle        (port2_throttle),
    .rp_push         (port2_rp_push),
    .rp_data         (port2_rp_data),
    .rp_irq          (port2_rp_irq),
    .rp_pins         (port2_rp_pins),
    .clk_log         (clk_log),
    .lg_rst_n        (lg_rst_n[2]),
    .lg_log_ready    (lg_log_ready[2]),
    .lg_port_ready   (lg_port_ready[2]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[2]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[2]),
    .lg_ob_rd        (lg_ob_rd[2]),
    .lg_ob_raddr     (lg_ob_raddr[2]),
    .lg_ob_rdata     (lg_ob_rdata[2]),
    .lg_ib_we        (lg_ib_we[2]),
    .lg_ib_waddr     (lg_ib_waddr[2]),
    .lg_ib_wdata     (lg_ib_wdata[2]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[2]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[2]),
    .timebase_gray   (timebase_gray[2]),
    .timebase_valid  (timebase_valid[2]),
    .cfg_port_id     (3'd2),
    .cfg_mode        (cfg_mode),
    .cfg_update      (port_update[2]),
    .sts_late        (port_late[2]),
    .sts_lost        (port_lost[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  wl_port u_port3 (
    .clk_port        (clk_port3),
    .rst_port_n      (rst_port3_n),
    .ev_start        (port3_ev_start),
    .ev_push         (port3_ev_push),
    .ev_data         (port3_ev_data),
    .ev_irq          (port3_ev_irq),
    .ev_pins         (port3_ev_pins),
    .throttle        (port3_throttle),
    .rp_push         (port3_rp_push),
    .rp_data         (port3_rp_data),
    .rp_irq          (port3_rp_irq),
    .rp_pins         (port3_rp_pins),
    .clk_log         (clk_log),
    .lg_rst_n        (lg_rst_n[3]),
    .lg_log_ready    (lg_log_ready[3]),
    .lg_port_ready   (lg_port_ready[3]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[3]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[3]),
    .lg_ob_rd        (lg_ob_rd[3]),
    .lg_ob_raddr     (lg_ob_raddr[3]),
    .lg_ob_rdata     (lg_ob_rdata[3]),
    .lg_ib_we        (lg_ib_we[3]),
    .lg_ib_waddr     (lg_ib_waddr[3]),
    .lg_ib_wdata     (lg_ib_wdata[3]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[3]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[3]),
    .timebase_gray   (timebase_gray[3]),
    .timebase_valid  (timebase_valid[3]),
    .cfg_port_id     (3'd3),
    .cfg_mode        (cfg_mode),
    .cfg_update      (port_update[3]),
    .sts_late        (port_late[3]),
    .sts_lost        (port_lost[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  wl_port u_port4 (
    .clk_port        (clk_port4),
    .rst_port_n      (rst_port4_n),
    .ev_start        (port4_ev_start),
    .ev_push         (port4_ev_push),
    .ev_data         (port4_ev_data),
    .ev_irq          (port4_ev_irq),
    .ev_pins         (port4_ev_pins),
    .throttle        (port4_throttle),
    .rp_push         (port4_rp_push),
    .rp_data         (port4_rp_data),
    .rp_irq          (port4_rp_irq),
    .rp_pins         (port4_rp_pins),
    .clk_log         (clk_log),
    .lg_rst_n        (lg_rst_n[4]),
    .lg_log_ready    (lg_log_ready[4]),
    .lg_port_ready   (lg_port_ready[4]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[4]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[4]),
    .lg_ob_rd        (lg_ob_rd[4]),
    .lg_ob_raddr     (lg_ob_raddr[4]),
    .lg_ob_rdata     (lg_ob_rdata[4]),
    .lg_ib_we        (lg_ib_we[4]),
    .lg_ib_waddr     (lg_ib_waddr[4]),
    .lg_ib_wdata     (lg_ib_wdata[4]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[4]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[4]),
    .timebase_gray   (timebase_gray[4]),
    .timebase_valid  (timebase_valid[4]),
    .cfg_port_id     (3'd4),
    .cfg_mode        (cfg_mode),
    .cfg_update      (port_update[4]),
    .sts_late        (port_late[4]),
    .sts_lost        (port_lost[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  wl_port u_port5 (
    .clk_port        (clk_port5),
    .rst_port_n      (rst_port5_n),
    .ev_start        (port5_ev_start),
    .ev_push         (port5_ev_push),
    .ev_data         (port5_ev_data),
    .ev_irq          (port5_ev_irq),
    .ev_pins         (port5_ev_pins),
    .throttle        (port5_throttle),
    .rp_push         (port5_rp_push),
    .rp_data         (port5_rp_data),
    .rp_irq          (port5_rp_irq),
    .rp_pins         (port5_rp_pins),
    .clk_log         (clk_log),
    .lg_rst_n        (lg_rst_n[5]),
    .lg_log_ready    (lg_log_ready[5]),
    .lg_port_ready   (lg_port_ready[5]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[5]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[5]),
    .lg_ob_rd        (lg_ob_rd[5]),
    .lg_ob_raddr     (lg_ob_raddr[5]),
    .lg_ob_rdata     (lg_ob_rdata[5]),
    .lg_ib_we        (lg_ib_we[5]),
    .lg_ib_waddr     (lg_ib_waddr[5]),
    .lg_ib_wdata     (lg_ib_wdata[5]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[5]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[5]),
    .timebase_gray   (timebase_gray[5]),
    .timebase_valid  (timebase_valid[5]),
    .cfg_port_id     (3'd5),
    .cfg_mode        (cfg_mode),
    .cfg_update      (port_update[5]),
    .sts_late        (port_late[5]),
    .sts_lost        (port_lost[5]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  wl_port u_port6 (
    .clk_port        (clk_port6),
    .rst_port_n      (rst_port6_n),
    .ev_start        (port6_ev_start),
    .ev_push         (port6_ev_push),
    .ev_data         (port6_ev_data),
    .ev_irq          (port6_ev_irq),
    .ev_pins         (port6_ev_pins),
    .throttle        (port6_throttle),
    .rp_push         (port6_rp_push),
    .rp_data         (port6_rp_data),
    .rp_irq          (port6_rp_irq),
    .rp_pins         (port6_rp_pins),
    .clk_log         (clk_log),
    .lg_rst_n        (lg_rst_n[6]),
    .lg_log_ready    (lg_log_ready[6]),
    .lg_port_ready   (lg_port_ready[6]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[6]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[6]),
    .lg_ob_rd        (lg_ob_rd[6]),
    .lg_ob_raddr     (lg_ob_raddr[6]),
    .lg_ob_rdata     (lg_ob_rdata[6]),
    .lg_ib_we        (lg_ib_we[6]),
    .lg_ib_waddr     (lg_ib_waddr[6]),
    .lg_ib_wdata     (lg_ib_wdata[6]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[6]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[6]),
    .timebase_gray   (timebase_gray[6]),
    .timebase_valid  (timebase_valid[6]),
    .cfg_port_id     (3'd6),
    .cfg_mode        (cfg_mode),
    .cfg_update      (port_update[6]),
    .sts_late        (port_late[6]),
    .sts_lost        (port_lost[6]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  wl_port u_port7 (
    .clk_port        (clk_port7),
    .rst_port_n      (rst_port7_n),
    .ev_start        (port7_ev_start),
    .ev_push         (port7_ev_push),
    .ev_data         (port7_ev_data),
    .ev_irq          (port7_ev_irq),
    .ev_pins         (port7_ev_pins),
    .throttle        (port7_throttle),
    .rp_push         (port7_rp_push),
    .rp_data         (port7_rp_data),
    .rp_irq          (port7_rp_irq),
    .rp_pins         (port7_rp_pins),
    .clk_log         (clk_log),
    .lg_rst_n        (lg_rst_n[7]),
    .lg_log_ready    (lg_log_ready[7]),
    .lg_port_ready   (lg_port_ready[7]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[7]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[7]),
    .lg_ob_rd        (lg_ob_rd[7]),
    .lg_ob_raddr     (lg_ob_raddr[7]),
    .lg_ob_rdata     (lg_ob_rdata[7]),
    .lg_ib_we        (lg_ib_we[7]),
    .lg_ib_waddr     (lg_ib_waddr[7]),
    .lg_ib_wdata     (lg_ib_wdata[7]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[7]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[7]),
    .timebase_gray   (timebase_gray[7]),
    .timebase_valid  (timebase_valid[7]),
    .cfg_port_id     (3'd7),
    .cfg_mode        (cfg_mode),
    .cfg_update      (port_update[7]),
    .sts_late        (port_late[7]),
    .sts_lost        (port_lost[7]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // Log sides of the port buffers
  wl_port_link u_link0 (
    .clk_log         (clk_log),
    .rst_n           (log_rst_n),
    .scan_en         (scan_en),
    .lg_rst_n        (lg_rst_n[0]),
    .lg_log_ready    (lg_log_ready[0]),
    .lg_port_ready   (lg_port_ready[0]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[0]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[0]),
    .lg_ob_rd        (lg_ob_rd[0]),
    .lg_ob_raddr     (lg_ob_raddr[0]),
    .lg_ib_we        (lg_ib_we[0]),
    .lg_ib_waddr     (lg_ib_waddr[0]),
    .lg_ib_wdata     (lg_ib_wdata[0]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[0]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[0]),
    .request_one     (request_one[0]),
    .request_two     (request_two[0]),
    .grant           (grant[0]),
    .replay          (replay_active),
    .queue_read      (queue_read[0]),
    .queue_ack       (queue_ack[0]),
    .queue_data      (queue_data[0])
  );

  wl_port_link u_link1 (
    .clk_log         (clk_log),
    .rst_n           (log_rst_n),
    .scan_en         (scan_en),
    .lg_rst_n        (lg_rst_n[1]),
    .lg_log_ready    (lg_log_ready[1]),
    .lg_port_ready   (lg_port_ready[1]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[1]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[1]),
    .lg_ob_rd        (lg_ob_rd[1]),
    .lg_ob_raddr     (lg_ob_raddr[1]),
    .lg_ib_we        (lg_ib_we[1]),
    .lg_ib_waddr     (lg_ib_waddr[1]),
    .lg_ib_wdata     (lg_ib_wdata[1]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[1]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[1]),
    .request_one     (request_one[1]),
    .request_two     (request_two[1]),
    .grant           (grant[1]),
    .replay          (replay_active),
    .queue_read      (queue_read[1]),
    .queue_ack       (queue_ack[1]),
    .queue_data      (queue_data[1])
  );

  wl_port_link u_link2 (
    .clk_log         (clk_log),
    .rst_n           (log_rst_n),
    .scan_en         (scan_en),
    .lg_rst_n        (lg_rst_n[2]),
    .lg_log_ready    (lg_log_ready[2]),
    .lg_port_ready   (lg_port_ready[2]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[2]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[2]),
    .lg_ob_rd        (lg_ob_rd[2]),
    .lg_ob_raddr     (lg_ob_raddr[2]),
    .lg_ib_we        (lg_ib_we[2]),
    .lg_ib_waddr     (lg_ib_waddr[2]),
    .lg_ib_wdata     (lg_ib_wdata[2]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[2]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[2]),
    .request_one     (request_one[2]),
    .request_two     (request_two[2]),
    .grant           (grant[2]),
    .replay          (replay_active),
    .queue_read      (queue_read[2]),
    .queue_ack       (queue_ack[2]),
    .queue_data      (queue_data[2])
  );

  wl_port_link u_link3 (
    .clk_log         (clk_log),
    .rst_n           (log_rst_n),
    .scan_en         (scan_en),
    .lg_rst_n        (lg_rst_n[3]),
    .lg_log_ready    (lg_log_ready[3]),
    .lg_port_ready   (lg_port_ready[3]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[3]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[3]),
    .lg_ob_rd        (lg_ob_rd[3]),
    .lg_ob_raddr     (lg_ob_raddr[3]),
    .lg_ib_we        (lg_ib_we[3]),
    .lg_ib_waddr     (lg_ib_waddr[3]),
    .lg_ib_wdata     (lg_ib_wdata[3]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[3]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[3]),
    .request_one     (request_one[3]),
    .request_two     (request_two[3]),
    .grant           (grant[3]),
    .replay          (replay_active),
    .queue_read      (queue_read[3]),
    .queue_ack       (queue_ack[3]),
    .queue_data      (queue_data[3])
  );

  wl_port_link u_link4 (
    .clk_log         (clk_log),
    .rst_n           (log_rst_n),
    .scan_en         (scan_en),
    .lg_rst_n        (lg_rst_n[4]),
    .lg_log_ready    (lg_log_ready[4]),
    .lg_port_ready   (lg_port_ready[4]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[4]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[4]),
    .lg_ob_rd        (lg_ob_rd[4]),
    .lg_ob_raddr     (lg_ob_raddr[4]),
    .lg_ib_we        (lg_ib_we[4]),
    .lg_ib_waddr     (lg_ib_waddr[4]),
    .lg_ib_wdata     (lg_ib_wdata[4]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[4]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[4]),
    .request_one     (request_one[4]),
    .request_two     (request_two[4]),
    .grant           (grant[4]),
    .replay          (replay_active),
    .queue_read      (queue_read[4]),
    .queue_ack       (queue_ack[4]),
    .queue_data      (queue_data[4])
  );

  wl_port_link u_link5 (
    .clk_log         (clk_log),
    .rst_n           (log_rst_n),
    .scan_en         (scan_en),
    .lg_rst_n        (lg_rst_n[5]),
    .lg_log_ready    (lg_log_ready[5]),
    .lg_port_ready   (lg_port_ready[5]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[5]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[5]),
    .lg_ob_rd        (lg_ob_rd[5]),
    .lg_ob_raddr     (lg_ob_raddr[5]),
    .lg_ib_we        (lg_ib_we[5]),
    .lg_ib_waddr     (lg_ib_waddr[5]),
    .lg_ib_wdata     (lg_ib_wdata[5]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[5]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[5]),
    .request_one     (request_one[5]),
    .request_two     (request_two[5]),
    .grant           (grant[5]),
    .replay          (replay_active),
    .queue_read      (queue_read[5]),
    .queue_ack       (queue_ack[5]),
    .queue_data      (queue_data[5])
  );

  wl_port_link u_link6 (
    .clk_log         (clk_log),
    .rst_n           (log_rst_n),
    .scan_en         (scan_en),
    .lg_rst_n        (lg_rst_n[6]),
    .lg_log_ready    (lg_log_ready[6]),
    .lg_port_ready   (lg_port_ready[6]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[6]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[6]),
    .lg_ob_rd        (lg_ob_rd[6]),
    .lg_ob_raddr     (lg_ob_raddr[6]),
    .lg_ib_we        (lg_ib_we[6]),
    .lg_ib_waddr     (lg_ib_waddr[6]),
    .lg_ib_wdata     (lg_ib_wdata[6]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[6]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[6]),
    .request_one     (request_one[6]),
    .request_two     (request_two[6]),
    .grant           (grant[6]),
    .replay          (replay_active),
    .queue_read      (queue_read[6]),
    .queue_ack       (queue_ack[6]),
    .queue_data      (queue_data[6])
  );

  wl_port_link u_link7 (
    .clk_log         (clk_log),
    .rst_n           (log_rst_n),
    .scan_en         (scan_en),
    .lg_rst_n        (lg_rst_n[7]),
    .lg_log_ready    (lg_log_ready[7]),
    .lg_port_ready   (lg_port_ready[7]),
    .lg_ob_wptr_gray (lg_ob_wptr_gray[7]),
    .lg_ob_rptr_gray (lg_ob_rptr_gray[7]),
    .lg_ob_rd        (lg_ob_rd[7]),
    .lg_ob_raddr     (lg_ob_raddr[7]),
    .lg_ib_we        (lg_ib_we[7]),
    .lg_ib_waddr     (lg_ib_waddr[7]),
    .lg_ib_wdata     (lg_ib_wdata[7]),
    .lg_ib_wptr_gray (lg_ib_wptr_gray[7]),
    .lg_ib_rptr_gray (lg_ib_rptr_gray[7]),
    .request_one     (request_one[7]),
    .request_two     (request_two[7]),
    .grant           (grant[7]),
    .replay          (replay_active),
    .queue_read      (queue_read[7]),
    .queue_ack       (queue_ack[7]),
    .queue_data      (queue_data[7])
  );

  // Merge
  wl_merge u_merge (
    .clk_log         (clk_log),
    .rst_n           (log_rst_n),
    .request_one     (request_one),
    .request_two     (request_two),
    .grant           (grant),
    .port_word       (lg_ob_rdata),
    .flush_mode      (flush_mode),
    .replay_active   (replay_active),
    .read_pointer    (read_pointer),
    .reserve_pointer (reserve_pointer),
    .commit_pointer  (commit_pointer),
    .word_a          (word_a),
    .word_b          (word_b),
    .write_a         (write_a),
    .write_b         (write_b)
  );

  // Log
  wl_log u_log (
    .clk_log        (clk_log),
    .rst_n          (log_rst_n),
    .scan_en        (scan_en),
    .replay_active  (replay_active),
    .word_a         (word_a),
    .word_b         (word_b),
    .write_a        (write_a),
    .write_b        (write_b),
    .commit_index   (commit_pointer[10:0]),
    .read_request   (read_request),
    .read_pair      (read_pair),
    .read_ack       (read_ack),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .dist_word0     (dist_word0),
    .dist_word1     (dist_word1),
    .dist_valid0    (dist_valid0),
    .dist_valid1    (dist_valid1),
    .dist_bank0     (dist_bank0),
    .dist_bank1     (dist_bank1),
    .dist_same_bank (dist_same_bank),
    .dist_ack0      (dist_ack0),
    .dist_ack1      (dist_ack1),
    .queue_read     (queue_read),
    .queue_ack      (queue_ack),
    .queue_data     (queue_data)
  );

  // Drain and AXI4 master
  wl_drain u_drain (
    .clk_log         (clk_log),
    .rst_n           (log_rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .cfg_mode        (cfg_mode),
    .cfg_update      (log_update),
    .cfg_trace_base  (cfg_trace_base),
    .cfg_trace_size  (cfg_trace_size),
    .cfg_replay_len  (cfg_replay_len),
    .log_ready       (log_ready),
    .drain_busy      (drain_busy),
    .axi_error       (axi_error),
    .replay_done     (replay_done),
    .count_request   (count_request),
    .count_value     (count_value),
    .count_ack       (count_ack),
    .flush_mode      (flush_mode),
    .replay_active   (replay_active),
    .port_request    (request_one),
    .reserve_pointer (reserve_pointer),
    .commit_pointer  (commit_pointer),
    .read_pointer    (read_pointer),
    .read_request    (read_request),
    .read_pair       (read_pair),
    .read_ack        (read_ack),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .dist_word0      (dist_word0),
    .dist_word1      (dist_word1),
    .dist_valid0     (dist_valid0),
    .dist_valid1     (dist_valid1),
    .dist_bank0      (dist_bank0),
    .dist_bank1      (dist_bank1),
    .dist_same_bank  (dist_same_bank),
    .dist_ack0       (dist_ack0),
    .dist_ack1       (dist_ack1),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready)
  );

  // Timebase
  wl_timebase u_timebase (
    .clk_tb         (clk_tb),
    .rst_n          (tb_rst_n),
    .timebase_gray  (timebase_gray),
    .timebase_valid (timebase_valid),
    .timebase_ready (timebase_ready)
  );

  // Registers
  wl_apb_regs u_regs (
    .clk_apb        (clk_apb),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_mode       (cfg_mode),
    .port_update    (port_update),
    .log_update     (log_update),
    .cfg_trace_base (cfg_trace_base),
    .cfg_trace_size (cfg_trace_size),
    .cfg_replay_len (cfg_replay_len),
    .port_ready     (lg_port_ready),
    .port_late      (port_late),
    .port_lost      (port_lost),
    .log_ready      (log_ready),
    .timebase_valid (timebase_ready),
    .drain_busy     (drain_busy),
    .axi_error      (axi_error),
    .replay_done    (replay_done),
    .count_request  (count_request),
    .count_value    (count_value),
    .count_ack      (count_ack)
  );

  // Mesh pass-through
  wl_mesh_pipe u_mesh (
    .clk_mesh (clk_mesh),
    .mesh_in  (mesh_in),
    .mesh_out (mesh_out)
  );

  // Scan chains of the top are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

endmodule
