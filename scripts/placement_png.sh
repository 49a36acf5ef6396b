#!/bin/sh
# usage: scripts/placement_png.sh ODB PNG [WIDTHxHEIGHT]
# A small placement picture of a database (cells, blocks, pins, no wires;
# with ROUTED=1 the signal wires too, supplies still hidden), drawn by
# OpenROAD's viewer off screen and reduced with ImageMagick.
set -e
odb=$1
png=$2
size=${3:-400x600}
wires=false
[ "${ROUTED:-0}" = 1 ] && wires=true
[ -f "$odb" ] || { echo "placement_png: $odb is missing"; exit 1; }
work=$(mktemp -d)
cat > "$work/view.tcl" <<VIEW
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible $wires
save_image -resolution 0.6 $work/view.png
VIEW
cat > "$work/main.tcl" <<MAIN
read_db $odb
gui::show "source $work/view.tcl" false
MAIN
QT_QPA_PLATFORM=offscreen openroad -no_splash -exit "$work/main.tcl" > "$work/log" 2>&1
[ -s "$work/view.png" ] || { echo "placement_png: no image written (see $work/log)"; exit 1; }
convert "$work/view.png" -resize "$size" -colors 64 "PNG8:$png"
rm -rf "$work"
