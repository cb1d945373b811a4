# Wire RC for the flow's estimates

# Source this after the platform's setRC.tcl and after define_corners.
# set_layer_rc and set_wire_rc set only the corners that exist when they
# run, and set_layer_rc without -corner also writes the values into the
# database's technology layers. Units are the libraries' (kohm and fF per um).
# The level is read as ::level, since the flow sources this inside a proc.

# Layer capacitance of the partition for the global-route estimate
# The partition's routes read 3 to 25% more capacitance per um than the
# platform's figures. Each line repeats the platform's resistance, because
# set_layer_rc without -resistance sets it to zero. The extraction's own
# resistance is lower (29.7 ohm/um on M2, 31.8 on M3), but with it the
# estimate read long data nets 20 to 25% short on both levels. On the
# partition, doubled via resistance brought them to 0.85 of the extraction but
# put the clock nets' wire delay 1.2 to 2.1 times over, so the guides seem to
# count fewer vias on data nets than the routes hold.
if {$::level == "wl_port"} {
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.97E-01
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.93E-01
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.94E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.80E-01
}

# Wires at placement, per um of the Steiner tree
# On the partition, signal routes run 5 to 40% longer than the tree and the
# vias of a short net outweigh its wire. Its clock branches climb through V1
# to V3 at every sink, which M5's own figure leaves out. The top's routes
# follow the tree, so only its signal resistance is raised.
if {$::level == "wl_port"} {
  set_wire_rc -signal -resistance 5.8E-02 -capacitance 2.2E-01
  set_wire_rc -clock -resistance 2.5E-02 -capacitance 1.85E-01
} else {
  set_wire_rc -signal -resistance 3.8E-02 -capacitance 1.73E-01
  set_wire_rc -clock -resistance 1.93E-02 -capacitance 1.72E-01
}
