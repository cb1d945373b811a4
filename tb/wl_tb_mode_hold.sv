// Mode hold around the update toggles
`timescale 1ns/1ps

module wl_tb_mode_hold
  import wl_tb_pkg::*;
(
  input logic       clk_apb,
  input logic [1:0] cfg_mode,
  input logic [7:0] port_update,
  input logic       log_update
);

  // A port at 250 MHz samples cfg_mode 2 to 3 of its cycles after the toggle
  // reaches it (0.5 ns), 8 to 12.5 ns after the toggle's edge, and the mode
  // takes up to 0.6 ns to its pins. A mode change must therefore come on the
  // toggle's own edge or more than 12.6 ns after it.
  localparam realtime HOLD_NS = 12.6;

  realtime toggled = -1.0e6;
  logic [1:0] mode_before = '0;
  logic [8:0] lines_before = '0;

  // Look at the registers between the edges, so each change is seen with the edge that made it
  // A mode change is checked against the last toggle of an earlier edge; a
  // toggle on the same edge is safe.
  always @(negedge clk_apb) begin
    realtime since;
    since = $realtime - toggled;
    if (cfg_mode != mode_before && checks_on) begin
      if (since <= HOLD_NS)
        error($sformatf("cfg_mode changed to %0d %0.1f ns after an update toggle, within the %0.1f ns hold",
                        cfg_mode, since, HOLD_NS));
    end
    if ({log_update, port_update} != lines_before)
      toggled = $realtime;
    mode_before = cfg_mode;
    lines_before = {log_update, port_update};
  end

endmodule

bind wl_apb_regs wl_tb_mode_hold u_mode_hold (
  .clk_apb     (clk_apb),
  .cfg_mode    (cfg_mode),
  .port_update (port_update),
  .log_update  (log_update)
);
