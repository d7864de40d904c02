# Simulator options of the project's own checks

# A routed netlist runs with the kit's cell models and their specify blocks off, so that
# the scan test sees the function of each cell and no timing of the models.
GATE_SIM_OPTIONS := -nospecify
