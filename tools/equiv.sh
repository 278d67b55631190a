#!/usr/bin/env bash
# Equivalence of a netlist with its RTL
# Usage: tools/equiv.sh TOP OUT NETLISTS STAGES THREADS FILES...
# NETLISTS and STAGES may each name several, separated by spaces. With EQUIV_SCAN=1 the scan outputs are
# taken off both sides and scan_en is held at 0, for a netlist with stitched chains. EQUIV_CLOCKS names
# the clocks (default clk), EQUIV_MACRO_LIBS the macros' Liberty and EQUIV_BLACKBOX the modules that both
# sides keep as boxes.
set -euo pipefail
top=$1 out=$2 netlists=$3 stages=$4 threads=$5
shift 5
root=$(pwd)
clocks=${EQUIV_CLOCKS:-clk}

# the checker refuses links and inputs beside its job, so it works in the real folder with inputs one below
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in"
mkdir -p "$work/in"

# join the netlists without their physical cells
# Taps, fillers and decaps have no function and no Liberty view, so their instances are dropped.
for netlist in $netlists; do
    sed -E '/^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*\s+\S+\s*\(\s*\);/d' "$netlist"
done > "$work/in/net.v"
echo "equivalence: $(wc -l < "$work/in/net.v") netlist lines from $netlists"

# take the scan outputs off the netlist
remove=()
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
    python3 - "$work/in/net.v" "$top" <<'PY'
import re, sys
path, top = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index(f"module {top} ")
end = text.index("endmodule", start)
body = text[start:end]
body = re.sub(r"(\(|,)\s*scan_out\s*(,|\))", lambda m: m.group(1) if m.group(2) == "," else m.group(2), body, count=1)
body, found = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: f"wire {m.group(1) or ''}scan_out;", body)
if found != 1:
    sys.exit("equivalence: no scan_out output in the netlist")
open(path, "w").write(text[:start] + body + text[end:])
PY
    remove=(--remove-port scan_out)
    echo "equivalence: scan_out taken off, scan_en held at 0"
fi

hints=""
for folder in $stages; do
    name=stages_$(basename "$(dirname "$folder")")
    cp -r "$folder" "$work/in/$name"
    hints="$hints'in/$name', "
done

# reference from the RTL
libs=$(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_*.lib*)
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
macro_args=$(for lib in ${EQUIV_MACRO_LIBS:-}; do printf -- '--lib %s ' "$lib"; done)
echo "equivalence: reference of $top"
box_args=$(for module in ${EQUIV_BLACKBOX:-}; do printf -- '--blackbox %s ' "$module"; done)
( cd "$root" && gatesyn ref --top "$top" $lib_args $macro_args $box_args "${remove[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" )

# job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(for lib in $libs ${EQUIV_MACRO_LIBS:-}; do printf "'%s', " "$(readlink -f "$lib")"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')]"
    if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then echo "control_rule: off"; fi
    if [ "${EQUIV_SCAN:-0}" = 1 ]; then echo "constants: {scan_en: 0}"; fi
    echo "hints: [${hints%, }]"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

echo "equivalence: proving $top in $work"
cd "$work"
eqcheck --config job.yaml
