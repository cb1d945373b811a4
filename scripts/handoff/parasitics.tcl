# Parasitics

source flow/common.tcl
set_thread_count 4
set handoff $::env(HANDOFF_DIR)
read_db $::env(IN_DB)
file mkdir $handoff

# Extract with the flow's rules
# The kit's rule file holds one density model and no RC corners, so one
# extraction serves every corner; the corner files link to it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $handoff/$top_module.spef
foreach corner {slow typical fast} {
  file delete $handoff/${top_module}_$corner.spef
  exec ln -s $top_module.spef $handoff/${top_module}_$corner.spef
}
puts "parasitics: wrote $handoff/$top_module.spef"
