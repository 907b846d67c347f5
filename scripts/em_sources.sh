#!/bin/bash
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 SOURCE_DIR [PATCH ...]"
  exit 1
fi
src=$1
shift

# BASE SOURCES
rm -rf "$src"
mkdir -p "$src"
cp -r rtl tb sim model design.json "$src"/

# PATCHES
# No fuzz is allowed, so a patch made against other sources stops the copy.
for patch in "$@"; do
  echo "applying $patch"
  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$src" -i "$PWD/$patch"
done

# Sign-off reads the design file's paths from the project root.
sed -i -E "s#\"(rtl|tb|sim|model)/#\"$src/\\1/#g" "$src/design.json"
