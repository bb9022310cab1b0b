#!/bin/bash
# usage: tests/scan_damage/run.sh [netlist]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "${1:-$root/build/flow/results/asap7/pru/base/6_final.v}")
out=$root/build/scan/damage
mkdir -p "$out"

# the good netlist passes and gives the chain members
if ! bash "$root/scripts/scan_shift_sim.sh" "$netlist" "$out/good" > "$out/good.log" 2>&1; then
  tail -n 25 "$out/good.log"
  echo "scan damage: the good netlist fails"
  exit 1
fi
tail -n 2 "$out/good.log"

# every damaged copy must fail, and for its own reason
declare -A reason=(
  [cut]="chain  3 .* FAIL  scan input of .* is unconnected"
  [inverter]="chain  5 .* FAIL  an odd number of inverters"
  [swap]="clocked scan flops on no chain"
  [scan_enable]="chain  9 .* FAIL  scan_out (is x|differs)"
  [stuck]="chain 11 .* FAIL  scan_out differs"
)
missed=0
for case in cut inverter swap scan_enable stuck; do
  if ! tclsh "$root/tests/scan_damage/damage.tcl" "$netlist" "$out/good/members.txt" $case "$out/$case.v"; then
    echo "scan damage: cannot make the $case copy"
    exit 1
  fi
  if bash "$root/scripts/scan_shift_sim.sh" "$out/$case.v" "$out/$case" > "$out/$case.log" 2>&1; then
    echo "$case: passed, but must fail"
    missed=1
  elif ! grep -qE "${reason[$case]}" "$out/$case.log"; then
    echo "$case: failed, but not with '${reason[$case]}'"
    missed=1
  else
    echo "$case: fails as it must"
  fi
  grep -E "FAIL|scan_trace|scan_shift_sim: [a-z]" "$out/$case.log" | head -n 5
  rm -f "$out/$case.v"
done
exit $missed
