#!/bin/sh
# Scan shift through every chain of the routed netlist, in Icarus
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/scan_shift"
netlist="${NETLIST:-$root/build/flow/final.v}"
cells_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"
rm -f "$build/chains.txt" "$build/scan_shift.log"
[ -f "$netlist" ] || { echo "SCAN-SHIFT FAIL: no netlist at $netlist (run make route)"; exit 1; }

# Chain lengths and inversions from the netlist alone
python3 "$root/tests/scan_shift/trace_chains.py" "$netlist" "$build/chains.txt" \
  || { echo "SCAN-SHIFT FAIL: chains not traced"; exit 1; }

# Cell models in three flavours
# The kit ships models of the RVT cells only, and the other flavours differ in name alone. We give the flops 10 ps
# from clock to QN, because at zero delay a register two clock buffers deeper than the one before it in the chain
# already samples that register's new value.
for flavour in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e "s/buf (QN, int_fwire_IQN)/buf #0.01 (QN, int_fwire_IQN)/" \
    "$cells_dir"/asap7sc7p5t_*_RVT_TT_*.v > "$build/cells_$flavour.v"
done

iverilog -g2012 -o "$build/rde_scan_shift" -s rde_scan_shift_tb "$netlist" "$root"/models/fake*.sv \
  "$build/cells_R.v" "$build/cells_L.v" "$build/cells_SL.v" "$root/tests/scan_shift/rde_scan_shift_tb.sv" \
  > "$build/compile.log" 2>&1 \
  || { grep -i error "$build/compile.log" | head; echo "SCAN-SHIFT FAIL: netlist not compiled"; exit 1; }
vvp -n "$build/rde_scan_shift" "+chains=$build/chains.txt" | tee "$build/scan_shift.log"
grep -q "^SCAN-SHIFT PASS" "$build/scan_shift.log" && exit 0
grep -q "^SCAN-SHIFT FAIL" "$build/scan_shift.log" || echo "SCAN-SHIFT FAIL: simulation ended without a result"
exit 1
