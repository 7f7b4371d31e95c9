#!/usr/bin/env bash
# Proves a netlist equal to the RTL with eqcheck.
# Usage: equiv.sh NETLIST HINTS_DIR WORK_DIR SCAN(0|1), from the project's root.
set -euo pipefail

if [[ $# -ne 4 ]]; then
    echo "usage: $0 NETLIST HINTS_DIR WORK_DIR SCAN" >&2
    exit 2
fi
netlist=$1
hints=$2
work=$3
scan=$4
top=$ISL_TOP

for file in "$netlist" "$ISL_RTL_LIST" "$EQUIV_TEMPLATE" $ISL_LIBS_SLOW; do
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

# Reference from the RTL
ref_options=(--top "$top" -f "$ISL_RTL_LIST" -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for lib in $ISL_LIBS_SLOW; do
    ref_options+=(--lib "$lib")
done
if [[ $scan == 1 ]]; then
    ref_options+=(--remove-port scan_out)
fi
gatesyn ref "${ref_options[@]}"

# Netlist, without its scan outputs when the chains are stitched
cp "$netlist" "$work/in/net.v"
if [[ $scan == 1 ]]; then
    perl -0777 -pi -e '
        s{(module\s+\Q'"$top"'\E\s*\()(.*?)(\)\s*;)}{$1 . join(",", grep { !/^\s*\\?scan_out\s*$/ } split(/,/, $2)) . $3}se;
        s{^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;}{$1wire$2 scan_out;}m;
    ' "$work/in/net.v"
    if grep -qE '^\s*output.*\bscan_out\b' "$work/in/net.v"; then
        echo "equiv: scan_out is still an output of the netlist copy" >&2
        exit 1
    fi
fi

# Hints from synthesis
hint_list=""
if [[ -n $hints ]]; then
    if [[ ! -d $hints ]]; then
        echo "equiv: no hints folder $hints" >&2
        exit 1
    fi
    cp -r "$hints" "$work/in/hints"
    hint_list="'in/hints'"
fi

# An x of the RTL (a read past the end of an array, say) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the reference holds x, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case) |^warning ' "$work/in/findings.txt" | sed 's/^/    /'
fi

# Job
libs=$(printf "'%s', " $ISL_LIBS_SLOW)
sed -e "s|@LIBS@|${libs%, }|" -e "s|@HINTS@|$hint_list|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@THREADS@|$THREADS|" \
    "$EQUIV_TEMPLATE" > "$work/job.yaml"
if [[ $scan == 1 ]]; then
    echo "constants: {scan_en: 0}" >> "$work/job.yaml"
fi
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
echo "equiv: PASSED, $netlist equals the RTL"
