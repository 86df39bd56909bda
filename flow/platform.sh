#!/usr/bin/env bash
# ASAP7 platform, RVT and LVT only

set -euo pipefail

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${1:-build/platform}

if [ ! -d "$kit" ]; then
    echo "platform: no ASAP7 kit at $kit" >&2
    exit 1
fi

# List the kit files that the platform keeps
libraries=()
for corner in SS TT FF; do
    for vt in RVT LVT; do
        libraries+=(
            "lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
            "lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
            "lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
            "lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
            "lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
        )
    done
done

macros=(fakeram7_64x256 fakeram_256x64 fakeregfile_64x64)
for macro in "${macros[@]}"; do
    libraries+=("lib/NLDM/$macro.lib")
done

layouts=(
    lef/asap7_tech_1x_201209.lef
    lef/asap7sc7p5t_28_R_1x_220121a.lef
    lef/asap7sc7p5t_28_L_1x_220121a.lef
    gds/asap7sc7p5t_28_R_220121a.gds
    gds/asap7sc7p5t_28_L_220121a.gds
    setRC.tcl
    openRoad/make_tracks.tcl
    rcx_patterns.rules
    KLayout/asap7.lyt
    KLayout/asap7.lyp
)
for macro in "${macros[@]}"; do
    layouts+=("lef/$macro.lef")
done

# Hash the script and every kept file by content
sources=("${libraries[@]}" "${layouts[@]}")
for file in "${sources[@]}"; do
    if [ ! -f "$kit/$file" ]; then
        echo "platform: $kit/$file is missing" >&2
        exit 1
    fi
done
hash=$( {
    sha256sum < "$0"
    echo "$out"
    for file in "${sources[@]}"; do
        printf '%s ' "$file"
        sha256sum < "$kit/$file"
    done
} | sha256sum | cut -d' ' -f1 )

if [ -f "$out/stamp" ] && [ "$(cat "$out/stamp")" = "$hash" ]; then
    echo "platform: $out is up to date"
    exit 0
fi

# Copy the kept files, unpacking the Liberty
echo "platform: writing $out from $kit"
rm -rf "$out"
mkdir -p "$out/lib" "$out/lef" "$out/gds" "$out/klayout" "$out/openroad"
for file in "${libraries[@]}"; do
    name=$(basename "$file" .gz)
    case "$file" in
        *.gz) gzip -dc "$kit/$file" > "$out/lib/$name" ;;
        *) cp -L "$kit/$file" "$out/lib/$name" ;;
    esac
done
for file in "${layouts[@]}"; do
    case "$file" in
        lef/*) cp -L "$kit/$file" "$out/lef/" ;;
        gds/*) cp -L "$kit/$file" "$out/gds/" ;;
        KLayout/*) cp -L "$kit/$file" "$out/klayout/" ;;
        *) cp -L "$kit/$file" "$out/openroad/" ;;
    esac
done

# Refuse an SLVT or SRAM-flavour view in the copy
if ls "$out/lib" "$out/lef" "$out/gds" | grep -E '_SLVT_|_SRAM_|_SL_'; then
    echo "platform: an SLVT or SRAM-flavour view was copied" >&2
    exit 1
fi

# Write the variables for make and for Tcl
lib_list() {
    local corner=$1 vt file
    for vt in RVT LVT; do
        for file in "${libraries[@]}"; do
            case "$file" in
                *_${vt}_${corner}_*) printf ' %s' "$out/lib/$(basename "$file" .gz)" ;;
            esac
        done
    done
}
macro_libs=$(for macro in "${macros[@]}"; do printf ' %s' "$out/lib/$macro.lib"; done)
macro_lefs=$(for macro in "${macros[@]}"; do printf ' %s' "$out/lef/$macro.lef"; done)

declare -A value=(
    [PLATFORM_DIR]="$out"
    [TECH_LEF]="$out/lef/asap7_tech_1x_201209.lef"
    [SC_LEF]="$out/lef/asap7sc7p5t_28_R_1x_220121a.lef $out/lef/asap7sc7p5t_28_L_1x_220121a.lef"
    [MACRO_LEF]="${macro_lefs# }"
    [GDS_FILES]="$out/gds/asap7sc7p5t_28_R_220121a.gds $out/gds/asap7sc7p5t_28_L_220121a.gds"
    [LIB_SS]="$(lib_list SS | sed 's/^ //')"
    [LIB_TT]="$(lib_list TT | sed 's/^ //')"
    [LIB_FF]="$(lib_list FF | sed 's/^ //')"
    [MACRO_LIB]="${macro_libs# }"
    [MACROS]="${macros[*]}"
    [SET_RC_TCL]="$out/openroad/setRC.tcl"
    [MAKE_TRACKS]="$out/openroad/make_tracks.tcl"
    [RCX_RULES]="$out/openroad/rcx_patterns.rules"
    [KLAYOUT_TECH_FILE]="$out/klayout/asap7.lyt"
    [KLAYOUT_LAYER_FILE]="$out/klayout/asap7.lyp"
    [SITE]="asap7sc7p5t"
)
order=(PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEF GDS_FILES LIB_SS LIB_TT LIB_FF MACRO_LIB MACROS
       SET_RC_TCL MAKE_TRACKS RCX_RULES KLAYOUT_TECH_FILE KLAYOUT_LAYER_FILE SITE)

{
    echo "# ASAP7 RVT and LVT platform"
    for name in "${order[@]}"; do
        echo "$name := ${value[$name]}"
    done
} > "$out/platform.mk"

{
    echo "# ASAP7 RVT and LVT platform"
    for name in "${order[@]}"; do
        echo "set ::platform($name) [list ${value[$name]}]"
    done
} > "$out/platform.tcl"

echo "$hash" > "$out/stamp"
echo "platform: $(ls "$out/lib" | wc -l) Liberty files, $(ls "$out/lef" | wc -l) LEF, $(ls "$out/gds" | wc -l) GDS"
