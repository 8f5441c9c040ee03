#!/bin/bash
# Marker repair of an ECO level (flow/eco_fix.tcl): DIR holds the stage's
# unextracted.odb and rerouted.txt; writes DIR/routed.odb and DIR/fix.rpt.
# Up to four repairs, each followed by a check of the nets that it rerouted.
# A repair can leave new markers where a rerouted net meets a held one (run
# 23's ECO 2: two corner-spacing markers on M4 after the second repair, each
# 3 to 13 um from the marker that it repaired); the next round takes those up.
# A repair that stops leaves the database of the round before it, and says
# so in fix.rpt; sign-off's routing and drc checks judge the result.
dir=$1
threads=$2
report=$dir/fix.rpt
rm -f "$dir"/fix_* "$dir"/fixed_* "$dir/routed.odb" "$report"
db=$dir/unextracted.odb
cp "$dir/rerouted.txt" "$dir/fix_nets_1.txt"
best=
best_db=
for round in 1 2 3 4 5; do
    if ! ECO_FIX_MODE=check ECO_FIX_DB=$db ECO_FIX_NETS=$dir/fix_nets_$round.txt ECO_FIX_REPORT=$dir/fix_$round.markers \
        THREADS=$threads openroad -no_init -exit flow/eco_fix.tcl > "$dir/fix_check_$round.log" 2>&1 \
        || ! grep -q '^rule check:' "$dir/fix_check_$round.log"; then
        echo "check $round stopped (fix_check_$round.log): markers not known" >> "$report"
        break
    fi
    grep -A 1000 '^rule check:' "$dir/fix_check_$round.log" >> "$report"
    count=$(wc -l < "$dir/fix_$round.markers")
    if [ -z "$best" ] || [ "$count" -lt "$best" ]; then
        best=$count
        best_db=$db
    fi
    if [ ! -s "$dir/fix_$round.markers" ]; then
        break
    fi
    if [ $round = 5 ]; then
        echo "markers left after four repairs" >> "$report"
        break
    fi
    # the markers of the earlier rounds
    : > "$dir/fix_seen_$round.txt"
    for earlier in $(seq 1 $((round - 1))); do
        cat "$dir/fix_$earlier.markers" >> "$dir/fix_seen_$round.txt"
    done
    if ! ECO_FIX_MODE=route ECO_FIX_DB=$db ECO_FIX_MARKERS=$dir/fix_$round.markers ECO_FIX_NETS=$dir/fix_nets_$round.txt ECO_FIX_SEEN=$dir/fix_seen_$round.txt \
        ECO_FIX_OUT=$dir/fixed_$round.odb THREADS=$threads openroad -no_init -exit flow/eco_fix.tcl > "$dir/fix_route_$round.log" 2>&1 \
        || [ ! -f "$dir/fixed_$round.odb" ]; then
        echo "repair $round stopped (fix_route_$round.log); the database of the round before it stays" >> "$report"
        grep -E 'ERROR|Error' "$dir/fix_route_$round.log" | tail -n 3 >> "$report"
        break
    fi
    grep -E '^repair:|nets lose their wires|nets to route' "$dir/fix_route_$round.log" >> "$report"
    db=$dir/fixed_$round.odb
    cp "$dir/fixed_$round.odb.nets" "$dir/fix_nets_$((round + 1)).txt"
done
# A repair can leave more markers than it mended (run 24's ECO 2: 2 after
# the third repair, 6 after the fourth), so the round with the fewest stays.
[ -n "$best_db" ] || best_db=$db
cp "$best_db" "$dir/routed.odb"
echo "routed database: $best_db (${best:-unknown} markers to mend by its check)" >> "$report"
cat "$report"
