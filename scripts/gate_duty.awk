# enabled-cycle fraction of each gate class while the link is up, against the most that class may take
# An enable stuck high shows as a class at or near 100%, which no functional check can see.
function class_of(path,    parts, count, gate) {
    count = split(path, parts, ".")
    gate = parts[count - 1]
    if (gate == "u_read_gate") return "read clock"
    if (gate == "u_write_gate") return "write clock"
    if (gate == "u_read_data_gate") return "read register"
    if (gate == "u_held_gate") return "output register"
    if (gate == "u_entry_gate") return "skid entries"
    if (gate == "u_select_gate") return "slot selects"
    if (gate == "u_head_gate") return "record heads"
    if (gate == "u_record_gate") return "record queue"
    if (gate == "u_snap_gate") return "counter snapshot"
    if (gate ~ /^u_(pending_map|lane_map|logical|pipe_logical)_gate$/) return "lane maps"
    if (gate == "u_slot_gate") return "slot words"
    if (gate == "u_byte_gate") return "assembly bytes"
    if (gate == "u_pclk_gate") return "pclk lanes"
    return "other"
}

BEGIN {
    limit["read clock"] = 0.80
    limit["write clock"] = 0.995
    limit["read register"] = 0.80
    limit["output register"] = 0.80
    limit["skid entries"] = 0.50
    limit["slot selects"] = 0.01
    limit["record heads"] = 0.05
    limit["record queue"] = 0.05
    limit["counter snapshot"] = 0.01
    limit["lane maps"] = 0.01
    limit["slot words"] = 0.80
    limit["assembly bytes"] = 0.80
    limit["pclk lanes"] = 1.00
    limit["other"] = 1.00
}

$1 == "GATE" && $5 > 0 {
    name = class_of($2)
    fraction = $6 / $5
    gates[name]++
    total[name] += fraction
    if (!(name in lowest) || fraction < lowest[name]) lowest[name] = fraction
    if (!(name in highest) || fraction > highest[name]) highest[name] = fraction
    whole[name] += $3 > 0 ? $4 / $3 : 0
}

END {
    failed = 0
    printf "%-18s %5s %8s %8s %8s %8s %8s  %s\n", "class", "gates", "run", "link up", "lowest", "highest", "limit", "verdict"
    for (name in gates) {
        verdict = highest[name] <= limit[name] ? "pass" : "FAIL"
        if (verdict == "FAIL") failed++
        printf "%-18s %5d %7.1f%% %7.1f%% %7.1f%% %7.1f%% %7.1f%%  %s\n", name, gates[name], 100 * whole[name] / gates[name], \
            100 * total[name] / gates[name], 100 * lowest[name], 100 * highest[name], 100 * limit[name], verdict
    }
    if (length(gates) == 0) {
        print "no gate counts in the log"
        failed++
    }
    print failed ? "GATE DUTY FAIL" : "GATE DUTY PASS"
    exit failed > 0
}
