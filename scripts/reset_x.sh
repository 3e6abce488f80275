#!/usr/bin/env bash
# Four-state reset run in Icarus
set -u

# Arguments: a run name, then the netlist, or nothing for the RTL, and any plusargs
name=$1
netlist=${2:-}
shift 2 2>/dev/null || shift $#
flow_home=${FLOW_HOME:-/opt/orfs/flow}
out=build/checks/reset_x/$name
mkdir -p "$out"

# Choose the design sources
if [ -z "$netlist" ]; then
  design=$(sed -n 's/^ *"\(rtl\/[A-Za-z0-9_]*\.sv\)",\{0,1\}$/\1/p' design.json)
  echo "reset_x: $name on the RTL of design.json"
elif [ -f "$netlist" ]; then
  design=$netlist
  echo "reset_x: $name on $netlist"
else
  echo "reset_x: no netlist $netlist"
  echo "RESET-X FAIL"
  exit 1
fi

# Give the kit's RVT cell models LVT and SLVT twins
kit_models=$(LC_ALL=C ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$flow_home"/platforms/asap7/verilog/stdcell/empty.v 2>/dev/null)
if [ -z "$kit_models" ]; then
  echo "reset_x: no ASAP7 cell models under $flow_home"
  echo "RESET-X FAIL"
  exit 1
fi
cat $kit_models > "$out/cells.v"
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" $kit_models >> "$out/cells.v"
done

# Compile
if ! iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb tb/sensor_stimulus_pkg.sv models/droop_temp_sensor.sv \
    models/fakeram_256x64.v models/fakeregfile_128x64.v models/fakeregfile_64x64.v "$out/cells.v" $design \
    scripts/reset_x_tb.sv > "$out/compile.log" 2>&1; then
  grep -v "sorry:" "$out/compile.log" | tail -20
  echo "reset_x: compile failed, see $out/compile.log"
  echo "RESET-X FAIL"
  exit 1
fi

# Run, with a limit in wall-clock time
# An always_comb that Icarus keeps waking in one time step stops simulated time, and only this limit ends it.
timeout 300 stdbuf -oL vvp -n "$out/sim.vvp" "$@" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
if [ "$status" -eq 124 ]; then
  echo "reset_x: no end within 300 s of wall-clock time"
  echo "RESET-X FAIL"
  exit 1
fi
grep -q '^RESET-X PASS$' "$out/sim.log"
