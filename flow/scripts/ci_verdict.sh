#!/usr/bin/env bash
# =============================================================================
# ci_verdict.sh : pass or fail a ci_checks.tcl log
# =============================================================================
set -u
log=$1
status=0

# sections
for title in "== sdc" "== check_setup" "== placement" "== supply VDD" "== supply VSS" "== end"; do
    if ! grep -q "^$title" "$log"; then
        echo "ci-flow: section '$title' is missing from $log"
        status=1
    fi
done

# the tool's own messages
declare -A meaning=(
    ["STA-0[0-9]{3}\\] .*not found"]="an SDC name matches nothing"
    ["STA-0440"]="an SDC delay names a port of the wrong direction"
    ["unconstrained endpoint"]="an endpoint is unconstrained"
    ["missing set_(input|output)_delay"]="a port has no delay"
    ["unclocked"]="a register has no clock"
    ["DPL-0033"]="a macro or cell is placed illegally"
    ["PSM-0039"]="an instance is not connected to its supply"
    ["PSM-0069"]="a supply net is not connected"
    ["^Error|\\[ERROR"]="the check session hit an error"
)
for pattern in "${!meaning[@]}"; do
    if grep -Eiq "$pattern" "$log"; then
        echo "ci-flow: ${meaning[$pattern]}:"
        grep -Ei -m 5 "$pattern" "$log" | sed 's/^/    /'
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "ci-flow: constraints, placement and supplies clean in $log"
fi
exit $status
