#!/usr/bin/env bash
# Usage: scripts/setup_platform.sh [PLATFORM_DIR]   (default build/platform)
set -euo pipefail
cd "$(dirname "$0")/.."

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2
stock=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
memories=$kit/libs.ref/sg13g2_sram
platform=${1:-build/platform}

withdrawn=RM_IHPSG13_1P_512x64_c2_bm_bist
added=(RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist)
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C)

for folder in "$stock" "$memories"; do
    [[ -d $folder ]] || { echo "setup_platform: $folder is missing" >&2; exit 1; }
done

# STOCK PLATFORM
rm -rf "$platform"
mkdir -p "$platform"
cp -R "$stock/." "$platform/"

# WITHDRAWN MACRO
# The platform's update script lists the withdrawn macro and nothing in the flow reads it.
find "$platform" -name "$withdrawn*" -delete
rm -f "$platform/sg13g2_update.py"

# TWO-PORT MACROS FROM THE KIT
for macro in "${added[@]}"; do
    cp "$memories/lef/$macro.lef" "$platform/lef/"
    cp "$memories/gds/$macro.gds" "$platform/gds/"
    cp "$memories/verilog/$macro.v" "$platform/verilog/"
    cp "$memories/cdl/$macro.cdl" "$platform/cdl/"
    for corner in "${corners[@]}"; do
        cp "$memories/lib/${macro}_$corner.lib" "$platform/lib/"
    done
done

# CHECK
left=$(grep -rl --binary-files=text "${withdrawn%_c2_bm_bist}" "$platform" || true)
if [[ -n $left ]]; then
    echo "setup_platform: $withdrawn is still named in:" >&2
    echo "$left" >&2
    exit 1
fi
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist "${added[@]}"; do
    for view in "lef/$macro.lef" "gds/$macro.gds" "verilog/$macro.v" "cdl/$macro.cdl"; do
        [[ -s $platform/$view ]] || { echo "setup_platform: $platform/$view is missing" >&2; exit 1; }
    done
    for corner in "${corners[@]}"; do
        [[ -s $platform/lib/${macro}_$corner.lib ]] || { echo "setup_platform: ${macro}_$corner.lib is missing" >&2; exit 1; }
    done
done
echo "setup_platform: $platform ($(find "$platform" -type f | wc -l) files, without $withdrawn)"
