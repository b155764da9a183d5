#!/usr/bin/env bash
# Clock skew and insertion delay at each corner, on a routed database and its parasitics
set -uo pipefail
cd "$(dirname "$0")/.."

limits=""
corners=()
while [ $# -gt 0 ]; do
  case $1 in
    -odb) export STAGE_INPUT=$2; shift 2 ;;
    -parasitics) export SKEW_PARASITICS=$2; shift 2 ;;
    -limit) limits="$limits $2 {$3 $4}"; shift 4 ;;
    -macros) export SKEW_MACROS=$2; shift 2 ;;
    slow|fast) corners+=("$1"); shift ;;
    *)
      echo "usage: $0 [-odb FILE] [-parasitics SPEF|global_routing|placement] [-limit CLOCK SKEW INSERTION]... [-macros COUNT] [slow|fast]..."
      echo "CLOCK-SKEW FAIL"
      exit 1 ;;
  esac
done
[ -n "$limits" ] && export SKEW_LIMITS=$limits
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)
if [ ${#corners[@]} -gt 1 ] && [ -f "${SKEW_PARASITICS:-}" ]; then
  echo "clock_skew: one SPEF file serves one corner only"
  echo "CLOCK-SKEW FAIL"
  exit 1
fi

# Library and layer settings of the flow
names="PLATFORM_DIR LIB_DIR VT_FLAVORS MACRO_NAMES ROUTING_LAYERS ROUTING_LAYERS_CLOCK CLOCK_WIRE_LAYER REPAIR_DONT_USE"
while IFS='=' read -r name value; do
  export "$name=$value"
done < <(make -s --no-print-directory -f flow/settings.mk -f - settings <<EOF
settings:
	@\$(foreach name,$names,echo '\$(name)=\$(\$(name))';)
EOF
)

# One session for each corner, because with both loaded the latencies mix corners
build=build/clock_skew
mkdir -p $build
failed=0
for corner in "${corners[@]}"; do
  log=$build/clock_skew_$corner.log
  start=$SECONDS
  VIEW_CORNER=$corner openroad -no_init -exit -threads 2 scripts/clock_skew.tcl 2>&1 | tee $log
  status=$?
  # As in the flow, any STA warning (a SPEF net that matches nothing, say) fails the check
  if grep -qE '\[WARNING STA-|^Warning: ' $log; then
    echo "clock_skew: STA warnings at the $corner corner"
    status=1
  fi
  if [ $status -ne 0 ] || ! grep -q '^CLOCK-SKEW PASS' $log; then
    failed=1
  fi
  echo "clock_skew: $corner corner done in $((SECONDS - start)) s, log in $log"
done

if [ $failed -ne 0 ]; then
  echo "CLOCK-SKEW FAIL"
  exit 1
fi
echo "CLOCK-SKEW PASS"
