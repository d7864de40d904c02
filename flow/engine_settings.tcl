# Engine layout settings

set design tmu_engine

# floorplan
set signal_layers M2-M5
set clock_layers M4-M5
set macro_orients {fakeram_256x128 {R0 MY}}
set macro_halo {2.0 1.0}
set tap_distance 20
set supply_nets {VDD VSS}

# Placement. With the clock gates in the spine, a density of 0.55 overflowed
# global routing at the crossbar, and 0.50 left no bin above capacity.
set place_density 0.50
set place_repair_overflow 1
set port_buffer BUFx2_ASAP7_75t_R

# spare clusters for a metal-only ECO, about 1% of the cells. ASAP7 has no
# MUX2, so the AO22 serves as one with an inverter on its select.
set spare_cluster {NAND2xp5 4 NOR2xp33 4 INVx1 3 BUFx2 2 AOI21xp5 2 OAI21xp5 2 AO22x1 1 SDFHx1 2}
set spare_clusters 10
set spare_ties_per_cluster 2
set spare_column_masters {fakeram_256x128}
set spare_column_fractions {0.5}
set spare_clock_net clk

# scan: two chains on clk
set scan_band 5.0
set scan_plan {
  {0 clk {}}
  {1 clk {}}
}

# power estimates for the IR analysis (mW)
set macro_power_mw {fakeram_256x128 2.5}

