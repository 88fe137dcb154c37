#!/usr/bin/env bash
# Picture of a routed level: layout_image.sh DEF PNG [extra LEF files]
set -euo pipefail
def=$(realpath "$1")
image=$(realpath -m "$2")
shift 2
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
script=$(mktemp --suffix .tcl)
trap 'rm -f "$script"' EXIT

{
    echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
    for vt in R L SL; do echo "read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"; done
    for lef in "$@"; do echo "read_lef $(realpath "$lef")"; done
    echo "read_def $def"
    # Fill and the supply straps would hide the cells and signal wires. At the top the mesh
    # on M7 to M9 covers the whole die, and the pin markers of the tiles and ports crowd it.
    # Without a window the display controls take effect only as options of save_image.
    options=""
    for control in "Instances/Physical/Fill cell" Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground \
        "Shape Types/Pins" "Shape Types/Pin Names" "Misc/Instances/Names"; do
        options+=" -display_option {{$control} false}"
    done
    echo "save_image -width 400$options $image"
} > "$script"

QT_QPA_PLATFORM=offscreen openroad -no_init -exit "$script" > /dev/null
test -s "$image"
