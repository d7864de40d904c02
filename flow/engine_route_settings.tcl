# Engine settings from the clock tree on

# clock tree and clock gates on LVT, with the banks as leaves of their own
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
set clock_tree_options {}
set register_bars {SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
set setup_margin 0

# Setup slack past 30 ps after the tree goes back to area and power. The setup
# repair's own sizing pass kept 58 um2 in the 1.1 layout and none in the first
# layout of the bank order, which came out 2.3% larger.
set recover_margin 30
set recover_keeps_ports 1
set recover_kept_inputs {req_*}

# Hold repair aims 8 ps past the constraints' 8 ps uncertainty. In release 1.0,
# routing and extraction took up to 7.8 ps (top) and 12.0 ps (engine) from the
# hold-repaired paths, 2.2 and 2.9 ps at the 5% point (Power and repair of release 1.0).
set hold_margin 8
set route_adjustment 0.10
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}
set filler_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
