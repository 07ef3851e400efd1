#!/bin/bash
# ----------------------------------------------------------------------
# scan_shift.sh         Scan shift simulation of a level's netlist
# ----------------------------------------------------------------------
# Run from the repository's root:
#   bash tools/scan_shift.sh LEVEL NETLIST OUT_DIR [bad]
# NETLIST is a placed or routed DEF, or a Verilog netlist. The top is run
# with its four slices filled in from SLICE_NETLIST. With "bad" one chain
# is cut first, and only a failing check passes.
set -euo pipefail

level=$1
netlist=$2
out=$3
mode=${4:-good}
threads=${THREADS:-4}
slice_netlist=${SLICE_NETLIST:-build/arc_slice/place/placed.def}
kit_models=${KIT_MODELS:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
chain_limit=${CHAIN_LIMIT:-2000}

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# $(verilog_of LEVEL FILE NAME): a Verilog netlist in OUT_DIR
verilog_of() {
    local file=$2 target=$out/$3.v extra_lefs=""
    if [ ! -e "$file" ]; then
        echo "scan_shift $level: $file is missing" >&2
        exit 1
    fi
    case "$file" in
        *.def)
            if [ "$1" = arc_top ]; then
                extra_lefs=${SLICE_LEF:-build/arc_slice/views/arc_slice.lef}
            fi
            TECH_TCL=build/tech/$1/tech.tcl EXTRA_LEFS=$extra_lefs DEF_FILE=$file VERILOG_FILE=$target \
                openroad -no_splash -no_init -exit -threads "$threads" scripts/checks/scan_netlist.tcl \
                > "$out/$3.log" 2>&1 || { tail -n 5 "$out/$3.log" >&2; exit 1; }
            ;;
        *)
            cp "$file" "$target"
            ;;
    esac
    echo "$target"
}

design=$(verilog_of "$level" "$netlist" "$level")

# The top's bad case cuts a chain through a slice
if [ "$mode" = bad ]; then
    cut=flop
    if [ "$level" = arc_top ]; then
        cut=slice
    fi
    python3 scripts/checks/scan_break.py "$design" "$design.bad" $cut
    mv "$design.bad" "$design"
fi

count_flops() {
    grep -c -E '^\s*SDFH\w+\s' "$1" || true
}
flops=$(count_flops "$design")

defines=()
chains=8
netlists=("$design")
if [ "$level" = arc_top ]; then
    slice=$(verilog_of arc_slice "$slice_netlist" arc_slice)
    slices=$(grep -c -E '^\s*arc_slice\s' "$design" || true)
    flops=$((flops + slices * $(count_flops "$slice")))
    netlists+=("$slice")
    defines=(+define+SCAN_TOP)
    chains=36
fi

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
# The kit's models run without their specify blocks, in four states from
# x, so a broken or short chain shows as x or as a wrong length.

python3 scripts/checks/scan_cells.py "$kit_models" "$out/cells.v"
{
    echo "$out/cells.v"
    ls rtl/macros/*.sv
    printf '%s\n' "${netlists[@]}"
    echo tb/scan/scan_shift_tb.sv
} > "$out/files.f"

set +e
timeout 1800 poppy sim -f "$out/files.f" --top scan_shift_tb -nospecify "${defines[@]}" --seed 1 \
    --threads "$threads" --build-threads "$threads" --cache "$out/cache" 2>&1 \
    | head -c 20M > "$out/scan_shift.log"
status=${PIPESTATUS[0]}
python3 scripts/checks/scan_check.py "$out/scan_shift.log" --flops "$flops" --limit "$chain_limit" \
    --chains "$chains" | tee "$out/scan_check.txt"
verdict=${PIPESTATUS[0]}
set -e
rm -rf "$out/cache"

# A bad run counts only if the simulation ran and a chain failed
if [ "$mode" = bad ]; then
    if [ "$status" -eq 0 ] && [ "$verdict" -ne 0 ] && grep -q '^SCAN FAIL' "$out/scan_check.txt"; then
        echo "scan_shift $level: the cut chain was found, as it must be"
        exit 0
    fi
    echo "scan_shift $level: the bad run showed no failing chain (simulator exit $status)"
    exit 1
fi
if [ "$status" -ne 0 ] || [ "$verdict" -ne 0 ]; then
    echo "scan_shift $level: FAIL (simulator exit $status), log in $out/scan_shift.log"
    exit 1
fi
echo "scan_shift $level: PASS"
