#!/usr/bin/env bash
# ==============================================================================
# equiv.sh : eqcheck of one level's netlist against its RTL
# ==============================================================================
#
# tools/equiv.sh LEVEL SYNTH_DIR OUT_DIR [NETLIST], from the repository root,
# with the commands and libraries in the environment (tools/tools.mk). A
# NETLIST from layout replaces the synthesized one.

set -euo pipefail

level=$1
synth_dir=$2
out_dir=$3
netlist=${4:-$synth_dir/$level.v}

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Netlist and synthesis stages
cp -r "$synth_dir/stages" "$work/in/stages"

# After layout the stitched chains drive scan_out, which the RTL ties low, so
# the port leaves both sides and stays a wire in the netlist
removed=()
if [ "$netlist" != "$synth_dir/$level.v" ]; then
    removed=(--remove-port scan_out)
    python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
body = re.sub(r"\boutput(\s*\[[^]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text[header_end:], count=1)
open(sys.argv[2], "w").write(header + body)
PYTHON
else
    cp "$netlist" "$work/in/netlist.v"
fi

# Reference from the RTL, packages first
packages=$(ls rtl/*_pkg.sv)
modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$')
boxes=()
clocks="'core_clk', 'shift_clk'"
if [ "$level" = sve_top ]; then
    boxes=(--blackbox sve_slice)
    clocks="'core_clk', 'apb_clk', 'test_clk'"
fi
lib_args=()
for lib in $EQUIV_LIBS; do
    lib_args+=(--lib "$lib")
done
$SYNTH_REF --top "$level" "${lib_args[@]}" "${boxes[@]}" "${removed[@]}" \
    -o "$work/in/reference.v" --findings "$work/in/reference.findings" \
    $packages $modules > "$work/reference.log" 2>&1

# An x or a case without a default in the RTL leaves those values free
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.findings"; then
    golden_x=dont_care
fi

libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)
sed -e "s|@TOP@|$level|g" \
    -e "s|@LIBS@|${libs%, }|" \
    -e "s|@CLOCKS@|$clocks|" \
    -e "s|@THREADS@|$EQUIV_THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
    -e "s|^golden_x: free|golden_x: $golden_x|" \
    "$EQUIV_JOB" > "$work/job.yaml"

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 and up a refusal
cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv $level: exit $status"
exit $status
