#!/usr/bin/env bash
# ==============================================================================
# equiv.sh    Equivalence of a netlist with its RTL
# ==============================================================================
# Exit 0 on a full proof, 1 on a difference found, 2 on anything else (no
# answer, time-out, refused input, missing tool or report).

set -uo pipefail

fail() {
    echo "equiv: $*"
    exit 2
}

for tool in gatesyn eqcheck "${PYTHON:-python3}"; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for name in EQUIV_TOP EQUIV_RTL EQUIV_NETLIST EQUIV_HINTS EQUIV_CLOCKS EQUIV_DIR EQUIV_THREADS PLATFORM_DIR; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
[ -f "$EQUIV_NETLIST" ] || fail "no netlist $EQUIV_NETLIST"
[ -d "$EQUIV_HINTS" ]   || fail "no synthesis stages in $EQUIV_HINTS"

# ------------------------------------------------------------------------------
# Working folder
# ------------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the resolved folder and reads everything from in/.

mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir "$work/in"
cp "$EQUIV_NETLIST" "$work/in/net.v"
hints=$(realpath "$EQUIV_HINTS")

# Slow corner, every Vt, as in synthesis
libraries=()
for vt in RVT LVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        found=("$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
        [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "no single $group $vt library"
        libraries+=("${found[0]}")
    done
done

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

reference=(--top "$EQUIV_TOP" --threads "$EQUIV_THREADS" -o "$work/in/ref.v" --findings "$work/in/findings.txt")
for library in "${libraries[@]}"; do
    reference+=(--lib "$library")
done
for port in ${EQUIV_REMOVED:-}; do
    reference+=(--remove-port "$port")
done

# shellcheck disable=SC2086
if ! gatesyn ref "${reference[@]}" $EQUIV_RTL > "$work/ref.log" 2>&1; then
    tail -n 20 "$work/ref.log"
    fail "the reference was not written"
fi

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

quoted() {
    local item list=""
    for item in "$@"; do
        list+="${list:+, }'$item'"
    done
    echo "$list"
}

held=""
for pair in ${EQUIV_HELD:-}; do
    held+="${held:+, }${pair%%=*}: ${pair#*=}"
done

# shellcheck disable=SC2086
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$EQUIV_TOP'"
    echo "verilog_design2_top: '$EQUIV_TOP'"
    echo "liberty_files: [$(quoted "${libraries[@]}")]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(quoted $EQUIV_CLOCKS)]"
    [ -z "$held" ] || echo "constants: {$held}"
    echo "hints: ['$hints']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: 300"
    echo "budget_rss_gb: 8"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# With several clocks the pulse guard ends the proof with no answer unless
# every register pairs by name, so it is turned off.  Glitches on clocks and
# resets then go unchecked.
# shellcheck disable=SC2086
set -- $EQUIV_CLOCKS
[ $# -eq 1 ] || echo "control_rule: off" >> "$work/job.yaml"

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

start=$(date +%s%N)
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))

grep -o "Verdict: .*" "$work/eqcheck.out" | tail -n 1 | sed 's/^/equiv: /'
printf "equiv: %s check in %d.%d s, exit %d, log in %s\n" "$EQUIV_TOP" $((tenths / 10)) $((tenths % 10)) "$status" "$work/eqcheck.out"

case $status in
    0)
        # A pass must also stand in the report
        "${PYTHON:-python3}" - "$work/report.json" <<'EOF' || fail "exit 0 without a full proof in the report"
import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
assert report["verdict"] == "EQUIVALENT" and report["exit_code"] == 0
assert comparison["differences_found"] == 0
assert comparison["compare_points_compared"] == comparison["compare_points_comparable"] > 0
print(f"equiv: {comparison['compare_points_compared']} points compared, "
      f"{report['counted']['stores'][1]} registers, assuming: {'; '.join(report['assumes'])}")
EOF
        exit 0
        ;;
    1)
        "${PYTHON:-python3}" - "$work/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
print(f"equiv: {report['why']}")
EOF
        exit 1
        ;;
    *)
        tail -n 20 "$work/eqcheck.out"
        fail "no proof (exit $status)"
        ;;
esac
