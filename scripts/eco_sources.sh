#!/usr/bin/env bash
# Copies the frozen sources to build/ecoN/ and applies the patches of changes 1 to N in order.
set -euo pipefail
cd "$(dirname "$0")/.."

revision=${1:?usage: eco_sources.sh N}
out=build/eco$revision
rm -rf "$out/rtl" "$out/tb" "$out/design.json"
mkdir -p "$out"
cp -r rtl tb design.json "$out/"

applied=0
for change in $(ls -d eco/[1-9]*_* | sort -V); do
  number=${change#eco/}
  number=${number%%_*}
  [ "$number" -le "$revision" ] || continue
  for patch in $(ls "$change"/*.patch | sort); do
    patch -p1 --no-backup-if-mismatch --forward -s -d "$out" < "$patch"
    echo "applied $patch"
    applied=$((applied + 1))
  done
done
[ "$applied" -gt 0 ] || { echo "no patch for revision $revision" >&2; exit 1; }

# the copy's design file names the copy's sources
python3 - "$out" <<'PYTHON'
import json
import sys

out = sys.argv[1]
path = f"{out}/design.json"
design = json.load(open(path))
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{out}/{design['model']}"
json.dump(design, open(path, "w"), indent=2)
PYTHON
