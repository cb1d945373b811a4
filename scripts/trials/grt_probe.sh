#!/bin/sh
# Global-route probe of a top database (top trial 16 record)
#
# Usage: scripts/trials/grt_probe.sh SHIFT_DB PARTITION_VIEWS OUT_DIR PASSES THREADS [LAYERS ADJUST]
# Runs flow/top_grt.tcl up to its full route, which it ends after PASSES
# congestion passes with the overflow allowed, and writes the router's
# congestion report (OUT_DIR/probe_congestion.rpt) and the database. LAYERS
# (signal layers, default M2-M7) and ADJUST (the M2 to M5 adjustment, default
# 0.15) change the route for a probe only; the flow keeps its own values.
set -e
db=$1; views=$2; out=$3; passes=$4; threads=$5
layers=${6:-M2-M7}; adjust=${7:-0.15}
mkdir -p "$out"
line=$(grep -n 'global_route -congestion_report_file $out/grt_congestion.rpt -verbose' flow/top_grt.tcl | cut -d: -f1)
if [ -z "$line" ]; then
  echo "grt_probe: the full route's line was not found in flow/top_grt.tcl" >&2
  exit 1
fi
{
  head -n $((line - 1)) flow/top_grt.tcl
  echo "set_thread_count $threads"
  echo "global_route -congestion_iterations $passes -allow_congestion -congestion_report_file \$out/probe_congestion.rpt -verbose"
  echo "write_db \$out/probe_full.odb"
} | sed -e "s/^read_db \$::env(IN_DB)\$/read_db \$::env(IN_DB)\nset_thread_count $threads/" \
        -e "s/^set_routing_layers -signal M2-\$max_routing_layer /set_routing_layers -signal $layers /" \
        -e "s/^set_global_routing_layer_adjustment M2-M5 0.15\$/set_global_routing_layer_adjustment M2-M5 $adjust/" \
        -e "s/^set_global_routing_layer_adjustment M6-\$max_routing_layer 0.0\$/set_global_routing_layer_adjustment M6-${layers#*-} 0.0/" \
  > "$out/probe.tcl"
if [ "$layers" != "M2-M7" ] && ! grep -q "signal $layers " "$out/probe.tcl"; then
  echo "grt_probe: the signal layers were not set" >&2
  exit 1
fi
LEVEL=wl_top BUILD_DIR=$out SDC_FILE=constraints/wl_top.func.sdc IN_DB=$db PARTITION_DIR=$views \
  openroad -no_splash -exit "$out/probe.tcl" > "$out/probe.log" 2>&1
grep -A 12 "Final congestion report" "$out/probe.log" | tail -n 12
grep "Total wirelength" "$out/probe.log" | tail -n 1
