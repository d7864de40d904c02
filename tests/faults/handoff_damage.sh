#!/usr/bin/env bash
# Damaged hand-off views against the read-back checks

set -u
cd "$(dirname "$0")/../.."
good=build/handoff
faults=build/faults
python=${LAYOUT_PYTHON:-python3}
test -f "$good/manifest.json" || { echo "faults: no hand-off in $good, run make handoff first"; exit 1; }

# Link the good views into a scratch hand-off, so that only the damaged file is a copy.
rm -rf "$faults"
mkdir -p "$faults/logs"
cp -al "$good" "$faults/handoff"
missed=0

# damages, each from the good file $1 into $2
edit() { sed -e "$1" "$2" > "$3"; }
half() { head -c $(($(stat -c %s "$1") / 2)) "$1" > "$2"; }
first_net_dropped() { awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' "$1" > "$2"; }
append() { { cat "$2"; printf '%s' "$1"; } > "$3"; }
swap_rects() {
  "$python" - "$1" "$2" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
first, second = re.findall(r"RECT [^;]*;", text)[:2]
text = text.replace(first, "@", 1).replace(second, first, 1).replace("@", second, 1)
open(sys.argv[2], "w").write(text)
EOF
}
unlabel() {
  "$python" - "$1" "$2" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
shapes = top.shapes(layout.find_layer(40, 2))
shapes.erase(next(iter(shapes.each())))
layout.write(sys.argv[2])
EOF
}

# One case: $1 name, $2 file in the hand-off, $3 check target, then the damage and its words.
# The case passes when the check fails.
fault() {
  local name=$1 file=$2 target=$3
  shift 3
  rm -f "$faults/handoff/$file"
  "$@" "$good/$file" "$faults/handoff/$file"
  if cmp -s "$good/$file" "$faults/handoff/$file"; then
    echo "faults: $name: the damage left $file as it was"
    missed=1
  elif make --no-print-directory "$target" HANDOFF="$faults/handoff" HANDOFF_LOGS="$faults/logs/$name" \
      > "$faults/logs/$name.log" 2>&1; then
    echo "faults: $name: MISSED, $target passed"
    missed=1
  elif ! grep -q '^handoff-check: .*FAIL' "$faults/logs/$name.log"; then
    echo "faults: $name: MISSED, $target stopped without a verdict, see $faults/logs/$name.log"
    missed=1
  else
    echo "faults: $name: caught by $target"
    grep '^handoff-check: .*FAIL\|^Error' "$faults/logs/$name.log" | sed 's/^/    /'
  fi
  rm -f "$faults/handoff/$file"
  ln "$good/$file" "$faults/handoff/$file"
}

echo "faults: damaged copies in $faults/handoff, logs in $faults/logs"
fault manifest tmu/tmu.lef handoff-check-files append ' '
fault sensor_supply tmu/tmu_pg.v handoff-check-supplies edit '/pvt_sensor u_sensor/,/;/s/\.VDDS(VDDS)/.VDDS(VDD)/'
fault sdc_source engine/tmu_engine_func_ss.sdc handoff-timing-engine-func-SS edit '/^current_design/a source /opt/signoff/sdc.tcl'
fault sdc_period engine/tmu_engine_func_ss.sdc handoff-timing-engine-func-SS edit 's/\(create_clock -name clk -period\) [0-9.]*/\1 900/'
fault sdc_arrival engine/tmu_engine_func_tt.sdc handoff-timing-engine-func-TT edit 's/^#   clk: [0-9.]* ps/#   clk: 150.0 ps/'
fault spef_cut engine/tmu_engine_ss.spef handoff-timing-engine-shift-SS half
fault spef_net engine/tmu_engine_tt.spef handoff-timing-engine-shift-TT first_net_dropped
fault netlist_cell engine/tmu_engine.v handoff-timing-engine-shift-FF edit '0,/^ SDFH/s// XSDFH/'
fault engine_liberty engine/tmu_engine_ss.lib handoff-timing-tmu-func-SS half
fault top_liberty tmu/tmu_tt.lib handoff-check-liberty edit 's/pin("hdr_valid")/pin("hdr_valid_in")/'
fault lef_pins_swapped engine/tmu_engine.lef handoff-check-layout swap_rects
fault lef_size engine/tmu_engine.lef handoff-check-layout edit 's/SIZE \([0-9.]*\) BY/SIZE 1\1 BY/'
fault wrong_corner engine/tmu_engine_ff.lib handoff-check-liberty edit 's/library (tmu_engine_FF)/library (tmu_engine_SS)/'
fault gds_label engine/tmu_engine.gds handoff-check-layout unlabel
fault sensor_lef pvt_sensor/pvt_sensor.lef handoff-check-layout edit 's/PIN alarm/PIN alarm_n/; s/END alarm/END alarm_n/'

if [ $missed = 0 ]; then
  echo "faults: PASS, every damage was caught"
else
  echo "faults: FAIL"
  exit 1
fi
