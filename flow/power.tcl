# Power estimates and feed points for the IR analysis

# M8 and M9 carry no resistance in the platform's values, so give them the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# macro power estimates
set block [ord::get_db_block]
foreach {master milliwatts} $macro_power_mw {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
      incr count
    }
  }
  puts "power: $count x $master at $milliwatts mW"
}

# The top is fed from its bumps: each bump's net at the M9 straps under its pad.
if {[info exists bump_pitch]} {
  set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size
}
