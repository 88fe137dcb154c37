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
    # Fill and the supply straps would hide the cells and signal wires.
    echo "gui::set_display_controls {Instances/Physical/*} visible false"
    echo "gui::set_display_controls {Layers/M6} visible false"
    echo "gui::set_display_controls {Nets/Power} visible false"
    echo "gui::set_display_controls {Nets/Ground} visible false"
    echo "save_image -width 400 $image"
} > "$script"

QT_QPA_PLATFORM=offscreen openroad -no_init -exit "$script" > /dev/null
test -s "$image"
