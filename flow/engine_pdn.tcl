# Engine power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M5 straps over the banks drop onto their M4 supply pins
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo {2.0 1.0 2.0 1.0} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
keep_supply_pins M6

# Drop the bank vias within 50 nm of a bank's signal pins. On the mirrored
# column an M5 strap crosses the pin edge, and the M4 of its via would end
# 25 nm from the pin on the same track, against the 40 nm end spacing.
set block [ord::get_db_block]
set clearance [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
set pin_bands {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set band {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set rect [$iterm getBBox]
    if {![llength $band]} {
      set band [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    } else {
      lassign $band x1 y1 x2 y2
      set band [list [expr {min($x1, [$rect xMin])}] [expr {min($y1, [$rect yMin])}] \
        [expr {max($x2, [$rect xMax])}] [expr {max($y2, [$rect yMax])}]]
    }
  }
  lappend pin_bands $band
}
set dropped 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach band $pin_bands {
        lassign $band x1 y1 x2 y2
        if {[$box xMin] < $x2 + $clearance && [$box xMax] > $x1 - $clearance \
            && [$box yMin] < $y2 && [$box yMax] > $y1} {
          odb::dbSBox_destroy $box
          incr dropped
          break
        }
      }
    }
  }
}
puts "engine grid: $dropped bank vias dropped beside the pin edges"
