#!/bin/bash
# Four-state reset simulation

set -euo pipefail
cd "$(dirname "$0")/.."

netlist="${1:-}"
if [ -z "${netlist}" ]; then
  echo "usage: scripts/four_state.sh NETLIST [WORK_DIRECTORY [BENCH]]"
  exit 2
fi
work="${2:-$(dirname "${netlist}")/checks/four_state}"
bench="${3:-tb/four_state/four_state_tb.v}"
rm -rf "${work}"
mkdir -p "${work}"

# Map the cells onto the kit's models
echo "reading ${netlist}"
source scripts/simulation_netlist.sh
simulation_netlist "${netlist}" "${work}/flc_top_kit.v" "${work}/flops.sdf"

# Build the bench
echo "compiling with Icarus Verilog"
iverilog -g2012 -gspecify -o "${work}/four_state.vvp" \
  -s four_state_tb "${bench}" "${work}/flc_top_kit.v" \
  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv \
  "${cell_models[@]}" \
  > "${work}/compile.log" 2>&1 \
  || { grep -vE "warning: Timing checks|sorry: ifnone" "${work}/compile.log" | tail -n 20; echo "FAIL  the bench does not build"; exit 1; }

# Simulate from an unknown state
start=$(date +%s)
vvp -n "${work}/four_state.vvp" "+flop_delays=${work}/flops.sdf" > "${work}/simulation.log" 2>&1 || true
grep -vE "^(SDF (INFO|WARNING)|.*\$finish called)" "${work}/simulation.log" | head -n 40
echo "simulation took $(( $(date +%s) - start )) s"
if grep -q "SDF ERROR" "${work}/simulation.log"; then
  echo "FAIL  the flop delays were not annotated"
  exit 1
fi
if ! grep -q "^FOUR STATE PASS$" "${work}/simulation.log" || grep -qE "^(ERROR|FOUR STATE FAIL)" "${work}/simulation.log"; then
  echo "four-state simulation FAILED"
  exit 1
fi
echo "four-state simulation passed"
