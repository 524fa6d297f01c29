#!/usr/bin/env bash
# ============================================================================
# prepare.sh : the RTL and bench of ECO 1, as a patched copy of rtl/ and tb/
# ============================================================================
# Usage: eco/eco1/prepare.sh [DEST]   (default build/eco1/src)
#
# Copies rtl/ and tb/ of the 1.0 design to a scratch folder, applies every
# eco/eco1/*.patch (patch -p1) and writes the ECO's extra bench vectors, then
# updates DEST by content (rsync -c): files whose content is unchanged keep
# their dates, so the synthesis of the variant eco1 is redone only when the
# patched RTL changes.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
dest=${1:-$repo/build/eco1/src}
case $dest in
    /*) ;;
    *) dest=$PWD/$dest ;;
esac

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

cp -r "$repo/rtl" "$repo/tb" "$scratch/"
rm -f "$scratch/tb/pending"
for patch_file in "$repo"/eco/eco1/*.patch; do
    patch -p1 -s -d "$scratch" < "$patch_file"
done
find "$scratch" -name '*.orig' -delete

# The ECO's extra bench vectors, from the model
python3 "$repo/model/gen_vectors.py" --eco1 "$scratch/tb/vectors"

mkdir -p "$dest"
rsync -rc --delete "$scratch/" "$dest/"
echo "prepare: $dest holds the patched RTL and bench of ECO 1"
