#!/bin/bash
set -euo pipefail

scan=0
if [ "${1:-}" = "--scan" ]; then
    scan=1
    shift
fi
if [ $# -lt 2 ]; then
    echo "usage: tools/equiv.sh [--scan] NETLIST WORKDIR [QUEUE_DEPTH]" >&2
    exit 2
fi
root=$(realpath "$(dirname "$0")/..")
netlist=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
stages=$(dirname "$netlist")/stages
if [ ! -d "$stages" ]; then
    stages=$root/build/synth/stages
fi
kit=$(realpath "$PDK_ROOT")/ihp-sg13g2/libs.ref
libs=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# INPUTS
# eqcheck refuses inputs in its own folder and paths through links, so every input is copied one
# folder below the real work folder.
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
fi

# REFERENCE
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
parameters=()
if [ $# -ge 3 ]; then
    parameters=(-G QUEUE_DEPTH="$3")
fi
remove=()
if [ $scan = 1 ]; then
    remove=(--remove-port scan_out)
fi
(cd "$root" && gatesyn ref --top adrastea_mif "${parameters[@]}" -I rtl \
    "${lib_args[@]}" "${remove[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f rtl/files.f)

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    echo "equiv: the reference holds x or free values (see in/ref.findings), so an x of the RTL may match any value"
    golden_x=dont_care
fi

# SCAN NETLIST
# Scan outputs are absent from the RTL's function, so they leave the copy of the netlist as well.
if [ $scan = 1 ]; then
    python3 - "$work/in/net.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, sep, body = text.partition(";")
head = re.sub(r"\bscan_out\b\s*,\s*|,\s*\bscan_out\b", "", head, count=1)
body, count = re.subn(r"\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;", lambda m: "wire %s scan_out;" % (m.group(1) or ""), body, count=1)
if count != 1:
    sys.exit("equiv: no scan_out output in " + path)
open(path, "w").write(head + sep + body)
PY
fi

# JOB
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'adrastea_mif'"
    echo "verilog_design2_top: 'adrastea_mif'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [core_clk, mem_clk, scan_clk]"
    # Several clocks: glitches and crossings are left to the crossing check and the testbench.
    echo "control_rule: off"
    if [ -d "$work/in/stages" ]; then
        echo "hints: ['in/stages']"
    fi
    if [ $scan = 1 ]; then
        echo "constants: {scan_en: 0, test_mode: 0}"
        echo "ignored_cells: [sg13g2_fill_1, sg13g2_fill_2, sg13g2_fill_4, sg13g2_fill_8, sg13g2_decap_4, sg13g2_decap_8, sg13g2_antennanp]"
    fi
    echo "threads: 4"
    echo "budget_wall_s: 1800"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a pass. A real fault can also end as 2, no answer.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
    echo "equiv: FAIL, eqcheck exit $status (0 equivalent, 1 not equivalent, 2 no answer, 3-5 refused or not run)" >&2
    exit 1
fi
echo "equiv: PASS"
