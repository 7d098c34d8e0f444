#!/bin/bash
# Proof of a database changed onto spare cells against the new netlist

# As tools/eco_prove.sh, with the registers that the change put on spare flops paired by name
# (PROVE_PAIRS: a table of new register and spare flop), since a spare flop keeps its own name.
set -uo pipefail
if [ $# -ne 1 ] || [ -z "${PROVE_LIBS:-}" ] || [ ! -f "${PROVE_PAIRS:-}" ]; then
    echo "usage: PROVE_LIBS='LIB...' PROVE_PAIRS=TABLE tools/spare_prove.sh CHECK_DIR" >&2
    exit 2
fi
pairs=$(realpath "$PROVE_PAIRS")
cd "$1" || exit 2
wall=${PROVE_WALL:-1200}
threads=${PROVE_THREADS:-4}

# Pair each clone with its source, and each new register with its spare flop
mkdir -p in/clones in/pairs
awk -F, 'NR > 1 { printf "word c%d = A:@q:%s\nword o%d = B:@q:%s\nmap c%d = o%d\n", NR, $2, NR, $1, NR, NR }' \
    in/clones.csv > in/clones/hints.lec
awk -F, 'NR > 1 { printf "word n%d = A:@q:%s\nword s%d = B:@q:%s\nmap n%d = s%d\n", NR, $1, NR, $2, NR, NR }' \
    "$pairs" > in/pairs/hints.lec
[ -s in/pairs/hints.lec ] || { echo "prove: $PROVE_PAIRS pairs no register"; exit 2; }

libraries=$(printf "'%s', " $PROVE_LIBS)
keys() {
    echo "verilog_design1_top: 'sra'"
    echo "verilog_design2_top: 'sra'"
    echo "liberty_files: [${libraries%, }]"
    echo "mode: replace"
    echo "clock: ['clk', 'lite_clk']"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "control_rule: off"
    echo "budget_wall_s: $wall"
    echo "threads: $threads"
}
{ echo "input_paths: ['in/new.v', 'in/single.v']"; keys; echo "golden_x: free"; echo "hints: ['in/pairs']"
  echo "report_json: 'single.json'"; echo "log_file: 'single.log'"; } > single.yaml
{ echo "input_paths: ['in/patched.v', 'in/single.v']"; keys; echo "hints: ['in/clones']"
  echo "report_json: 'clones.json'"; echo "log_file: 'clones.log'"; } > clones.yaml

for job in single clones; do
    echo "prove: job $job, at most $wall s"
    start=$SECONDS
    timeout $((wall + 60)) eqcheck --config $job.yaml > $job.run 2>&1
    status=$?
    grep -o "Found difference for .*" $job.run | head -3 | sed 's/^/prove: /'
    verdict=$(grep -o "Verdict: .*" $job.run | tail -1)
    echo "prove: job $job, exit $status in $((SECONDS - start)) s, ${verdict:-no verdict}"
    if [ $status -ne 0 ] || [ -z "$verdict" ]; then
        echo "prove: FAIL"
        exit 1
    fi
done
echo "prove: PASS"
