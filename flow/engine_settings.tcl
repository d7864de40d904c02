# Engine layout settings

set design tmu_engine

# floorplan
set signal_layers M2-M5
set clock_layers M4-M5
set macro_orients {fakeram_256x128 {R0 MY}}
set macro_halo {2.0 1.0}
set tap_distance 20
set supply_nets {VDD VSS}

# placement
set place_density 0.55
set port_buffer BUFx2_ASAP7_75t_R

# scan: two chains on clk
set scan_band 5.0
set scan_plan {
  {0 clk {}}
  {1 clk {}}
}

# power estimates for the IR analysis (mW)
set macro_power_mw {fakeram_256x128 2.5}

