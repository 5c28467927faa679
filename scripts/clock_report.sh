#!/usr/bin/env bash
# clock insertion, skew and clock-path slew in every mode at both corners, one session each
# usage: clock_report.sh OUT_FOLDER REPORT, with LAYOUT_SHELL, CLOCK_LAYOUT, CLOCK_SPEF and CLOCK_EXTRA set,
# and CLOCK_CONSTRAINTS for another release's constraints
set -uo pipefail
out=$1
report=$2
rm -rf "$out"
mkdir -p "$out"

session() {
    local mode=$1 corner=$2
    CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_SDC=${CLOCK_CONSTRAINTS:-constraints}/furling_lwc_$mode.sdc CLOCK_ROWS=$out/${mode}_$corner.txt \
        timeout 1800 $LAYOUT_SHELL scripts/clock_report.tcl > "$out/${mode}_$corner.log" 2>&1
    echo "$?" > "$out/${mode}_$corner.status"
}
export -f session
export out

# three sessions at a time, four threads each
printf '%s\n' "full slow" "full fast" "half slow" "half fast" "shift slow" "shift fast" |
    xargs -P 3 -L 1 bash -c 'session "$0" "$1"'

# every session must have run and given its rows
{
    printf '%-5s  %-6s  %-8s  %-9s  %7s  %5s  %6s  %-6s  %s\n' mode corner domain figure ps limit pins result pin
    for mode in full half shift; do
        for corner in slow fast; do
            cat "$out/${mode}_$corner.txt" 2>/dev/null
        done
    done
} > "$report"

failed=0
for mode in full half shift; do
    for corner in slow fast; do
        rows=$out/${mode}_$corner.txt
        if [ "$(cat "$out/${mode}_$corner.status" 2>/dev/null)" != 0 ] || [ ! -s "$rows" ] || grep -q '^error' "$rows"; then
            echo "$mode $corner: the session failed (see $out/${mode}_$corner.log)" | tee -a "$report"
            failed=1
        elif [ "$mode" != shift ]; then
            for figure in "core insertion" "pclk insertion" "core skew" "pclk skew" "ring_clk skew"; do
                set -- $figure
                grep -qE "^$mode +$corner +$1 +$2 " "$rows" || { echo "$mode $corner: no $figure" | tee -a "$report"; failed=1; }
            done
        fi
    done
done
grep -q ' over ' "$report" && failed=1
cat "$report"
[ $failed -eq 0 ]
