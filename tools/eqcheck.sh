#!/bin/bash
# ----------------------------------------------------------------------
# eqcheck.sh            Equivalence of a level's netlist to its RTL
# ----------------------------------------------------------------------
# Run from the repository's root:
#   bash tools/eqcheck.sh LEVEL NETLIST OUT_DIR [bad]
# NETLIST is a Verilog netlist or a placed or routed DEF. With "bad" one
# gate of the netlist is changed first, and only a difference passes.
set -euo pipefail

level=$1
netlist=$2
mode=${4:-good}
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-3600}
tech_tcl=${TECH_TCL:-build/tech/$level/tech.tcl}
stages=${STAGES:-build/$level/synth/stages}
slice_lib=${SLICE_LIB:-build/arc_slice/views/arc_slice_SS.lib}

# eqcheck refuses paths through a symbolic link, and inputs in its own folder
mkdir -p "$3"
out=$(realpath "$3")
rm -rf "$out/in" "$out"/eqcheck.* "$out"/report.json
mkdir -p "$out/in"

for input in "$netlist" "$tech_tcl" "$stages"; do
    if [ ! -e "$input" ]; then
        echo "eqcheck $level: $input is missing"
        exit 1
    fi
done

# ----------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------

libs=$(tclsh <<EOF
source $tech_tcl
puts [join [concat \$tech(libs_ss) \$tech(macro_libs)] "\n"]
EOF
)

# The top sees each slice as a macro through the slice's timing view
if [ "$level" = arc_top ]; then
    if [ ! -e "$slice_lib" ]; then
        echo "eqcheck $level: slice view $slice_lib is missing"
        exit 1
    fi
    cp "$slice_lib" "$out/in/arc_slice.lib"
    libs="$out/in/arc_slice.lib"$'\n'"$libs"
fi

python3 - "$level" > "$out/in/files.txt" <<'EOF'
import json, sys
level = sys.argv[1]
design = json.load(open(f"designs/{level}.json"))
for name in design["files"]:
    if level == "arc_top" and name.startswith("rtl/slice/"):
        continue
    print(name)
EOF

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------
# The scan outputs are constant in the RTL and the chains' ends in the
# netlist, so both sides lose them. scan_en and test_mode are held low.

lib_args=()
while read -r lib; do
    lib_args+=(--lib "$lib")
done <<< "$libs"

gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
    -o "$out/in/ref.v" --findings "$out/in/findings.txt" \
    $(cat "$out/in/files.txt") > "$out/ref.log" 2>&1 || {
    tail -n 5 "$out/ref.log"
    echo "eqcheck $level: the reference could not be written"
    exit 1
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

case "$netlist" in
    *.def)
        extra_lefs=""
        if [ "$level" = arc_top ]; then
            extra_lefs=${SLICE_LEF:-build/arc_slice/views/arc_slice.lef}
        fi
        TECH_TCL=$tech_tcl EXTRA_LEFS=$extra_lefs DEF_FILE=$netlist VERILOG_FILE=$out/in/netlist.v \
            openroad -no_splash -no_init -exit -threads "$threads" scripts/checks/scan_netlist.tcl \
            > "$out/netlist.log" 2>&1 || {
            tail -n 5 "$out/netlist.log"
            echo "eqcheck $level: no netlist from $netlist"
            exit 1
        }
        ;;
    *)
        cp "$netlist" "$out/in/netlist.v"
        ;;
esac

python3 tools/eqcheck_netlist.py strip "$out/in/netlist.v" "$out/in/net.v" scan_out
if [ "$mode" = bad ]; then
    python3 tools/eqcheck_netlist.py alter "$out/in/net.v" "$out/in/net.v"
fi
rm "$out/in/netlist.v"
cp -r "$stages" "$out/in/stages"

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------
# The RTL holds x (findings.txt), which synthesis may fill with any value,
# so the golden's x is a don't-care. With two clocks the control rule is
# off, and crossings are left to the sign-off's CDC check.

clocks=$(python3 -c "import json; print(', '.join(repr(c['port']) for c in json.load(open('designs/$level.json'))['clocks']))")
lib_list=$(echo "$libs" | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g')

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [$lib_list]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [$clocks]"
    if [ "$(echo "$clocks" | tr ',' '\n' | wc -l)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
} > "$out/job.yaml"

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

set +e
(cd "$out" && timeout $((budget + 300)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
set -e

verdict=$( (grep -h -o 'Verdict: .*' "$out/eqcheck.log" "$out/eqcheck.out" 2>/dev/null || true) | tail -n 1 | cut -c1-400)
echo "eqcheck $level: ${verdict:-no verdict} "
# Exit 1 alone could also be a crash, so the bad case needs a verdict too
if [ "$mode" = bad ]; then
    if [ $status -eq 1 ] && [ -n "$verdict" ] && [[ "$verdict" != "Verdict: EQUIVALENT"* ]]; then
        echo "eqcheck $level: the changed netlist was found different, as it must be"
        exit 0
    fi
    echo "eqcheck $level: the changed netlist was not found different (exit $status)"
    exit 1
fi
if [ $status -ne 0 ] || [[ "$verdict" != "Verdict: EQUIVALENT (exit 0)"* ]]; then
    echo "eqcheck $level: FAIL (exit $status), log in $out/eqcheck.log"
    exit 1
fi
echo "eqcheck $level: PASS"
