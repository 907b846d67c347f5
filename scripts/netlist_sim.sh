#!/bin/bash
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 scan|reset NETLIST WORK_DIR"
  exit 1
fi
mode=$1
netlist=$2
work=$3
name=$mode-sim
time_limit=${SIM_TIME_LIMIT:-900}

fail() {
  echo "$name: FAIL, $*"
  exit 1
}

# INPUTS
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "netlist $netlist not found"
case $mode in
  scan) bench=rxd_scan_tb ;;
  reset) bench=rxd_reset_tb ;;
  *) fail "unknown mode $mode" ;;
esac
models=(sim/fakeram_256x64.sv sim/fakeram7_128x64.sv sim/fakeram7_64x256.sv)
for model in "${models[@]}" tb/$bench.sv; do
  [ -s "$model" ] || fail "$model not found"
done
mkdir -p "$work"
rm -f "$work/$mode.vvp" "$work/$mode.log" "$work/netlist.v" "$work/scan_chains.svh"

# CELL MODELS
python3 scripts/sim_cells.py "$work/asap7_cells.v" || fail "no cell models"

# NETLIST COPY AND CHAINS
if [ "$mode" = scan ]; then
  python3 scripts/sim_netlist.py "$netlist" "$work/netlist.v" --chains 16 \
    --report "$work/scan_chains.txt" --include "$work/scan_chains.svh" || fail "chain trace of $netlist"
else
  python3 scripts/sim_netlist.py "$netlist" "$work/netlist.v" || fail "cannot read $netlist"
fi

# COMPILE
start=$SECONDS
iverilog -g2012 -o "$work/$mode.vvp" -I "$work" -s $bench tb/$bench.sv \
  "$work/asap7_cells.v" "${models[@]}" "$work/netlist.v" > "$work/${mode}_compile.log" 2>&1
status=$?
head -n 20 "$work/${mode}_compile.log"
[ $status -eq 0 ] && [ -s "$work/$mode.vvp" ] || fail "iverilog exit $status, log in $work/${mode}_compile.log"
echo "$name: compiled in $((SECONDS - start)) s"

# SIMULATE
start=$SECONDS
timeout $time_limit vvp -n "$work/$mode.vvp" > "$work/$mode.log" 2>&1
status=$?
rm -f "$work/$mode.vvp"
cat "$work/$mode.log"
[ $status -ne 124 ] || fail "time-out after $time_limit s"
echo "$name: simulated in $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "vvp exit $status"
grep -q "^$name: PASS" "$work/$mode.log" || fail "no pass line in $work/$mode.log"
