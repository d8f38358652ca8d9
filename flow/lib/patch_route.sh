#!/bin/sh
# ==========================================================================
# patch_route.sh
# Detailed route of the ECO patch, every routed net held in place
# ==========================================================================

# Usage: sh flow/lib/patch_route.sh INPUT.odb OUTPUT.odb LOG_BASE
# Each attempt gives every pin its access points, holds every routed net
# as fixed shapes, routes the nets without wires and gives the held nets
# their own wires back. Where the router stops on DRT-1231, the nets of
# the pins that it names lose their wires too and the route runs again
# from the input, and so do held nets in a violation that the route left.
# A pin or net named twice stops the stage.

set -eu
input=$1
output=$2
log_base=$3
opened=$log_base.opened
opened_nets=$log_base.opened_nets
work=$log_base.work
drc=$(dirname "$log_base")/13_patch_route_drc.rpt
mkdir -p "$work"
: > "$opened"
: > "$opened_nets"

run() {
    run_log=$1
    shift
    /usr/bin/time -f "%e s elapsed, %M kB" -o "$run_log.time" "$@" > "$run_log" 2>&1
}

attempt=1
while [ $attempt -le 4 ]; do
    log=$log_base.$attempt
    if run "$log.access.log" env ROUTE_STEP=access STAGE_INPUT="$input" STAGE_OUTPUT="$work/access.odb" \
            ROUTE_OPEN="$opened" ROUTE_OPEN_NETS="$opened_nets" $OPENROAD -exit -no_init -threads "$THREADS" flow/lib/patch_route.tcl &&
        run "$log.freeze.log" $OPENROAD -python -exit flow/lib/route_freeze.py \
            freeze "$work/access.odb" "$work/frozen.odb" "$work/held.txt" &&
        run "$log.route.log" env ROUTE_STEP=route STAGE_INPUT="$work/frozen.odb" STAGE_OUTPUT="$work/routed.odb" \
            $OPENROAD -exit -no_init -threads "$THREADS" flow/lib/patch_route.tcl &&
        run "$log.thaw.log" $OPENROAD -python -exit flow/lib/route_freeze.py \
            thaw "$work/routed.odb" "$output" "$work/held.txt"; then
        grep -h "^route_freeze\|^ECO" "$log.access.log" "$log.freeze.log" "$log.thaw.log"
        if ! run "$log.check.log" env ROUTE_STEP=check STAGE_INPUT="$output" STAGE_OUTPUT=none ROUTE_OPEN_NETS="$opened_nets" \
                $OPENROAD -exit -no_init -threads "$THREADS" flow/lib/patch_route.tcl; then
            tail -20 "$log.check.log"
            echo "patch_route: the check of attempt $attempt did not run"
            exit 1
        fi
        check=$(dirname "$log_base")/13_patch_route_check.rpt
        new_cells=$(dirname "$log_base")/13_patch_route_new_cells.txt
        new_nets=$(dirname "$log_base")/13_patch_route_nets.txt
        # Violations that touch a new cell or a net routed in this attempt
        ours=$work/ours.txt
        awk -v cells="$new_cells" -v nets="$new_nets" -v opened="$opened_nets" '
            BEGIN { while ((getline line < cells) > 0) new["inst:" line] = 1
                    while ((getline line < nets) > 0) new["net:" line] = 1
                    while ((getline line < opened) > 0) new["net:" line] = 1 }
            /^[[:space:]]*srcs:/ { mine = 0
                for (i = 2; i <= NF; i++) if ($i in new) mine = 1
                if (mine) for (i = 2; i <= NF; i++) if ($i ~ /^net:/ && !($i in new)) print substr($i, 5) }
            ' "$check" | sort -u > "$ours"
        violations=$(grep -c "^violation type" "$drc" || true)
        violations=$((violations + $(wc -l < "$ours")))
        if [ "$violations" -eq 0 ]; then
            echo "patch_route: routed in attempt $attempt, $(wc -l < "$opened") pins' nets opened after DRT-1231," \
                "$(wc -l < "$opened_nets") held nets after violations"
            exit 0
        fi
        cut -d ' ' -f 1 "$work/held.txt" > "$work/held_names.txt"
        nets=$( (sed -n 's/^[[:space:]]*srcs: //p' "$drc" | tr ' ' '\n' | sed -n 's/^net://p'; cat "$ours") | sort -u \
            | grep -xF -f "$work/held_names.txt" || true)
        if [ -z "$nets" ]; then
            echo "patch_route: $violations violations left, none with a held net"
            exit 1
        fi
        for net in $nets; do
            if grep -qxF "$net" "$opened_nets"; then
                echo "patch_route: violation again on held net $net after it was opened"
                exit 1
            fi
            echo "$net" >> "$opened_nets"
        done
        echo "patch_route: attempt $attempt left $violations violations with $(echo $nets | wc -w) held nets"
        attempt=$((attempt + 1))
        continue
    fi
    pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log".*.log)
    if [ -z "$pins" ]; then
        for file in "$log".*.log; do
            tail -20 "$file"
        done
        echo "patch_route: attempt $attempt failed, not on DRT-1231"
        exit 1
    fi
    for pin in $pins; do
        if grep -qxF "$pin" "$opened"; then
            echo "patch_route: DRT-1231 again on $pin after its net was opened"
            exit 1
        fi
        echo "$pin" >> "$opened"
    done
    echo "patch_route: attempt $attempt stopped on DRT-1231 at $(echo $pins | wc -w) pins"
    attempt=$((attempt + 1))
done
echo "patch_route: no route after $((attempt - 1)) attempts"
exit 1
