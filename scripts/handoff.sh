#!/bin/sh
# ==========================================================================
# handoff.sh
# Hand-off folder and its manifest
# ==========================================================================

# Usage: sh scripts/handoff.sh FOLDER RUN NAME=SOURCE...
# An SDC also brings every file that it sources, under the same path. An
# SDC that sources a file by an absolute path stops the hand-off, because
# chip integration must read the folder's SDC with its own tools.

set -eu

if [ $# -lt 3 ]; then
    echo "usage: handoff.sh FOLDER RUN NAME=SOURCE..." >&2
    exit 2
fi
folder=$1
run=$2
shift 2

partial=$folder.partial
files=$folder.files
outside=$folder.outside

fail() {
    echo "handoff: $*" >&2
    rm -rf "$partial" "$files" "$outside"
    exit 1
}

# A failed hand-off leaves no folder behind
rm -rf "$folder" "$partial" "$files" "$outside"
: > "$files"
: > "$outside"

# --------------------------------------------------------------------------
# Commit
# --------------------------------------------------------------------------

commit=$(git rev-parse HEAD 2> /dev/null) || fail "no git checkout here, so no commit to record"

# Untracked files count too, because the flow finds sources by wildcard
if [ -n "$(git status --porcelain)" ]; then
    commit="$commit-dirty"
fi

# --------------------------------------------------------------------------
# Files, with what the SDC files source
# --------------------------------------------------------------------------

for pair in "$@"; do
    echo "${pair%%=*} ${pair#*=}" >> "$files"
done

index=1
while line=$(sed -n "${index}p" "$files"); [ -n "$line" ]; do
    index=$((index + 1))
    source=$(echo "$line" | cut -d ' ' -f 2)
    case $source in
        *.sdc) [ -f "$source" ] || continue ;;
        *) continue ;;
    esac

    for sourced in $(sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:];]*\).*/\1/p' "$source"); do
        case $sourced in
            /*)
                grep -qxF "$sourced $source" "$outside" || echo "$sourced $source" >> "$outside"
                ;;
            *)
                awk -v path="$sourced" '$2 == path { found = 1 } END { exit !found }' "$files" \
                    || echo "$sourced $sourced $source" >> "$files"
                ;;
        esac
    done
done

# --------------------------------------------------------------------------
# Missing inputs
# --------------------------------------------------------------------------

missing=0
while read -r name source parent; do
    if [ -f "$source" ]; then
        continue
    elif [ -n "$parent" ]; then
        echo "handoff: missing $source, sourced by $parent" >&2
    elif [ "$name" != "$source" ]; then
        echo "handoff: missing $source, for $name" >&2
    else
        echo "handoff: missing $source" >&2
    fi
    missing=$((missing + 1))
done < "$files"
[ $missing -eq 0 ] || fail "no hand-off written (missing files: $missing)"

while read -r sourced parent; do
    echo "handoff: $parent sources $sourced from outside the folder" >&2
done < "$outside"
[ ! -s "$outside" ] || fail "no hand-off written (SDC files that source outside files: $(cut -d ' ' -f 2 "$outside" | sort -u | wc -l))"

# --------------------------------------------------------------------------
# Copies
# --------------------------------------------------------------------------

mkdir -p "$partial"
while read -r name source parent; do
    mkdir -p "$partial/$(dirname "$name")"
    cp "$source" "$partial/$name" || fail "cannot copy $source"
done < "$files"

# --------------------------------------------------------------------------
# Manifest
# --------------------------------------------------------------------------

row='%-40s %10s  %-64s  %-46s  %s\n'
{
    echo "Mendoza-SAD hand-off of sad_cluster"
    echo
    printf "$row" File Bytes SHA-256 Commit Run
    printf "$row" ---- ----- ------- ------ ---
    cut -d ' ' -f 1 "$files" | LC_ALL=C sort | while read -r name; do
        bytes=$(wc -c < "$partial/$name" | tr -d ' ')
        sum=$(sha256sum "$partial/$name" | cut -d ' ' -f 1)
        printf "$row" "$name" "$bytes" "$sum" "$commit" "$run"
    done

    echo
    echo "Notes"
    echo
    awk '$1 ~ /\.spef$/ { print $1 " serves the SS, TT and FF corners, because the kit has one extraction rule set." }' "$files"
    if awk 'NF == 3 { found = 1 } END { exit !found }' "$files"; then
        echo "The SDC files source each other by paths relative to this folder and are read from here."
    else
        echo "Each SDC file stands alone and sources no other file."
    fi
    case $commit in
        *-dirty) echo "The checkout had uncommitted changes, so the commit is marked -dirty." ;;
    esac
} > "$partial/MANIFEST" || fail "cannot write the manifest"

count=$(wc -l < "$files" | tr -d ' ')
mv "$partial" "$folder"
rm -f "$files" "$outside"
echo "handoff: $count files and MANIFEST in $folder, commit $commit, run $run"
