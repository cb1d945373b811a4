[tasks]
rtl
e4e2372

[options]
mode prove

[engines]
abc --keep-going pdr

[script]
read_slang --top mode_hold_proof icg_stub.sv wl_pkg.sv wl_sync.sv wl_clock_gate.sv wl_apb_regs.sv mode_hold_proof.sv
cutpoint -blackbox
prep -top mode_hold_proof

[files]
wl_pkg.sv rtl/wl_pkg.sv
wl_sync.sv rtl/wl_sync.sv
wl_clock_gate.sv rtl/wl_clock_gate.sv
rtl: wl_apb_regs.sv rtl/wl_apb_regs.sv
e4e2372: wl_apb_regs.sv build/checks/mode_hold/wl_apb_regs_e4e2372.sv
mode_hold_proof.sv tests/cases/mode_hold_proof.sv

[file icg_stub.sv]
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule
