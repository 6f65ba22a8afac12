#!/usr/bin/env bash
set -u
lef=${1:?usage: lef_antenna_negative.sh ABSTRACT_LEF NETLIST [CELL_LEF...] [-- LEF_ANTENNA_OPTIONS...]}
netlist=${2:?usage: lef_antenna_negative.sh ABSTRACT_LEF NETLIST [CELL_LEF...] [-- LEF_ANTENNA_OPTIONS...]}
shift 2
here=$(cd "$(dirname "$0")" && pwd)
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT

cell_lefs=(--cell-lef "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
while [ $# -gt 0 ] && [ "$1" != -- ]; do
  cell_lefs+=(--cell-lef "$1")
  shift
done
[ $# -gt 0 ] && shift

# the netlist as given must pass, so that the failure below is the renamed master's
if ! python3 "$here/lef_antenna.py" "$lef" --netlist "$netlist" "${cell_lefs[@]}" "$@" --out "$copy/good.lef"; then
  echo "the script refused the netlist as given"
  exit 1
fi

# every instance of one master renamed to a master that no LEF has
master=$(grep -m1 -oE '^ sg13g2_[a-z0-9_]+ ' "$netlist" | tr -d ' ')
sed "s/^ $master / ${master}_renamed /" "$netlist" > "$copy/renamed.v"
python3 "$here/lef_antenna.py" "$lef" --netlist "$copy/renamed.v" "${cell_lefs[@]}" "$@" --out "$copy/bad.lef" \
  > "$copy/check.log" 2>&1
status=$?
cat "$copy/check.log"

if [ "$status" -eq 0 ] || [ -e "$copy/bad.lef" ] || ! grep -q "master ${master}_renamed is in none of the cell LEFs" "$copy/check.log"; then
  echo "the script passed a netlist with $master renamed"
  exit 1
fi
echo "the script refused a netlist with $master renamed"
