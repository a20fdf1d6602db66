#!/usr/bin/env bash
# =============================================================================
# make_kit.sh: run-time copy of the ASAP7 platform views
# =============================================================================
set -euo pipefail

kit_dir=${1:?usage: make_kit.sh KIT_DIR}
platform_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
[ -d "$platform_dir/lef" ] || { echo "make_kit: no ASAP7 platform in $platform_dir" >&2; exit 1; }

# Copy without the withdrawn macro
# fakeram_256x128 is left out, so that any netlist or flow that still names
# it fails at link time instead of building on a shape that no longer exists.
staging="$kit_dir.new"
rm -rf "$staging"
mkdir -p "$staging"
rsync -a --exclude '*fakeram_256x128*' "$platform_dir/" "$staging/"

# Check the copy
withdrawn=$(find "$staging" -name '*256x128*' -print)
if [ -n "$withdrawn" ]; then
    echo "make_kit: withdrawn views still in the copy:" >&2
    echo "$withdrawn" >&2
    exit 1
fi
for view in lef/asap7_tech_1x_201209.lef lef/fakeram_256x64.lef lib/NLDM/fakeram_256x64.lib; do
    [ -f "$staging/$view" ] || { echo "make_kit: $view missing" >&2; exit 1; }
done
for corner in SS TT FF; do
    for vt in RVT LVT SLVT; do
        ls "$staging"/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib* >/dev/null
    done
done

# Replace the old copy
rm -rf "$kit_dir"
mv "$staging" "$kit_dir"
echo "make_kit: $(find "$kit_dir" -type f | wc -l) files in $kit_dir"
