#!/usr/bin/env bash
set -u
config=${1:?usage: spare_check_negative.sh CONFIG ODB}
database=${2:?usage: spare_check_negative.sh CONFIG ODB}
here=$(cd "$(dirname "$0")" && pwd)
copy=$(mktemp -d)
trap 'rm -rf "$copy"' EXIT

# the same database with island 1 removed
cat > "$copy/remove.tcl" <<TCL
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_01_* [\$inst getName]]} {
    \$inst setDoNotTouch 0
    odb::dbInst_destroy \$inst
  }
}
write_db $copy/removed.odb
TCL
openroad -no_init -exit "$copy/remove.tcl" > "$copy/remove.log" 2>&1 || { cat "$copy/remove.log"; exit 1; }

python3 "$here/spare_check.py" --config "$config" --odb "$copy/removed.odb" > "$copy/check.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$copy/check.log"

if [ "$status" -eq 0 ] || ! grep -q '^FAIL spare_01:' "$copy/check.log"; then
  echo "the check passed a database without island 1"
  exit 1
fi
echo "the check refused a database without island 1"
