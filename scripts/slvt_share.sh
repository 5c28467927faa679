#!/usr/bin/env bash
# share of SLVT cells in a netlist, against the specification's 35%
# usage: slvt_share.sh NETLIST REPORT
set -euo pipefail
netlist=$1
report=$2

# standard cells by threshold flavour; tap, fill and decap cells have no function and are left out
awk -v limit=35 -v netlist="$netlist" '
    $1 ~ /_ASAP7_75t_(R|L|SL)$/ && $1 !~ /^(TAPCELL|FILLER|DECAP)/ {
        flavour = $1
        sub(/.*_ASAP7_75t_/, "", flavour)
        count[flavour]++
        cells++
    }
    END {
        if (cells == 0) {
            print "no standard cells found in " netlist
            exit 1
        }
        share = 100.0 * count["SL"] / cells
        printf "netlist     %s\n", netlist
        printf "cells       %d\n", cells
        printf "RVT         %d\n", count["R"]
        printf "LVT         %d\n", count["L"]
        printf "SLVT        %d\n", count["SL"]
        printf "SLVT share  %.1f%%, limit %d%%: %s\n", share, limit, share <= limit ? "pass" : "over"
        exit share <= limit ? 0 : 1
    }' "$netlist" > "$report" || { cat "$report"; exit 1; }
cat "$report"
