#!/bin/bash
# Map a small change onto the masters of the spare cells

# Arguments: the change's module, the modules that it instantiates, a list of the cells that it may not use,
# and the netlist to write. The slow corner's RVT libraries hold every spare master.
set -euo pipefail
if [ $# -ne 4 ] || [ -z "${LIB_SS:-}" ]; then
    echo "usage: LIB_SS='LIB...' tools/spare_map.sh CHANGE.sv TERMS.sv DONT_USE.txt OUT.v" >&2
    exit 2
fi
libraries=()
for lib in $LIB_SS; do
    case $lib in *_RVT_*|*_SEQ_RVT_*) libraries+=(--lib "$lib") ;; esac
done
barred=()
while read -r cell; do
    [ -n "$cell" ] && barred+=(--dont-use "$cell")
done < "$3"
gatesyn --top sra_spare_change "${libraries[@]}" "${barred[@]}" --goal area --effort 4 --period 1000 \
    -o "$4" "$1" "$2"
