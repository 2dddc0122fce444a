#!/usr/bin/env bash
# ------------------------------------------------------------------
# sources.sh    Release 1.1 sources from release 1.0 and the patch
# ------------------------------------------------------------------
# Usage: eco/sources.sh OUT PATCH...
# OUT gets rtl/, tb/ and design.json with the patch applied, links to
# flow/ and constraints/, and build/flow pointing at OUT's parent, so
# that the flow's stage scripts run there read and write the ECO's
# build folder. OUT's parent gets design.json with paths from the
# project's root, for sign-off.
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
shift
root=$(pwd)

rm -rf "$out"
mkdir -p "$out/build"
cp -a rtl tb design.json "$out/"
for patch_file in "$@"; do
  [ -s "$patch_file" ] || continue
  patch -p1 -s -d "$out" --no-backup-if-mismatch < "$patch_file"
done
ln -s "$root/flow" "$out/flow"
ln -s "$root/constraints" "$out/constraints"
ln -s "$root/$(dirname "$out")" "$out/build/flow"

python3 - "$out" <<'PYTHON'
import json
import os
import sys

out = sys.argv[1]
design = json.load(open(os.path.join(out, "design.json")))
design["files"] = [os.path.join(out, path) for path in design["files"]]
design["bench"]["files"] = [os.path.join(out, path) for path in design["bench"]["files"]]
with open(os.path.join(os.path.dirname(out), "design.json"), "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
PYTHON
