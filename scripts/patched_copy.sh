#!/bin/bash
# Patched source copy
# Usage: patched_copy.sh DEST PATCH... : copies rtl/, tb/ and model/, applies the patches in order,
# and replaces DEST only when the result differs, so that a build reading DEST keeps its copy
set -euo pipefail
dest=$1
shift
project=$(cd "$(dirname "$0")/.." && pwd)

# Patch a fresh copy beside the destination
mkdir -p "$(dirname "$dest")"
fresh=$(mktemp -d "$dest.new.XXXXXX")
trap 'rm -rf "$fresh"' EXIT
cp -r "$project/rtl" "$project/tb" "$project/model" "$fresh/"
for patch in "$@"; do
    patch -s -d "$fresh" -p1 --no-backup-if-mismatch < "$patch"
done
find "$fresh" -name '*.orig' -o -name '*.rej' | grep -q . && { echo "patched copy: stray patch files in $fresh" >&2; exit 1; }
rm -rf "$fresh/model/__pycache__"

# Keep the copy when nothing changed
if [ -d "$dest" ] && diff -r -q -x __pycache__ "$fresh" "$dest" >/dev/null; then
    echo "patched copy: $dest kept"
    exit 0
fi
rm -rf "$dest"
mv "$fresh" "$dest"
trap - EXIT
echo "patched copy: $dest written from $# patches"
