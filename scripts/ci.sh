#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# check the tools first
for tool in signoff openroad yosys sby verilator python3 make; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
done

mkdir -p build/ci

# run sign-off on the sources
step top_function signoff run signoff/wl_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function
step port_design signoff run signoff/wl_port.toml --only lock,design --out build/ci/port_design

# run the bench with the rule runs, which sign-off's bench leaves out
step bench_rules make sim

# place the partition and hold it to its floorplan
step port_place make place-wl_port
step port_floorplan make check-floorplan-wl_port
step floorplan_selftest make check-floorplan-selftest

# check the flow's slack tables against the timer
step slack_tables make selftest-slack-tables

# prove the mode hold of the registers, and see the proof fail on e4e2372
step mode_hold make check-mode-hold
step mode_hold_selftest make selftest-mode-hold

# check the shift-mode output hold check on its small case
step output_hold_selftest make selftest-output-hold-shift

# hold both levels' constraints to their limits
step port_early signoff run signoff/wl_port.toml --early build/wl_port/placed.odb --out build/ci/port_early
step top_synth make synth-wl_top
step top_early signoff run signoff/wl_top.toml --early build/wl_top/synth.v -D partition=build/wl_port --out build/ci/top_early

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
