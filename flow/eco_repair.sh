#!/bin/bash
# Repair of the violations that an ECO's routing left, in up to three rounds. Each round routes again, on the
# spliced routing kept so far, the signal nets of every violation reported since that routing was kept, and is
# kept only if it leaves fewer violations. A dropped round passes its violations' nets on to the next, because a
# repair can move a short from two routed nets onto a held one (trial X2).
set -u
build=$1
python=${PYTHON:-python3}

violations() {
    sed -n 's/^eco route: \([0-9]*\) router violations.*/\1/p' "$1"
}

cp "$build/6_2_spliced.def" "$build/6_3_spliced.def"
: > "$build/repaired_nets.txt"
best=$(violations "$build/logs/6_2_route.out")
if [ -z "$best" ]; then
    echo "eco: no violation count in the routing log"
    exit 1
fi
[ "$best" = 0 ] || cp "$build/reports/6_2_route_drc.rpt" "$build/reports/6_3_repair_nets.rpt"

round=1
while [ "$best" != 0 ] && [ $round -le 3 ]; do
    log=$build/logs/6_3_repair.out
    if ! ECO_IN=$build/6_3_spliced.def ECO_ROUTE= ECO_VIOLATIONS=$build/reports/6_3_repair_nets.rpt \
        ECO_ROUTED=$build/repaired_round_nets.txt ECO_OUT=$build/6_3_repaired.def \
        ECO_REPORT=$build/reports/6_3_repair_drc.rpt \
        openroad -python -no_splash -exit flow/eco1_route.py > "$log" 2>&1; then
        tail -n 30 "$log"
        exit 1
    fi
    cp "$log" "$build/logs/6_3_repair_$round.out"
    cp "$build/reports/6_3_repair_drc.rpt" "$build/reports/6_3_repair_$round.rpt"
    grep "^eco route:" "$log"
    repaired=$(violations "$log")
    if [ -z "$repaired" ]; then
        echo "eco: no violation count in the repair log"
        exit 1
    fi

    if [ "$repaired" -lt "$best" ]; then
        if ! $python scripts/def_splice.py --base "$build/6_3_spliced.def" --routed "$build/6_3_repaired.def" \
            --nets "$build/repaired_round_nets.txt" --out "$build/6_3_spliced_new.def" \
            > "$build/logs/6_3_splice.out" 2>&1; then
            tail -n 30 "$build/logs/6_3_splice.out"
            exit 1
        fi
        mv "$build/6_3_spliced_new.def" "$build/6_3_spliced.def"
        sort -u -o "$build/repaired_nets.txt" "$build/repaired_nets.txt" "$build/repaired_round_nets.txt"
        cp "$build/reports/6_3_repair_drc.rpt" "$build/reports/6_3_repair_nets.rpt"
        echo "eco repair: round $round kept, $best router violations before, $repaired after"
        best=$repaired
    else
        cat "$build/reports/6_3_repair_drc.rpt" >> "$build/reports/6_3_repair_nets.rpt"
        echo "eco repair: round $round dropped, $repaired router violations against $best"
    fi
    round=$((round + 1))
done
echo "eco repair: $best router violations left in the spliced routing"
