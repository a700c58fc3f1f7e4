#!/bin/sh
# Reciprocal unit bench on the RTL as Verilator and Yosys read it, and on a copy with the carry-save mutant, which must fail
cd "$(dirname "$0")/../../.." || exit 2
out=${1:-build/solver/reciprocal}
mkdir -p "$out"
began=$(date +%s)

if ! python3 tests/unit/solver/gen_reciprocal_vectors.py "$out" > "$out/gen.log" 2>&1; then
    cat "$out/gen.log"
    echo "reciprocal: no vectors"
    exit 1
fi
sed 's/^/vectors: /' "$out/gen.log"
changed=$(wc -l < "$out/mutant_inputs.txt")

sources="rtl/orxeq_reciprocal.sv rtl/orxeq_solver_multiplier.sv"
vectors="+sweep=$out/sweep.hex +list=$out/list.hex"

# Build and run one reading. Arguments: name, build threads, plusargs, sources
run_bench() {
    name=$1
    threads=$2
    plusargs=$3
    shift 3
    rm -f "$out/$name.log"
    verilator --binary --timing -j "$threads" -Wno-fatal --top-module reciprocal_tb -Mdir "$out/$name" \
        "$@" tests/unit/solver/reciprocal_tb.sv > "$out/$name.build.log" 2>&1 &&
        "$out/$name/Vreciprocal_tb" $vectors $plusargs > "$out/$name.log" 2>&1
}

# Mutant copy
rm -rf "$out/mutant_rtl"
mkdir -p "$out/mutant_rtl"
cp $sources "$out/mutant_rtl/"
sed -i -f tests/cases/reciprocal_mutant.sed "$out/mutant_rtl/orxeq_solver_multiplier.sv"
if cmp -s rtl/orxeq_solver_multiplier.sv "$out/mutant_rtl/orxeq_solver_multiplier.sv"; then
    echo "mutant: tests/cases/reciprocal_mutant.sed changed nothing"
    exit 1
fi

# Verilator reading and mutant, side by side on one thread each
run_bench rtl 1 "" $sources &
rtl_job=$!
run_bench mutant 1 "" "$out/mutant_rtl/orxeq_reciprocal.sv" "$out/mutant_rtl/orxeq_solver_multiplier.sv" &
mutant_job=$!
wait $rtl_job
wait $mutant_job

# Yosys reading
# The bit-level netlist simulates several times slower, so it takes every 64th normalized input and the whole list.
yosys -q -p "read_slang --top orxeq_reciprocal --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing \
    --ignore-assertions --unroll-limit 100000 $sources; proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; \
    write_verilog -noattr $out/reciprocal_yosys.v" > "$out/yosys_read.log" 2>&1
run_bench yosys 2 "+stride=64" "$out/reciprocal_yosys.v"

# Results
status=0
for reading in rtl yosys; do
    result=$(grep -E "^BENCH (PASS|FAIL)" "$out/$reading.log" 2>/dev/null || echo "BENCH FAIL no result")
    echo "$reading: $(grep -E "^(sweep|list):|^list values at the rounding" "$out/$reading.log" 2>/dev/null |
        tr '\n' ' ')$result"
    case "$result" in
        "BENCH PASS"*) ;;
        *) status=1 ;;
    esac
done

# The mutant must fail on exactly the inputs that the generator found: the changed normalized inputs of the
# sweep and the list values that normalize to them.
result=$(grep -E "^BENCH (PASS|FAIL)" "$out/mutant.log" 2>/dev/null || echo "BENCH FAIL no result")
swept=$(sed -n 's/^sweep: .*, \([0-9]*\) mismatches$/\1/p' "$out/mutant.log" 2>/dev/null)
listed=$(sed -n 's/^list: .*, \([0-9]*\) mismatches$/\1/p' "$out/mutant.log" 2>/dev/null)
flagged=$(sed -n 's/^list values of changed inputs: \([0-9]*\), .*$/\1/p' "$out/mutant.log" 2>/dev/null)
echo "mutant: $(grep -E "^(sweep|list)" "$out/mutant.log" 2>/dev/null | tr '\n' ' ')$result"
case "$result" in
    "BENCH FAIL "*" mismatches in "*)
        if [ "$swept" = "$changed" ] && [ -n "$flagged" ] && [ "$listed" = "$flagged" ]; then
            echo "mutant: caught, q differs for the $changed normalized inputs that the model predicts"
        else
            echo "mutant: caught, but not on the predicted inputs ($changed normalized, ${flagged:-?} listed)"
            status=1
        fi
        ;;
    *)
        echo "mutant: not caught"
        status=1
        ;;
esac

echo "reciprocal: $(($(date +%s) - began)) s"
exit $status
