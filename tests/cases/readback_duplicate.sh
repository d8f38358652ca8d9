#!/bin/sh
# ==========================================================================
# readback_duplicate.sh
# Read-back of a netlist with one name declared twice
# ==========================================================================

# Usage: sh tests/cases/readback_duplicate.sh NETLIST OUT_DIR
# The first buffer of the netlist takes the name of its first wire, as
# insert_buffer did in run r39, and the ECO stage's read-back must fail.

set -eu
netlist=$1
out=$2
mkdir -p "$out"
bad=$out/duplicate.v

python3 - "$netlist" "$bad" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
wire = re.search(r"^\s*wire\s+(\S+)\s*;", text, re.M).group(1)
cell = re.search(r"^(\s*BUFx\w+\s+)(\S+)(\s*\()", text, re.M)
text = text[:cell.start(2)] + wire + text[cell.end(2):]
open(sys.argv[2], "w").write(text)
print(f"cell {cell.group(2)} renamed {wire}")
PY

if DESIGN=sad_cluster ECO_NETLIST=$bad ECO_JSON=$out/duplicate.json yosys -c flow/lib/eco_json.tcl > "$out/duplicate.log" 2>&1; then
    echo "FAIL read-back passed a netlist with a duplicated name"
    exit 1
fi
grep -m1 "ERROR" "$out/duplicate.log"
echo "read-back failed on the duplicated name, as it must"
