# Top layout settings

set design tmu

# floorplan
set signal_layers M2-M7
set clock_layers M4-M7
set macro_orients {fakeram7_2048x39 {MY} pvt_sensor {R0} tmu_engine {R0 MY}}
set macro_halo {2.0 1.0}
set sensor_halo 5.0
set tap_distance 20
set supply_nets {VDD VSS VDDS}

# Placement. Timing-driven placement changes no cell here: its early buffers on
# the long buses were most of the repair cells of release 1.0, and the repair
# after placement buffers each net once, where it lies.
set place_density 0.45
set place_repair_overflow 0
set port_buffer BUFx2_ASAP7_75t_R

# spare clusters for a metal-only ECO, about 1% of the cells. ASAP7 has no
# MUX2, so the AO22 serves as one with an inverter on its select.
set spare_cluster {NAND2xp5 4 NOR2xp33 4 INVx1 3 BUFx2 2 AOI21xp5 2 OAI21xp5 2 AO22x1 1 SDFHx1 2}
set spare_clusters 15
set spare_ties_per_cluster 2
set spare_column_masters {tmu_engine}
set spare_column_fractions {0.3 0.7}
set spare_clock_net clk

# scan: chains 0 to 2 on clk thread the engines' chains, chain 3 on apb_pclk
set scan_band 5.0
set scan_plan {
  {0 clk {{u_engine0 0} {u_engine0 1} {u_engine2 0}}}
  {1 clk {{u_engine1 0} {u_engine1 1} {u_engine2 1}}}
  {2 clk {{u_engine3 0} {u_engine3 1}}}
  {3 apb_pclk {}}
}

# power estimates for the IR analysis (mW), and the bumps that feed the grid (um)
set macro_power_mw {fakeram7_2048x39 3.0 pvt_sensor 0.8}
set bump_pitch 50.0
set bump_size 16.0
