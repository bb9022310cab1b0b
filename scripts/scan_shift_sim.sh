#!/bin/bash
# usage: scripts/scan_shift_sim.sh [netlist] [work folder]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "${1:-$root/build/flow/results/asap7/pru/base/6_final.v}")
out=$(realpath -m "${2:-$root/build/scan/run}")
start=$(date +%s)

if [ ! -f "$netlist" ]; then
  echo "scan_shift_sim: no netlist $netlist"
  exit 2
fi
for tool in tclsh iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "scan_shift_sim: $tool is not installed"
    exit 2
  fi
done

# Icarus 12 and older leave the delayed signals of the cell models' timing checks undriven,
# so every flop and clock gate stays unknown.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1)
if [ "${version:-0}" -lt 13 ]; then
  echo "scan_shift_sim: Icarus Verilog ${version:-of unknown version} is too old, 13 or later is needed"
  exit 2
fi

# cell models are read in place from the platform
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v" "$root"/models/*.v)
for f in "${models[@]}" "$root/tests/cases/scan_shift_tb.v"; do
  if [ ! -f "$f" ]; then
    echo "scan_shift_sim: missing $f"
    exit 2
  fi
done

rm -rf "$out"
mkdir -p "$out"
echo "scan_shift_sim: $netlist"

# chains from the netlist
if ! tclsh "$root/scripts/scan_trace.tcl" "$netlist" "$out" "${models[@]}"; then
  echo "scan_shift_sim: netlist trace failed"
  exit 1
fi
chains=$(grep -c '^[0-9]' "$out/chains.txt")
longest=$(awk '$1 ~ /^[0-9]+$/ && $3 > n {n = $3} END {print n + 0}' "$out/chains.txt")
awk '$1 ~ /^[0-9]+$/ {print ($2 == "pclk") ? 1 : 0}' "$out/chains.txt" > "$out/clocks.mem"

# every chain is compared over more bits than the longest chain holds
cycles=$((2 * longest + 2))

# Icarus prints a 'sorry' note for each ifnone path of the cell library and
# goes on, so those lines are left out of a failure report.
if ! iverilog -g2005 -s scan_shift_tb -P scan_shift_tb.CHAINS=$chains -o "$out/sim.vvp" \
    "$root/tests/cases/scan_shift_tb.v" "$netlist" "$out/flavours.v" "${models[@]}" \
    > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -n 20
  echo "scan_shift_sim: compile failed"
  exit 1
fi

(cd "$out" && timeout 1200 vvp -n sim.vvp +cycles=$cycles > sim.log 2>&1)
status=$?
if [ $status -ne 0 ] || ! grep -q "^scan_shift_tb: $cycles cycles done" "$out/sim.log"; then
  tail -n 20 "$out/sim.log"
  echo "scan_shift_sim: simulation ended with status $status"
  exit 1
fi

tclsh "$root/scripts/scan_check.tcl" "$out/chains.txt" "$out/shift.log" $cycles | tee "$out/result.txt"
status=${PIPESTATUS[0]}
echo "scan_shift_sim: $(( $(date +%s) - start )) s"
exit $status
