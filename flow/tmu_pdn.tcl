# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDS -inst_pattern {u_sensor} -pin_pattern {^VDDS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the core grid off the sensor and its halo, which get a grid of their own.
set keepout_layers {M5 M6 M7 M8 M9}
set held {}
foreach layer $keepout_layers {
  lappend held [create_obstruction -region $plan_sensor_keepout -layer $layer]
}

# Keep the core's M5 and M6 straps off the engines, whose M6 supply pins are met from M7.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tmu_engine"} {
    continue
  }
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  foreach layer {M5 M6} {
    lappend held [create_obstruction -region $region -layer $layer]
  }
}

# rails on M1 and M2, straps on M5 to M9, supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 straps over the head tables drop onto their M4 supply pins
define_pdn_grid -name tables -macro -cells fakeram7_2048x39 -halo {2.0 1.0 2.0 1.0} -voltage_domains CORE
add_pdn_connect -grid tables -layers {M4 M5}

# M7 straps over the engines drop onto their M6 supply pins
define_pdn_grid -name engines -macro -cells tmu_engine -voltage_domains CORE
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078

pdngen
keep_supply_pins M9
foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

# sensor supply: VDDS from its own bump down to the sensor, VSS bridged to the core grid
source $::env(FLOW_DIR)/sensor_supply.tcl
set um $dbu
if {[$sensor getOrient] ne "R0"} {
  stage_fail "the sensor grid assumes R0"
}
set sensor_box [$sensor getBBox]
lassign [list [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]] sx1 sy1 sx2 sy2
lassign [lmap value $plan_sensor_keepout {expr {round($value * $um)}}] kx1 ky1 kx2 ky2
set pad [lsearch -inline -exact -index 0 $plan_bumps VDDS]
lassign $pad - px py psize
set px1 [expr {round(($px - $psize / 2) * $um)}]
set py1 [expr {round(($py - $psize / 2) * $um)}]
set px2 [expr {round(($px + $psize / 2) * $um)}]
set py2 [expr {round(($py + $psize / 2) * $um)}]
if {$px1 < $kx1 || $py1 < $ky1 || $px2 > $kx2 || $py2 > $ky2} {
  stage_fail "the VDDS bump pad leaves the sensor keep-out"
}
set vdds [supply_wire VDDS POWER]
set vss [supply_wire VSS GROUND]
set cy [expr {($sy1 + $sy2) / 2}]

# M5 straps of VDDS and VSS over the sensor: its own M5 supply pins, or
# straps dropped onto its M4 supply pins
set m5 {VDDS {} VSS {}}
foreach net {VDDS VSS} {
  foreach pin [pin_rects $sensor $net] {
    if {[lindex $pin 0] eq "M5"} {
      dict lappend m5 $net [lrange $pin 1 4]
    }
  }
}
if {![llength [dict get $m5 VDDS]] || ![llength [dict get $m5 VSS]]} {
  set m5 {VDDS {} VSS {}}
  set m5_width [expr {round(0.12 * $um)}]
  set index 0
  for {set x [expr {$sx1 + $um}]} {$x + $m5_width <= $sx2 - $um / 2} {incr x [expr {$um}]} {
    set net [expr {$index % 2 ? "VSS" : "VDDS"}]
    set wire [expr {$index % 2 ? $vss : $vdds}]
    set strap [list $x $sy1 [expr {$x + $m5_width}] $sy2]
    supply_rect $wire M5 $strap
    dict lappend m5 $net $strap
    foreach pin [pin_rects $sensor $net] {
      if {[lindex $pin 0] eq "M4"} {
        supply_vias $wire VIA45 [lrange $pin 1 4] $strap 80 30
      }
    }
    incr index
  }
}

# M6 straps: VDDS over the upper half, VSS over the lower half and out to the core's M5 straps
set m6_width [expr {round(0.544 * $um)}]
set bridge [expr {round(6.0 * $um)}]
set core_m6 [concat [supply_rects VDD M6] [supply_rects VSS M6]]
set m6 {VDDS {} VSS {}}
foreach offset {1.0 2.2 3.4} {
  set step [expr {round($offset * $um)}]
  set strap [list [expr {$sx1 + $um / 2}] [expr {$cy + $step - $m6_width / 2}] [expr {$sx2 - $um / 2}] [expr {$cy + $step + $m6_width / 2}]]
  supply_rect $vdds M6 $strap
  dict lappend m6 VDDS $strap
  foreach lower [dict get $m5 VDDS] {
    supply_vias $vdds VIA56 $lower $strap 80 30
  }
  set strap [list [expr {$kx1 - $bridge}] [expr {$cy - $step - $m6_width / 2}] [expr {$kx2 + $bridge}] [expr {$cy - $step + $m6_width / 2}]]
  foreach other $core_m6 {
    if {[overlaps $strap $other 100]} {
      stage_fail "the sensor's VSS bridge at [expr {double($cy - $step) / $um}] meets a core M6 strap"
    }
  }
  supply_rect $vss M6 $strap
  dict lappend m6 VSS $strap
  foreach lower [concat [dict get $m5 VSS] [supply_rects VSS M5]] {
    supply_vias $vss VIA56 $lower $strap 80 30
  }
}

# Carry the sensor's ground up to the core's VSS mesh. The bridges reach the
# core grid only through its narrow M5 straps, which dropped 3% of VSS at the
# sensor, so the core's VSS M8 strap across the lower half is closed over the
# keep-out and M7 straps join it to the bridges.
set m7_width [expr {round(0.544 * $um)}]
set core_m8 [supply_rects VSS M8]
set m8_join {}
foreach west $core_m8 {
  lassign $west wx1 wy1 wx2 wy2
  if {$wx2 > $kx1 || $wy1 < $ky1 || $wy2 > $cy - $um / 2} {
    continue
  }
  set east_piece {}
  foreach east $core_m8 {
    lassign $east ex1 ey1 ex2 ey2
    if {$ey1 == $wy1 && $ey2 == $wy2 && $ex1 >= $kx2 && (![llength $east_piece] || $ex1 < [lindex $east_piece 0])} {
      set east_piece $east
    }
  }
  if {![llength $east_piece]} {
    continue
  }
  set gap [list [expr {$wx2 - $um}] $wy1 [expr {[lindex $east_piece 0] + $um}] $wy2]
  if {![llength $m8_join] || [lindex $gap 0] > [lindex $m8_join 0]} {
    set m8_join $gap
  }
}
if {![llength $m8_join]} {
  stage_fail "no core VSS M8 strap crosses the lower half of the sensor keep-out"
}
foreach other [concat [supply_rects VDD M8] [supply_rects VDDS M8]] {
  if {[overlaps $m8_join $other 100]} {
    stage_fail "the sensor's VSS M8 join at [expr {double([lindex $m8_join 1] + [lindex $m8_join 3]) / 2 / $um}] meets another M8 strap"
  }
}
supply_rect $vss M8 $m8_join
# Add vias to the core's straps only 1 um clear of the old strap ends, which carry their own.
lassign $m8_join jx1 jy1 jx2 jy2
set m8_inner [list [expr {$jx1 + 2 * $um}] $jy1 [expr {$jx2 - 2 * $um}] $jy2]
set join_vias 0
foreach upper [supply_rects VSS M9] {
  incr join_vias [supply_vias $vss VIA89 $m8_inner $upper 114 60]
}
foreach lower [supply_rects VSS M7] {
  incr join_vias [supply_vias $vss VIA78 $lower $m8_inner 78 40]
}

# M7 straps of VSS over the lower half, from the M8 join to the bridges
set vss_m7 0
for {set x [expr {$sx1 + $um}]} {$x + $m7_width <= $sx2 - $um} {incr x [expr {round(1.25 * $um)}]} {
  set strap [list $x [lindex $m8_join 1] [expr {$x + $m7_width}] [expr {$cy - $um / 2}]]
  supply_rect $vss M7 $strap
  incr vss_m7
  foreach lower [dict get $m6 VSS] {
    supply_vias $vss VIA67 $lower $strap 78 40
  }
  supply_vias $vss VIA78 $strap $m8_join 78 40
}
puts "sensor: VSS joined to the core's M8 at y [expr {double([lindex $m8_join 1] + [lindex $m8_join 3]) / 2 / $um}], $vss_m7 M7 straps, $join_vias vias onto the core mesh"

# M7, M8 and M9 straps of VDDS up to the bump pad over the sensor
set m7 {}
for {set x [expr {$px1 + $um}]} {$x + $m7_width <= $px2 - $um} {incr x [expr {round(2.5 * $um)}]} {
  set strap [list $x [expr {$cy + $um / 2}] [expr {$x + $m7_width}] [expr {$py2 - $um / 2}]]
  supply_rect $vdds M7 $strap
  lappend m7 $strap
  foreach lower [dict get $m6 VDDS] {
    supply_vias $vdds VIA67 $lower $strap 78 40
  }
}
set wide [expr {round(1.6 * $um)}]
set m8 {}
foreach offset {1.5 4.5} {
  set y [expr {$py2 - round($offset * $um)}]
  set strap [list [expr {$px1 + $um / 2}] [expr {$y - $wide / 2}] [expr {$px2 - $um / 2}] [expr {$y + $wide / 2}]]
  supply_rect $vdds M8 $strap
  lappend m8 $strap
  foreach lower $m7 {
    supply_vias $vdds VIA78 $lower $strap 78 40
  }
}
set m9 {}
foreach offset {2.0 6.0 10.0 14.0} {
  set x [expr {$px1 + round($offset * $um)}]
  set strap [list [expr {$x - $wide / 2}] $py1 [expr {$x + $wide / 2}] $py2]
  supply_rect $vdds M9 $strap
  lappend m9 $strap
  foreach lower $m8 {
    supply_vias $vdds VIA89 $lower $strap 114 60
  }
}

# VDDS pins on its M9 straps under the bump
set block [ord::get_db_block]
set vdds_net [$block findNet VDDS]
set bterm [$block findBTerm VDDS]
if {$bterm eq "NULL"} {
  set bterm [odb::dbBTerm_create $vdds_net VDDS]
}
$bterm setIoType INOUT
$bterm setSigType POWER
set m9_layer [[[ord::get_db] getTech] findLayer M9]
foreach strap $m9 {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m9_layer {*}$strap
  $bpin setPlacementStatus FIRM
}

# No other net's signal wire crosses the sensor or its halo. The sensor's own
# pins are reached straight along their layer from the edge of the keep-out.
set keepout [list $kx1 $ky1 $kx2 $ky2]
set corridors {}
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [pin_rects $sensor [$mterm getName]] {
    lassign $pin layer x1 y1 x2 y2
    set clearance 100
    if {$x1 <= $sx1 + 1} {
      dict lappend corridors $layer [list $kx1 [expr {$y1 - $clearance}] $x2 [expr {$y2 + $clearance}]]
    } elseif {$x2 >= $sx2 - 1} {
      dict lappend corridors $layer [list $x1 [expr {$y1 - $clearance}] $kx2 [expr {$y2 + $clearance}]]
    } elseif {$y1 <= $sy1 + 1} {
      dict lappend corridors $layer [list [expr {$x1 - $clearance}] $ky1 [expr {$x2 + $clearance}] $y2]
    } elseif {$y2 >= $sy2 - 1} {
      dict lappend corridors $layer [list [expr {$x1 - $clearance}] $y1 [expr {$x2 + $clearance}] $ky2]
    } else {
      stage_fail "sensor pin [$mterm getName] is not on an edge"
    }
  }
}
set blocked 0
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set holes [expr {[dict exists $corridors $layer] ? [dict get $corridors $layer] : {}}]
  foreach piece [subtract_rects $keepout $holes] {
    set region [lmap value $piece {expr {double($value) / $um}}]
    set obstruction [create_obstruction -region $region -layer $layer -except_pg]
    incr blocked
  }
}
puts "sensor: VDDS grid to the bump at ($px, $py), $blocked signal obstructions, [llength [concat {*}[dict values $corridors]]] pin corridors"
