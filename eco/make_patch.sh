#!/usr/bin/env bash
# ------------------------------------------------------------------
# make_patch.sh    Writes the release patch from an edited copy
# ------------------------------------------------------------------
# Usage: eco/make_patch.sh EDITED_DIR PART > PATCH
# EDITED_DIR holds rtl/, tb/ and design.json as the release wants them.
# PART is rtl (rtl/ and design.json, what the layout is made from) or
# tb (the bench).
set -euo pipefail
cd "$(dirname "$0")/.."
edited=$(cd "$1" && pwd)
case $2 in
  rtl) parts=(rtl design.json) ;;
  tb)  parts=(tb) ;;
  *)   echo "make_patch: part is rtl or tb" >&2; exit 2 ;;
esac
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/b"
cp -a "${parts[@]}" "$work/a/"
for part in "${parts[@]}"; do
  cp -a "$edited/$part" "$work/b/"
done
cd "$work"
diff -ruN a b | sed -E 's/^(\+\+\+|---) ([^\t]+)\t.*/\1 \2/' || [ "${PIPESTATUS[0]}" -eq 1 ]
