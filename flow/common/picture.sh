#!/usr/bin/env bash
# usage: picture.sh ODB PNG WIDTH LEF...
#        picture.sh GDS PNG WIDTH
set -euo pipefail
odb=$1
png=$2
width=$3
shift 3
root=$(cd "$(dirname "$0")/../.." && pwd)

# a merged GDS holds the hard blocks' contents, which a DEF with their LEF abstracts leaves empty
if [[ $odb == *.gds ]]; then
  klayout -zz -r "$root/flow/common/gds_image.py" -rd gds="$odb" -rd png="$png" -rd width="$width" \
    -rd macros='RM_IHPSG13_\w+_bist$'
  exit 0
fi

platform=$FLOW_HOME/platforms/ihp-sg13g2
def=$(mktemp --suffix .def)
trap 'rm -f "$def"' EXIT

echo "read_db $odb; write_def $def" > "$def.tcl"
openroad -no_init -exit "$def.tcl" > /dev/null
rm -f "$def.tcl"
klayout -zz -r "$root/flow/common/layout_image.py" -rd def="$def" -rd png="$png" -rd width="$width" \
  -rd lefs="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $*" -rd layers="$platform/sg13g2.lyp"
