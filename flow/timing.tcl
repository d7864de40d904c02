# Timing settings of every stage

# The constraints carry the clocks, the 5% on-chip variation and the SRAM derate.
# The stages add the platform's wire values, with clock wires on M5.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
