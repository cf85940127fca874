#!/usr/bin/env bash
# Runs a change stage (flow/eco_change.tcl) in placement rounds until one meets every figure that a
# change must keep, and keeps that round's results in the stage's folder. A round meets them when
#   - the stage's own setup and hold slack after repair, at both corners, are 0 or more,
#   - a fresh global route of its result (scripts/route_overflow.tcl, as make report-overflow runs
#     it) leaves no more gcells over capacity than OVERFLOW_LIMIT,
#   - and, measured only on a round that meets those, its final timing (flow/final.tcl) keeps the
#     alignment broadcast's reserve of RESERVE_LIMIT ns, and the clock report's skew of the
#     balanced core registers at the slow corner (scripts/clock_report.tcl) is at most
#     SKEW_LIMIT ps.
# Where no round meets them all, the round with the fewest gcells over capacity among those that
# meet their timing is kept, and the stage's limit check then fails.
#
#   scripts/eco_rounds.sh STAGE_FOLDER OVERFLOW_LIMIT SKEW_LIMIT RESERVE_LIMIT ROUNDS
#
# PNR holds the layout tool's command line; the stage's other inputs come in its ECO_* variables.
# The summary (reports/eco_summary.txt) gains the kept round and its figures with their limits,
# and reports/rounds.txt lists every round tried.
set -euo pipefail

stage=$1
limit=$2
skew_limit=$3
reserve_limit=$4
rounds=$5
: "${PNR:?PNR must hold the command line of the layout tool}"
number='^[0-9]+(\.[0-9]+)?$'
[[ $limit =~ ^[0-9]+$ && $skew_limit =~ $number && $reserve_limit =~ $number && $rounds =~ ^[1-9][0-9]*$ ]] \
    || { echo "eco_rounds: bad limits or rounds" >&2; exit 1; }

rm -rf "$stage/rounds"
mkdir -p "$stage/rounds"
: > "$stage/rounds/rounds.txt"
best=""
best_count=""
best_met=0
best_passed=0
best_skew=-
best_reserve=-
for ((round = 0; round < rounds; round++)); do
    dir=$stage/rounds/$round
    mkdir -p "$dir/logs"
    FLOW_BUILD=$dir ECO_PLACE_ROUND=$round \
        $PNR -log "$dir/logs/eco_change.log" flow/eco_change.tcl > /dev/null \
        || { tail -20 "$dir/logs/eco_change.log"; exit 1; }
    ROUTED_DB=$dir/11_change.odb OVERFLOW_REPORT=$dir/reports/overflow.rpt \
        $PNR -log "$dir/logs/overflow.log" scripts/route_overflow.tcl > /dev/null \
        || { tail -5 "$dir/logs/overflow.log"; exit 1; }
    count=$(sed -n 's/^gcells over capacity: \([0-9][0-9]*\)$/\1/p' "$dir/logs/overflow.log")
    [[ $count =~ ^[0-9]+$ ]] || { echo "eco_rounds: no count in $dir/logs/overflow.log" >&2; exit 1; }
    met=$(awk '$1 == "repaired" && NF == 7 { rows++; met = ($2 >= 0 && $4 >= 0 && $6 >= 0 && $7 >= 0) }
               END { if (rows == 1) print met }' "$dir/reports/eco_summary.txt")
    [[ $met == [01] ]] || { echo "eco_rounds: no repaired timing row in $dir/reports/eco_summary.txt" >&2; exit 1; }
    skew=-
    reserve=-
    passed=0
    if ((met == 1 && count <= limit)); then
        FLOW_BUILD=$dir ROUTED_DB=$dir/11_change.odb \
            $PNR -log "$dir/logs/final.log" flow/final.tcl > /dev/null \
            || { tail -20 "$dir/logs/final.log"; exit 1; }
        reserve=$(awk '$1 == "align_broadcast" { rows++; slack = $2 } END { if (rows == 1) print slack }' \
            "$dir/reports/final_timing.txt")
        [[ $reserve =~ ^-?[0-9]+\.[0-9]+$ ]] \
            || { echo "eco_rounds: no alignment broadcast row in $dir/reports/final_timing.txt" >&2; exit 1; }
        status=0
        CLOCK_LAYOUT=$dir/11_change.odb CLOCK_SDC=constraints/func.sdc \
            CLOCK_SPEF_SLOW=$dir/final/piddock_tdm_slow.spef CLOCK_SPEF_FAST=$dir/final/piddock_tdm_fast.spef \
            $PNR scripts/clock_report.tcl > "$dir/reports/clock_report.txt" 2>&1 || status=$?
        # the report ends with 1 where rows miss their targets, and with 2 where it cannot measure
        ((status <= 1)) || { tail -20 "$dir/reports/clock_report.txt"; exit 1; }
        skew=$(sed -n 's/^slow  *core_clk skew, balanced group of [0-9]*  *\([0-9.]*\) ps .*/\1/p' \
            "$dir/reports/clock_report.txt")
        [[ $skew =~ ^[0-9]+\.[0-9]+$ ]] || { echo "eco_rounds: no skew row in $dir/reports/clock_report.txt" >&2; exit 1; }
        passed=$(awk -v r="$reserve" -v rl="$reserve_limit" -v k="$skew" -v kl="$skew_limit" \
            'BEGIN { print (r >= rl && k <= kl) ? 1 : 0 }')
        rm -rf "$dir/final"
    fi
    echo "round $round: timing met $met, $count gcells over capacity (limit $limit)," \
        "reserve $reserve ns (limit $reserve_limit), skew $skew ps (limit $skew_limit), meets all $passed" \
        | tee -a "$stage/rounds/rounds.txt"
    if [[ -z $best_count ]] || ((passed > best_passed || (passed == best_passed && met > best_met) \
            || (passed == best_passed && met == best_met && count < best_count))); then
        [[ -n $best ]] && rm -rf "$stage/rounds/$best"
        best=$round
        best_count=$count
        best_met=$met
        best_passed=$passed
        best_skew=$skew
        best_reserve=$reserve
    else
        rm -rf "$dir"
    fi
    ((passed == 1)) && break
done

# the kept round's results take the stage's place
for item in "$stage/rounds/$best"/*; do
    rm -rf "$stage/$(basename "$item")"
    mv "$item" "$stage/"
done
mv "$stage/rounds/rounds.txt" "$stage/reports/rounds.txt"
rm -rf "$stage/rounds"
{
    echo ""
    echo "placement_round $best"
    echo "repaired_timing_met $best_met"
    echo "fresh_overflow $best_count"
    echo "fresh_overflow_limit $limit"
    echo "broadcast_reserve_ns $best_reserve"
    echo "broadcast_reserve_limit_ns $reserve_limit"
    echo "register_skew_ps $best_skew"
    echo "register_skew_limit_ps $skew_limit"
    echo "round_meets_all $best_passed"
} >> "$stage/reports/eco_summary.txt"
echo "kept round $best: timing met $best_met, $best_count gcells over capacity (limit $limit)," \
    "reserve $best_reserve ns, skew $best_skew ps, meets all $best_passed"
