#!/usr/bin/env bash
# the landing checks on the current release: function, synthesis, layout with its checks, equivalence,
# floorplan targets, port buffers, the nets across the centre line, the scan enable tree, the clock cells
# against the grid's stripes and early sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
out=build/ci
mkdir -p $out
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > $out/$name.log 2>&1; then
        echo "   pass"
        passed=$((passed + 1))
    else
        echo "   FAIL (last lines of $out/$name.log)"
        tail -25 $out/$name.log | sed 's/^/   | /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

function_checks=lock,design,bench,coverage,mutants

step function signoff run -j $threads signoff/furling_lwc.toml --only $function_checks --out $out/function
step extra_bench make bench_extra
step synthesis make synth
step layout make flow PNR_THREADS=$threads
step equivalence make equivalence
step floorplan make check_floorplan
step floorplan_bad_input make check_floorplan_fails
step port_buffers make port_buffers
step port_buffers_bad_input make port_buffers_fails
step centre_line make centre_line
step centre_line_bad_input make centre_line_fails
step scan_enable make check_scan_enable
step scan_enable_bad_input make check_scan_enable_fails
step clock_feed make check_clock_feed
step clock_feed_bad_input make check_clock_feed_fails
step early signoff run -j $threads signoff/furling_lwc.toml --early build/flow/placed/furling_lwc.def --out $out/early

echo
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
