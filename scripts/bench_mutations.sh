#!/usr/bin/env bash
# each mutation in tests/cases on a copy of rtl/, through the bench runs that its "caught by:" line names
# usage: bench_mutations.sh OUT_FOLDER [PATCH...]
# A mutation counts as caught only when the bench itself prints BENCH FAIL. The simulator ($SIM_RTL)
# keeps the RTL's assertions active, and a run that fails on an assertion alone is not counted.
set -uo pipefail
out=$1
shift
if [ $# -gt 0 ]; then
    patches=("$@")
else
    patches=(tests/cases/mutant_*.patch tests/cases/marker_drop_ungated.patch)
fi
if [ -z "${SIM_RTL:-}" ]; then
    echo "bench_mutations: SIM_RTL is not set" >&2
    exit 2
fi
mkdir -p "$out"

bench=$(jq -r '.bench.files[]' design.json)
top=$(jq -r '.bench.top' design.json)
period=$(jq -r '.clocks[0].period_ns' design.json)

# run RTL_FOLDER PLUSARGS LOG: exit status of the simulator
run() {
    local sources
    sources=$(jq -r '.files[]' design.json | sed "s|^rtl/|$1/|")
    timeout 600 $SIM_RTL $sources models/*.v $bench --top "$top" $2 +period_ns=$period > "$3" 2>&1
}

runs_of() {
    sed -n 's/^caught by: //p' "$1" | tr ',' '\n' | sed 's/^ *//; s/ *$//' | grep -v '^$'
}

failed=0

# every named run passes on the unchanged RTL
declare -A reference
for patch in "${patches[@]}"; do
    while read -r plusargs; do
        reference["$plusargs"]=1
    done < <(runs_of "$patch")
done
for plusargs in "${!reference[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log=$out/reference.$name.log
    run rtl "$plusargs" "$log"
    status=$?
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
        printf '%-36s %-22s %s\n' reference "$name" pass
    else
        printf '%-36s %-22s %s\n' reference "$name" "FAIL, exit $status"
        failed=$((failed + 1))
    fi
done

for patch in "${patches[@]}"; do
    case_name=$(basename "$patch" .patch)
    folder=$out/$case_name
    rm -rf "$folder"
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    if ! patch -s -p1 -d "$folder" < "$patch"; then
        printf '%-36s %-22s %s\n' "$case_name" - "FAIL, patch does not apply"
        failed=$((failed + 1))
        continue
    fi
    plusargs_list=$(runs_of "$patch")
    if [ -z "$plusargs_list" ]; then
        printf '%-36s %-22s %s\n' "$case_name" - "FAIL, no caught by line"
        failed=$((failed + 1))
        continue
    fi
    while read -r plusargs; do
        name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
        log=$folder/$name.log
        run "$folder/rtl" "$plusargs" "$log"
        status=$?
        if grep -q 'BENCH FAIL' "$log"; then
            printf '%-36s %-22s caught: %s\n' "$case_name" "$name" "$(grep -m 1 '^ERROR [0-9]' "$log" | cut -c 1-140)"
        else
            printf '%-36s %-22s %s\n' "$case_name" "$name" "NOT CAUGHT, exit $status, $(grep -c '^BENCH PASS$' "$log") BENCH PASS"
            failed=$((failed + 1))
        fi
    done <<< "$plusargs_list"
done

echo "${#patches[@]} mutations, $failed failures"
[ $failed -eq 0 ]
