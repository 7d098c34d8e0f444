#!/bin/bash
# Functional patch of the routed database

set -euo pipefail
if [ $# -lt 2 ]; then
    echo "usage: tools/eco_patch.sh NEW_NETLIST OUT_DIR [--changed GLOB]... [--no-check]" >&2
    exit 2
fi
new=$1
out=$2
shift 2
cd "$(dirname "$0")/.."

base_flow=${BASE_FLOW:-build/flow}
base_dir=build/base
mkdir -p "$base_dir" "$out"

# Copy the released database once, so that nothing writes beside it
for file in 5_eco.odb clone_map.csv; do
    [ -f "$base_dir/$file" ] || cp "$base_flow/$file" "$base_dir/$file"
done

# Dump the database's netlist
if [ ! -f "$base_dir/base.dump" ] || [ "$base_dir/5_eco.odb" -nt "$base_dir/base.dump" ]; then
    echo "patch: dumping $base_dir/5_eco.odb"
    PATCH_DB=$base_dir/5_eco.odb PATCH_DUMP=$base_dir/base.dump laypnr -exit eco/dump_db.tcl > "$base_dir/dump.log" 2>&1 \
        || { tail -20 "$base_dir/dump.log"; exit 1; }
fi

# Prove with the libraries of the SS corner, as the routed proof does
PROVE_LIBS=$(make -s -pn -f Makefile 2>/dev/null | sed -n 's/^LIB_SS := //p')
[ -n "$PROVE_LIBS" ] || { echo "patch: no Liberty files found in the Makefile" >&2; exit 2; }
export PROVE_LIBS
check=(--db "$base_dir/5_eco.odb" --pnr "laypnr -exit" --prove tools/eco_prove.sh)
options=()
for option in "$@"; do
    if [ "$option" = --no-check ]; then
        check=()
    else
        options+=("$option")
    fi
done

python3 eco/netlist_patch.py --new "$new" --dump "$base_dir/base.dump" --clones "$base_dir/clone_map.csv" \
    --out "$out" "${options[@]}" "${check[@]}"
