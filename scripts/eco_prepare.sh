#!/usr/bin/env bash
# ============================================================================
# eco_prepare.sh : patched RTL, bench and model of a functional ECO
# ============================================================================
# Usage: scripts/eco_prepare.sh ECO_DIR [DEST]   (default build/eco/NAME/src)
#
# ECO_DIR holds the ECO's patches (*.patch, patch -p1 against the project's
# root: rtl/, tb/, model/). They are applied to a scratch copy of rtl/, tb/
# and model/; the patched model then writes every bench vector into the
# copy's tb/vectors. DEST is updated by content (rsync -c), so the ECO's
# synthesis is redone only when the patched RTL changes.
set -euo pipefail

eco_dir=$(cd "${1:?usage: scripts/eco_prepare.sh ECO_DIR [DEST]}" && pwd)
repo=$(cd "$(dirname "$0")/.." && pwd)
name=$(basename "$eco_dir")
dest=${2:-$repo/build/eco/$name/src}
case $dest in
    /*) ;;
    *) dest=$PWD/$dest ;;
esac

shopt -s nullglob
patches=("$eco_dir"/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
    echo "eco_prepare: no *.patch in $eco_dir"
    exit 1
fi

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cp -r "$repo/rtl" "$repo/tb" "$repo/model" "$scratch/"
rm -f "$scratch/tb/pending"
for patch_file in "${patches[@]}"; do
    patch -p1 -s -d "$scratch" < "$patch_file"
done
find "$scratch" -name '*.orig' -delete

# Bench vectors from the patched model
(cd "$scratch" && python3 model/gen_vectors.py --out tb/vectors > /dev/null)
rm -rf "$scratch/model/__pycache__"

mkdir -p "$dest"
rsync -rc --delete "$scratch/" "$dest/"
echo "eco_prepare: $dest holds the patched RTL, bench and model of $name"
