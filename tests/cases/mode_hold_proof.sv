// Mode hold proof of the registers
module mode_hold_proof (
  input  logic        clk_apb,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [7:0]  port_ready,
  input  logic [7:0]  port_late,
  input  logic [7:0]  port_lost,
  input  logic        log_ready,
  input  logic        timebase_valid,
  input  logic        drain_busy,
  input  logic        axi_error,
  input  logic        replay_done,
  input  logic        count_request,
  input  logic [26:0] count_value
);

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [1:0]  cfg_mode;
  logic [7:0]  port_update;
  logic        log_update;
  logic [39:9] cfg_trace_base;
  logic [31:9] cfg_trace_size;
  logic [31:5] cfg_replay_len;
  logic        count_ack;

  wl_apb_regs u_regs (
    .clk_apb        (clk_apb),
    .rst_n          (rst_n),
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
    .port_ready     (port_ready),
    .port_late      (port_late),
    .port_lost      (port_lost),
    .log_ready      (log_ready),
    .timebase_valid (timebase_valid),
    .drain_busy     (drain_busy),
    .axi_error      (axi_error),
    .replay_done    (replay_done),
    .count_request  (count_request),
    .count_value    (count_value),
    .count_ack      (count_ack)
  );

  // Keep the previous edge's bus and registers
  logic        started = 1'b0;
  logic        held_last;
  logic        write_last;
  logic [11:0] address_last;
  logic [31:0] data_last;
  logic [8:0]  lines_last;
  logic [1:0]  mode_last;
  logic        reset_last;
  logic        toggle_last = 1'b0;
  logic        clear_last = 1'b0;

  always_ff @(posedge clk_apb) begin
    started <= 1'b1;
    held_last <= apb_psel && (!apb_penable || !apb_pready);
    write_last <= apb_pwrite;
    address_last <= apb_paddr;
    data_last <= apb_pwdata;
    lines_last <= {log_update, port_update};
    mode_last <= cfg_mode;
    reset_last <= !rst_n;
    toggle_last <= started && !reset_last && ({log_update, port_update} != lines_last);
    clear_last <= started && reset_last && ({log_update, port_update} != lines_last);
  end

  // Start in reset, then follow APB
  // A setup cycle and an access cycle without pready are followed by an
  // access to the same address, and every access follows one of them.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else if (held_last) begin
      assume (apb_psel && apb_penable);
      assume (apb_pwrite == write_last);
      assume (apb_paddr == address_last);
      assume (apb_pwdata == data_last);
    end else begin
      assume (!(apb_psel && apb_penable));
    end
  end

  // Hold the mode for the edge after every toggle
  // A reset clears cfg_mode at the edge where it arrives, which no logic can
  // order against a toggle, so only the changes of a running block count. A
  // line that a reset clears is a toggle too, checked on its own.
  always_comb begin
    if (toggle_last && !reset_last) begin
      hold_after_toggle: assert (cfg_mode == mode_last);
    end
    if (clear_last && !reset_last) begin
      hold_after_reset_clear: assert (cfg_mode == mode_last);
    end
  end

endmodule
