#!/bin/bash
# =============================================================================
# kit_setup.sh
# Run-time ASAP7 platform without the withdrawn register file
# =============================================================================
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:-build/kit/asap7}
withdrawn=fakeregfile_128x64
withdrawn_files=(lef/$withdrawn.lef lib/NLDM/$withdrawn.lib verilog/$withdrawn.v)

# Copy the platform, leaving out the withdrawn shape's views
staging=$target_dir.staging
rm -rf "$staging"
mkdir -p "$staging"
excludes=()
for file in "${withdrawn_files[@]}"; do
    test -f "$source_dir/$file" || { echo "kit_setup: $source_dir/$file is missing" >&2; exit 1; }
    excludes+=(--exclude="/$file")
done
rsync -a "${excludes[@]}" "$source_dir/" "$staging/"

# The copy differs from the platform by exactly those files
expected=$(for file in "${withdrawn_files[@]}"; do
    echo "Only in $source_dir/$(dirname "$file"): $(basename "$file")"
done | sort)
found=$(diff -rq "$source_dir" "$staging" | sort || true)
if [ "$found" != "$expected" ]; then
    echo "kit_setup: the copy differs from the platform in other ways:" >&2
    diff <(echo "$expected") <(echo "$found") >&2 || true
    exit 1
fi
if grep -rlI -- "$withdrawn" "$staging" >&2; then
    echo "kit_setup: the files above still name the withdrawn shape" >&2
    exit 1
fi

rm -rf "$target_dir"
mv "$staging" "$target_dir"
echo "kit_setup: $target_dir holds the platform less ${#withdrawn_files[@]} withdrawn views"
