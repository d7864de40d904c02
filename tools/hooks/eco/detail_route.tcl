# ECO routing options of the router

# Cure antennas on the rerouted nets with metal bridges alone. The router's
# default cure may add a repeater or diode, which a metal-only ECO can't take.
lappend eco_route_options -bridge_antennas
