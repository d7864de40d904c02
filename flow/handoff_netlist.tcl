# Routed netlist with supply pins

read_db $::env(LAYOUT_DIR)/final.odb
write_verilog -include_pwr_gnd $::env(OUT)
puts "handoff: wrote $::env(OUT)"
