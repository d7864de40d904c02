# Scan chain stitching by location

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(SETTINGS)
set_thread_count 4

read_timing
read_db $::env(LAYOUT_DIR)/3_place.odb

# chain lengths of the hardened blocks
set block_lengths {}
if {[info exists ::env(BLOCK_CHAINS)]} {
  source $::env(BLOCK_CHAINS)
  set block_lengths $chain_lengths
}

# share each clock's flops among its chains so that the chains come out even
set lengths {}
foreach clock [lsort -unique [lmap chain $scan_plan {lindex $chain 1}]] {
  set chains [lsearch -all -inline -exact -index 1 $scan_plan $clock]
  set flops [scan_flops $clock $scan_band]
  set total [llength $flops]
  foreach chain $chains {
    foreach entry [lindex $chain 2] {
      incr total [dict get $block_lengths [lindex $entry 1]]
    }
  }
  set target [expr {double($total) / [llength $chains]}]
  set start 0
  foreach chain $chains {
    lassign $chain index - blocks
    set inside 0
    foreach entry $blocks {
      incr inside [dict get $block_lengths [lindex $entry 1]]
    }
    set count [expr {max(0, int(round($target - $inside)))}]
    if {$chain eq [lindex $chains end]} {
      set count [expr {[llength $flops] - $start}]
    }
    set segment [lrange $flops $start [expr {$start + $count - 1}]]
    incr start $count

    # keep a synchronizer's first stage off the end of the chain
    if {![llength $blocks]} {
      while {[llength $segment] > 1 && [first_stage [lindex $segment end] $clock]} {
        set segment [linsert [lrange $segment 0 end-1] 0 [lindex $segment end]]
      }
    }
    set segments $segment
    foreach entry $blocks {
      lappend segments [list engine {*}$entry]
    }
    dict set lengths $index [stitch_chain $index $segments $block_lengths]
  }
}

# record the chains for the level above and for the checks
set handle [open $::env(LAYOUT_DIR)/chains.tcl w]
puts $handle "set chain_lengths {$lengths}"
close $handle

save_stage 4_chains
