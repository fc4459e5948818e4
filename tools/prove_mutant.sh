#!/bin/sh
# Equivalence from reset of a mutant of the corner-turn memory with the original, in eqcheck jobs
# (proofs/README.rst):
#   unit       the original against the mutant, pcp_ct_mem alone: reported, not required
#   reader     the original against the middle design of proofs/result_shadow.patch, both inside
#              proofs/ct_mem_reader.sv: required
#   middle     the middle design against the mutant, pcp_ct_mem alone: required
#   butterfly  pcp_bfly against proofs/bfly_masked.sv: required
#   output     pcp_out against proofs/out_masked.sv: required
# usage, from the project folder: LIBERTY='FILES' THREADS=N tools/prove_mutant.sh PATCH OUT
set -u
mutant_patch=$1
out=$2
threads=${THREADS:-4}
liberty=${LIBERTY:?LIBERTY names the Liberty files}
memory_files="rtl/pcp_clock_gate.sv rtl/pcp_sram_1024x64.sv"

fail() {
    echo "mutant proof: $*" >&2
    exit 1
}

# copies of the memory: original, mutant and middle design
rm -rf "$out" && mkdir -p "$out/ref" || fail "cannot make $out"
for design in original mutant middle; do
    mkdir -p "$out/src/$design/rtl" && cp rtl/pcp_ct_mem.sv "$out/src/$design/rtl/" || fail "cannot copy the RTL"
done
patch -d "$out/src/mutant" -p1 -s --no-backup-if-mismatch < "$mutant_patch" || fail "$mutant_patch does not apply"
patch -d "$out/src/middle" -p1 -s --no-backup-if-mismatch < proofs/result_shadow.patch || fail "proofs/result_shadow.patch does not apply"

# reference of a design as Yosys's word cells: reference NAME TOP FILES..
reference() {
    name=$1
    top=$2
    shift 2
    libs=$(for file in $liberty; do printf ' --lib %s' "$file"; done)
    gatesyn ref --top "$top" $libs --findings "$out/ref/$name.findings" -o "$out/ref/$name.v" "$@" \
        > "$out/ref/$name.log" 2>&1 || fail "reference $name: see $out/ref/$name.log"
}

# The checker takes word cells in the golden only, so a candidate is its reference cut into Yosys's
# gate cells. The cut writes an x where a shift reaches past its word, which the checker refuses
# in a candidate; it becomes 0. A golden keeps its x as any value (golden_x: free), so a pass shows
# that no output rests on it: lower NAME TOP
lower() {
    yosys -q -l "$out/ref/$1_gates.log" -p "read_verilog -sv -icells $out/ref/$1.v; hierarchy -top $2; proc; techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $out/ref/$1_gates.v" \
        > /dev/null 2>&1 || fail "gate cells of $1: see $out/ref/$1_gates.log"
}

for design in original mutant middle; do
    reference "unit_$design" pcp_ct_mem $memory_files "$out/src/$design/rtl/pcp_ct_mem.sv"
done
for design in original middle; do
    reference "reader_$design" ct_mem_reader $memory_files "$out/src/$design/rtl/pcp_ct_mem.sv" \
        rtl/pcp_fft_seq.sv proofs/ct_mem_reader.sv
done
reference butterfly pcp_bfly rtl/pcp_clock_gate.sv rtl/pcp_bfly.sv
reference butterfly_masked bfly_masked rtl/pcp_clock_gate.sv rtl/pcp_bfly.sv proofs/bfly_masked.sv
reference output pcp_out rtl/pcp_clock_gate.sv rtl/pcp_out.sv
reference output_masked out_masked rtl/pcp_clock_gate.sv rtl/pcp_out.sv proofs/out_masked.sv
lower unit_mutant pcp_ct_mem
lower reader_middle ct_mem_reader
lower butterfly_masked bfly_masked
lower output_masked out_masked
lower butterfly pcp_bfly

# Both designs start from the same reset with scan_en held at 0, every output and every SRAM pin
# compared in every cycle after it; registers are not paired by name, and a register that no
# reset sets powers up at any value. The golden is the reference, or for the butterfly, whose
# products the checker compares slowly across the two forms, its gate cells as well:
# job STEP GOLDEN GOLDEN_TOP CANDIDATE CANDIDATE_TOP
job() {
    step=$1
    dir=$out/$step
    mkdir -p "$dir/in"
    golden=$2
    cells=true
    if [ "$step" = butterfly ]; then
        golden=$2_gates
        cells=false
    fi
    cp "$out/ref/$golden.v" "$dir/in/golden.v" && cp "$out/ref/$2.v.boxes" "$dir/in/golden.v.boxes"
    cp "$out/ref/$4_gates.v" "$dir/in/candidate.v" && cp "$out/ref/$4.v.boxes" "$dir/in/candidate.v.boxes"
    {
        echo 'input_paths:'
        echo "  - ['in/golden.v', 'in/golden.v.boxes']"
        echo "  - ['in/candidate.v', 'in/candidate.v.boxes']"
        echo "verilog_design1_top: $3"
        echo "verilog_design2_top: $5"
        printf 'liberty_files: [%s]\n' "$(echo $liberty | sed 's/ /, /g')"
        echo "coarse_cells: $cells"
        echo 'fine_cells: both'
        echo 'registers: free'
        echo 'mode: reset'
        echo 'reset: {rst_n: 0}'
        echo 'reset_cycles: 1'
        echo 'clock: [clk]'
        echo 'constants: {scan_en: 0}'
        echo 'golden_x: free'
        echo 'report_json: report.json'
        echo 'log_file: check.log'
        echo 'trace_vcd: difference.vcd'
        echo "threads: $threads"
        echo 'budget_wall_s: 1200'
    } > "$dir/job.yaml"
    start=$(date +%s)
    (cd "$(realpath "$dir")" && eqcheck --config job.yaml > run.log 2>&1)
    status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -m1 'Verdict:' "$dir/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //')
    echo "$step ($seconds s): ${verdict:-no verdict, see $dir/run.log}"
    return $status
}

job unit unit_original pcp_ct_mem unit_mutant pcp_ct_mem
unit=$?
job reader reader_original ct_mem_reader reader_middle ct_mem_reader
reader=$?
job middle unit_middle pcp_ct_mem unit_mutant pcp_ct_mem
middle=$?
job butterfly butterfly pcp_bfly butterfly_masked bfly_masked
butterfly=$?
job output output pcp_out output_masked out_masked
output=$?

# exit 0: equivalent; 1: a difference; anything else: no answer
if [ $unit -gt 1 ] || [ $reader -ne 0 ] || [ $middle -ne 0 ] || [ $butterfly -ne 0 ] || [ $output -ne 0 ]; then
    echo "MUTANT PROOF FAIL (unit $unit, reader $reader, middle $middle, butterfly $butterfly, output $output)"
    exit 1
fi
echo "MUTANT PROOF PASS: from reset, the mutant's memory acts as the original wherever dongying_pcp reads it"
