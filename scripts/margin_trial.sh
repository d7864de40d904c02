#!/bin/bash
# Layout stages again with other repair margins
set -e
[ -n "$PNR" ] || { echo "FAIL input: PNR not given"; exit 1; }
[ $# -ge 6 ] || { echo "FAIL input: LEVEL FOLDER START_DB HOLD_MARGIN SETUP_MARGIN STAGE... needed"; exit 1; }
level=$1 folder=$(realpath -m "$2") start=$3 hold=$4 setup=$5
shift 5
root=${RELEASE:-$PWD}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
build=$root/build

# copy the start and the route settings with the trial's margins
mkdir -p "$folder"
[ -f "$folder/$start" ] || cp "$build/$level/layout/$start" "$folder/"
sed -e "s/^set hold_margin .*/set hold_margin $hold/" -e "s/^set setup_margin .*/set setup_margin $setup/" \
  "$root/flow/${level}_route_settings.tcl" > "$folder/route_settings.tcl"
grep -q "^set hold_margin $hold\$" "$folder/route_settings.tcl" || { echo "FAIL settings: no hold_margin line"; exit 1; }

if [ "$level" = engine ]; then
  lefs="$platform/lef/fakeram_256x128.lef"
  libs="$platform/lib/NLDM/fakeram_256x128.lib"
  chains=""
else
  lefs="$platform/lef/fakeram7_2048x39.lef $root/views/pvt_sensor/pvt_sensor.lef $build/engine/views/tmu_engine.lef"
  libs="$platform/lib/NLDM/fakeram7_2048x39.lib $root/views/pvt_sensor/pvt_sensor_%.lib $build/engine/views/tmu_engine_%.lib"
  chains="BLOCK_CHAINS=$build/engine/layout/chains.tcl"
fi

# run each stage as the layout's make file does
cd "$root"
for stage in "$@"; do
  echo "margin_trial: $level $stage, hold margin $hold, setup margin $setup"
  env PLATFORM_DIR="$platform" FLOW_DIR="$root/flow" SETTINGS="$root/flow/${level}_settings.tcl" \
    ROUTE_SETTINGS="$folder/route_settings.tcl" NETLIST="$build/$level/synth/synth.v" SDC="$root/constraints/$level.sdc" \
    LAYOUT_DIR="$folder" PLAN_TCL="$build/$level/layout/floorplan.tcl" VIEWS_DIR="$build/$level/views" \
    MACRO_LEFS="$lefs" MACRO_LIBS="$libs" $chains \
    $PNR "$root/flow/$stage.tcl" > "$folder/$stage.log" 2>&1 || { tail -20 "$folder/$stage.log"; exit 1; }
  grep -h "hold buffers\|^slack: SS setup\|^slack: FF hold" "$folder/$stage.log" | sed "s/^/  /"
done
