# Sourced by the hand-run tests of the repair rounds' routing: sets $start to the routed database
# named as the first argument, or builds the installed flow's example design gcd on the same
# platform into $work/gcd (a few minutes) and uses its 5_route.odb. Needs $work.
start=${1:-}
if [ -z "$start" ]; then
  : "${FLOW_HOME:?FLOW_HOME is not set}"
  make -C "$FLOW_HOME" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" WORK_HOME="$work/gcd" \
    NUM_CORES=4 > "$work/gcd.log" 2>&1 || { echo "bad: the example design did not build ($work/gcd.log)"; exit 1; }
  start=$work/gcd/results/asap7/gcd/base/5_route.odb
fi
[ -f "$start" ] || { echo "bad: no routed database $start"; exit 1; }
