#!/usr/bin/env bash
# Proves a layout netlist equal to the synthesized netlist with eqcheck, with
# scan_en held at 0 and the scan outputs left out of both.
# Usage: equiv_netlists.sh GOLDEN NETLIST WORK_DIR, from the project's root.
set -euo pipefail

if [[ $# -ne 3 ]]; then
    echo "usage: $0 GOLDEN NETLIST WORK_DIR" >&2
    exit 2
fi
golden=$1
netlist=$2
work=$3
top=$ISL_TOP

for file in "$golden" "$netlist" "$EQUIV_NETLISTS_TEMPLATE" $ISL_LIBS_SLOW; do
    if [[ ! -r $file ]]; then
        echo "equiv: cannot read $file" >&2
        exit 1
    fi
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Both netlists without scan_out, which only the layout's chains drive
cp "$golden" "$work/in/golden.v"
cp "$netlist" "$work/in/net.v"
for copy in "$work/in/golden.v" "$work/in/net.v"; do
    perl -0777 -pi -e '
        s{(module\s+\Q'"$top"'\E\s*\()(.*?)(\)\s*;)}{$1 . join(",", grep { !/^\s*\\?scan_out\s*$/ } split(/,/, $2)) . $3}se;
        s{^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;}{$1wire$2 scan_out;}m;
    ' "$copy"
    if grep -qE '^\s*output.*\bscan_out\b' "$copy"; then
        echo "equiv: scan_out is still an output of $copy" >&2
        exit 1
    fi
done

# Job
libs=$(printf "'%s', " $ISL_LIBS_SLOW)
sed -e "s|@LIBS@|${libs%, }|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@THREADS@|$THREADS|" \
    "$EQUIV_NETLISTS_TEMPLATE" > "$work/job.yaml"
if grep -q '@[A-Z]*@' "$work/job.yaml"; then
    echo "equiv: job template has unfilled fields" >&2
    exit 1
fi

# Only exit 0 is a proof
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
if [[ $status -ne 0 ]]; then
    echo "equiv: FAILED, eqcheck exit $status (1 differs, 2 no answer, 3 to 5 refused or could not run)"
    exit 1
fi
echo "equiv: PASSED, $netlist equals $golden"
