#!/bin/bash
# Proof of a patched database against the new netlist

# The folder holds in/new.v, in/patched.v, in/single.v (clones folded) and in/clones.csv. The jobs
# follow equiv-final in tools.mk, with the new netlist in place of the RTL.
set -uo pipefail
if [ $# -ne 1 ] || [ -z "${PROVE_LIBS:-}" ]; then
    echo "usage: PROVE_LIBS='LIB...' tools/eco_prove.sh CHECK_DIR" >&2
    exit 2
fi
cd "$1" || exit 2
wall=${PROVE_WALL:-1200}
threads=${PROVE_THREADS:-4}

# Pair each clone with its source for the second job
mkdir -p in/clones
awk -F, 'NR > 1 { printf "word c%d = A:@q:%s\nword o%d = B:@q:%s\nmap c%d = o%d\n", NR, $2, NR, $1, NR, NR }' \
    in/clones.csv > in/clones/hints.lec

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
{ echo "input_paths: ['in/new.v', 'in/single.v']"; keys; echo "golden_x: free"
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
