#!/bin/sh
# usage: eco/apply.sh DEST
set -eu

if [ $# -ne 1 ]; then
  echo "usage: $0 DEST" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
dest=$1

# fresh copy of the frozen sources
mkdir -p "$dest"
rm -rf "$dest/rtl" "$dest/tb" "$dest/model" "$dest/tests"
mkdir -p "$dest/tests"
cp -R "$root/rtl" "$root/tb" "$root/model" "$dest/"
cp -R "$root/tests/cases" "$dest/tests/"
cp "$root/tests/test_model.py" "$dest/tests/"
cp "$root/pytest.ini" "$dest/"
find "$dest/model" -name __pycache__ -prune -exec rm -rf {} +

# patches in order, with no fuzz, so that a drifted source stops the build
for name in rtl model tb; do
  if ! patch -p1 -d "$dest" --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
      < "$root/eco/$name.patch"; then
    echo "eco/$name.patch does not apply to the sources in $root" >&2
    exit 1
  fi
done
