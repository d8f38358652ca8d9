#!/bin/sh
# ==========================================================================
# write_frozen.sh
# Frozen section of the patched cluster's sign-off
# ==========================================================================

# Usage: sh scripts/write_frozen.sh REMOVED_LIST OUTPUT
# The ECO stage lists the base cells that its patch removed. Each is an
# exception of the placement check, which every other base cell passes.

set -eu
removed=$1
output=$2
[ -r "$removed" ] || { echo "write_frozen: no list $removed" >&2; exit 1; }

{
    echo "# Written by make frozen (scripts/write_frozen.sh) from the ECO stage's"
    echo "# list of removed base cells; make check-frozen compares it."
    echo
    echo "# Release 1.1 is a functional ECO on release 1.0's cluster. The patch"
    echo "# adds the release level's registers and logic beside the readout and"
    echo "# removes the 1.0 gates that they replace. Every other cell of 1.0 keeps"
    echo "# its place."
    echo "[frozen]"
    echo "start  = \"build/base/build/sad_cluster/9_eco.odb\""
    echo "keep   = [\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\"]"
    echo "reason = \"the release 1.1 patch removes these release 1.0 gates, whose registers now take their inputs from the new logic\""
    printf 'except = ['
    sed 's/\\//g; s/.*/"&"/' "$removed" | paste -sd, - | sed 's/,/, /g' | tr -d '\n'
    echo "]"
} > "$output"
