#!/usr/bin/env bash
# every bench run in the simulator ($SIM_RTL), with the RTL assertions active
# usage: bench_assert.sh RTL_FOLDER OUT_FOLDER
set -uo pipefail
rtl=$1
out=$2
design=${DESIGN_JSON:-design.json}
mkdir -p "$out"

sources=$(jq -r '.files[]' "$design" | sed "s|^rtl/|$rtl/|")
bench=$(jq -r '.bench.files | join(" ")' "$design")
top=$(jq -r '.bench.top' "$design")
period=$(jq -r '.clocks[0].period_ns' "$design")

# the design's runs, then the extra benches of the sign-off configuration, one line each: top, files, plusargs
config=${BENCH_CONFIG:-signoff/furling_lwc.toml}
run_list() {
    jq -r --arg top "$top" --arg bench "$bench" '.bench.plusargs[] | [$top, $bench, .] | join("\t")' "$design"
    python3 -c '
import sys, tomllib
for extra in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []):
    for plusargs in extra["plusargs"]:
        print("\t".join([extra["top"], " ".join(extra["files"]), plusargs]))
' "$config" || echo "unreadable configuration $config"
}

runs=0
failed=0
while IFS=$'\t' read -r run_top run_bench plusargs; do
    if [ -z "$plusargs" ]; then
        echo "bench_assert: $run_top"
        failed=$((failed + 1))
        continue
    fi
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$out/$name.log
    start=$SECONDS
    timeout 600 $SIM_RTL $sources models/*.v $run_bench --top "$run_top" $plusargs +period_ns=$period > "$log" 2>&1
    status=$?

    # a run passes on exit 0 with BENCH PASS as its last line
    verdict=pass
    if [ $status -ne 0 ]; then
        verdict="FAIL, exit $status"
    elif grep -q 'BENCH FAIL' "$log" || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
        verdict="FAIL, no BENCH PASS"
    fi
    printf '%-24s %-22s %4d s  %s\n' "$name" "$verdict" $((SECONDS - start)) "$(grep -c '^BENCH PASS$' "$log") BENCH PASS"
    runs=$((runs + 1))
    [ "$verdict" = pass ] || failed=$((failed + 1))
done < <(run_list)

echo "$((runs - failed)) of $runs runs pass"
[ $runs -gt 0 ] && [ $failed -eq 0 ]
