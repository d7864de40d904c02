# Functional mode for sign-off

# Hold the scan enable at 0 in sign-off's functional mode. The flow reads the functional
# constraints without it, so that the shift paths get their hold repair there.
set_case_analysis 0 [get_ports scan_en]
