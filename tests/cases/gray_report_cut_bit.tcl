# Gray bus with one bit cut

# Disconnect the first synchronizer stage of u_port5/lg_ib_wptr_gray[2] from
# its net, as an open in the routed netlist would leave it.
set pin [get_pins {u_port5/lg_ib_wptr_gray[2]}]
set capture [get_fanout -from $pin -endpoints_only -flat]
set net [get_nets -of_objects $capture]
disconnect_pin $net $capture
puts "fault: [get_full_name $capture] cut from [get_full_name $net]"
