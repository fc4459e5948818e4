#!/bin/sh
# A unit of the RTL against a golden of its own in one eqcheck job, register by register: both
# as their references (gatesyn ref) cut into Yosys's gate cells, so that each register pairs
# with the golden's of the same name; every output and every register input is compared.
# Prints one line: the folder's name, the verdict, compare points and paired registers.
# usage, from the project folder:
#   LIBERTY='FILES' THREADS=N tools/prove_unit.sh OUT GOLDEN_TOP 'GOLDEN_FILES' CANDIDATE_TOP 'CANDIDATE_FILES' [CLOCKS]
# exit 0: equivalent; 1: a difference; anything else: no answer
set -u
out=$1
golden_top=$2
golden_files=$3
candidate_top=$4
candidate_files=$5
clocks=${6:-}
threads=${THREADS:-4}
liberty=${LIBERTY:?LIBERTY names the Liberty files}
name=$(basename "$out")

fail() {
    echo "$name: no answer, $*"
    exit 2
}

rm -rf "$out" && mkdir -p "$out/ref" "$out/job/in" || fail "cannot make $out"
libs=$(for file in $liberty; do printf ' --lib %s' "$file"; done)

# references: reference ROLE TOP FILES
reference() {
    gatesyn ref --top "$2" $libs --findings "$out/ref/$1.findings" -o "$out/ref/$1.v" $3 \
        > "$out/ref/$1.log" 2>&1 || fail "reference $1: see $out/ref/$1.log"
}
reference golden "$golden_top" "$golden_files"
reference candidate "$candidate_top" "$candidate_files"

# Gate cells keep the registers' names, which word cells lose. Where a shift reaches past its
# word the cut writes x, which the checker refuses in a candidate; it becomes 0: lower ROLE TOP
lower() {
    yosys -q -l "$out/ref/$1_gates.log" -p "read_verilog -sv -icells $out/ref/$1.v; hierarchy -top $2; proc; techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $out/ref/$1_gates.v" \
        > /dev/null 2>&1 || fail "gate cells of the $1: see $out/ref/$1_gates.log"
}
lower golden "$golden_top"
lower candidate "$candidate_top"

cp "$out/ref/golden_gates.v" "$out/job/in/golden.v" && cp "$out/ref/golden.v.boxes" "$out/job/in/golden.v.boxes" \
    && cp "$out/ref/candidate_gates.v" "$out/job/in/candidate.v" \
    && cp "$out/ref/candidate.v.boxes" "$out/job/in/candidate.v.boxes" || fail "cannot copy the references"
{
    echo 'input_paths:'
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/candidate.v', 'in/candidate.v.boxes']"
    echo "verilog_design1_top: $golden_top"
    echo "verilog_design2_top: $candidate_top"
    printf 'liberty_files: [%s]\n' "$(echo $liberty | sed 's/ /, /g')"
    echo 'coarse_cells: false'
    echo 'fine_cells: both'
    if [ -n "$clocks" ]; then
        printf 'clock: [%s]\n' "$(echo $clocks | sed 's/ /, /g')"
    fi
    echo 'golden_x: free'
    echo 'report_json: report.json'
    echo 'log_file: check.log'
    echo 'trace_vcd: difference.vcd'
    echo "threads: $threads"
    echo 'budget_wall_s: 600'
} > "$out/job/job.yaml"

# the checker refuses a path through a link: it runs in the real folder
(cd "$(realpath "$out/job")" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
verdict=$(grep -m1 'Verdict:' "$out/job/run.log" | sed 's/^.*Verdict: //; s/ (exit [0-9]*).*//')
counts=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
line = "%d compare points" % comparison["compare_points_compared"]
if comparison["differences_found"]:
    line += ", differences at %s" % ", ".join(d["candidate"] for d in comparison["differences"][:2])
if report.get("registers") and report["registers"]["paired"]:
    line += ", %d registers paired" % report["registers"]["paired"]
print(line)
' "$out/job/report.json" 2>/dev/null)
differing=$(grep -m1 -o 'points that differ[^(]*([0-9]*)' "$out/job/run.log" | sed 's/.*(\([0-9]*\))/\1/')
echo "$name: ${verdict:-no verdict, see $out/job/run.log}${counts:+, $counts}${differing:+, $differing points differ}"
exit $status
