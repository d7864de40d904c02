# Clock gates in shift timing

# The timer passes no clock edge through a clock gate whose test enable is
# held at 1, so the flops behind the gates would go untimed in shift. Hold the
# gates' test enables at 0 over the port's 1, where the gates' own enables
# still pass the clock along the same arcs. The scan flops keep the port's 1.
proc open_clock_gates_in_shift {} {
  set gates 0
  foreach cell [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin name] eq "SE"} {
        set_case_analysis 0 $pin
        incr gates
      }
    }
  }
  return $gates
}
