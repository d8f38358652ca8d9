#!/bin/sh
# ==========================================================================
# base_compare.sh
# Rebuilt views against a list of SHA-256 digests
# ==========================================================================

# Usage: sh scripts/base_compare.sh DIGESTS BUILD_FOLDER REPORT

set -euf

if [ $# -ne 3 ]; then
    echo "usage: base_compare.sh DIGESTS BUILD_FOLDER REPORT" >&2
    exit 1
fi
digests=$1
folder=$2
report=$3

if [ ! -r "$digests" ]; then
    echo "base_compare: cannot read $digests" >&2
    exit 1
fi

failures=0
unparsed=0
entries=0
number=0
table=$report.partial
printf '%-26s %-64s %-64s %s\n' File Expected Got Result > "$table"

# --------------------------------------------------------------------------
# Digests
# --------------------------------------------------------------------------

while IFS= read -r line || [ -n "$line" ]; do
    number=$((number + 1))
    case $line in
        '' | '#'*) continue ;;
    esac

    set -- $line
    if [ $# -ne 2 ] || ! echo "$2" | grep -Eqx '[0-9a-f]{64}'; then
        printf '%-26s %s\n' "line $number" "not understood: $line" >> "$table"
        unparsed=$((unparsed + 1))
        continue
    fi
    file=$1
    expected=$2
    path=$folder/$file
    entries=$((entries + 1))

    # The *DATE line holds the time the SPEF was written
    if [ ! -r "$path" ]; then
        got=missing
    elif [ "${file##*.}" = spef ]; then
        got=$(sed '/^\*DATE/d' "$path" | sha256sum | cut -d ' ' -f 1)
    else
        got=$(sha256sum "$path" | cut -d ' ' -f 1)
    fi

    if [ "$got" = "$expected" ]; then
        result=same
    elif [ "$got" = missing ]; then
        result=missing
        failures=$((failures + 1))
    else
        result=differs
        failures=$((failures + 1))
    fi
    printf '%-26s %-64s %-64s %s\n' "$file" "$expected" "$got" "$result" >> "$table"
done < "$digests"

if [ $entries -eq 0 ]; then
    echo "no digests in $digests" >> "$table"
    unparsed=$((unparsed + 1))
fi

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

{
    echo "Digests: $digests"
    echo "Build:   $folder"
    echo
    cat "$table"
    echo
    if [ $failures -eq 0 ] && [ $unparsed -eq 0 ]; then
        echo "PASS: all $entries files equal their digests"
    else
        echo "FAIL: $failures of $entries files differ or are missing, $unparsed lines not understood"
    fi
} > "$report"
rm -f "$table"
cat "$report"

[ $failures -eq 0 ] && [ $unparsed -eq 0 ]
