#!/usr/bin/env bash
# Our check of a hand-off view set against its routed database
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:-build/flow/views}
database=${2:-$(dirname "$views")/final.odb}
[ -d "$views" ] && [ -f "$database" ] || { echo "usage: $0 [VIEWS [DATABASE]]"; echo "CHECK-VIEWS FAIL"; exit 1; }

# Library settings of the flow
names="LIB_DIR VT_FLAVORS MACRO_NAMES"
while IFS='=' read -r name value; do
  export "$name=$value"
done < <(make -s --no-print-directory -f flow/settings.mk -f - settings <<MAKE
settings:
	@\$(foreach name,$names,echo '\$(name)=\$(\$(name))';)
MAKE
)

build=build/check_views
mkdir -p $build
failed=0
rm -f $build/arrivals_*.txt

# Late and early arrival at each output, as the timing views are written
for corner in slow fast; do
  CHECK_VIEWS=$views CHECK_CORNER=$corner CHECK_MODE=func CHECK_ARRIVALS=$build/arrivals_$corner.txt \
    sta -no_init -exit -threads 3 scripts/check_views.tcl > $build/arrivals_$corner.log 2>&1 \
    || { echo "check_views: no arrivals at $corner, log in $build/arrivals_$corner.log"; failed=1; }
done

openroad -python -exit scripts/check_views.py --views "$views" --odb "$database" --arrivals $build 2>&1 | tee $build/views.log
grep -q '^check_views: PASS' $build/views.log || failed=1

for mode in func shift; do
  for corner in slow fast; do
    log=$build/sdc_${mode}_$corner.log
    CHECK_VIEWS=$views CHECK_CORNER=$corner CHECK_MODE=$mode sta -no_init -exit -threads 3 scripts/check_views.tcl > $log 2>&1
    status=$?
    # Any warning or error while the views are read fails, and so does any finding of check_setup or of
    # the clock edge count
    findings=$(sed -n '/^check_views: libraries read/,/^check_views: views read/p' $log | grep -cE 'Warning|Error|WARNING|ERROR')
    setup=$(sed -n '/^check_views: views read/,/^check_views: setup checked/p' $log | grep -E 'Warning|Error|WARNING|ERROR')
    slack=$(grep -E '^worst slack|^tns' $log | tr '\n' ' ')
    echo "sdc $mode at $corner: exit $status, $findings warnings or errors while reading; $slack"
    [ -n "$setup" ] && echo "sdc $mode at $corner: check_setup: $setup"
    if [ $status -ne 0 ] || [ "$findings" -ne 0 ] || ! grep -q '^check_views: setup checked' $log || [ -n "$setup" ]; then
      sed -n '/^check_views: libraries read/,/^check_views: views read/p' $log | grep -E 'Warning|Error|WARNING|ERROR' | head -5
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "CHECK-VIEWS FAIL"
  exit 1
fi
echo "CHECK-VIEWS PASS"
