#!/bin/sh
# Four-state simulation after reset in Icarus, on the synthesized netlist. Extra arguments go to iverilog (for
# example -DFOUR_STATE_INJECT). Icarus 13 cannot elaborate the RTL's packed arrays of structs, so we simulate the
# gate netlist, whose X propagation is the more pessimistic of the two.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/four_state"
netlist="${NETLIST:-$root/build/flow/rde.synth.v}"
cells_dir="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
mkdir -p "$build"
[ -f "$netlist" ] || { echo "FOUR-STATE FAIL: no netlist at $netlist (run make synth)"; exit 1; }

# The kit ships models of the RVT cells only; the other flavours differ in name alone
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$cells_dir"/asap7sc7p5t_*_RVT_TT_*.v > "$build/cells_$flavour.v"
done

iverilog -g2012 -o "$build/rde_four_state" -s rde_four_state_tb "$@" \
  "$netlist" "$root"/models/fake*.sv "$cells_dir"/asap7sc7p5t_*_RVT_TT_*.v "$build/cells_L.v" "$build/cells_SL.v" \
  "$root/tests/four_state/rde_four_state_tb.sv"
vvp -n "$build/rde_four_state" | tee "$build/four_state.log"
grep -q "^FOUR-STATE PASS" "$build/four_state.log"
