# Synthesis of one level

# take the words name=value from the command line
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: '$word' is not name=value"
    }
    set option($key) $value
}
foreach key {top files sdc out platform} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key=... is missing"
    }
}
foreach key {blackbox macros ungated} {
    if {![info exists option($key)]} {
        set option($key) {}
    }
}
set out $option(out)
puts "synthesis of $option(top) into $out"

set_thread_count 4

# read the slow corner of the cells, LVT first
set cells {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $option(platform)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: no single $group $vt slow library in $option(platform)"
        }
        lappend cells {*}$found
    }
}
read_liberty {*}$cells

# read the macros after the cells, which set the units
foreach macro $option(macros) {
    read_liberty $macro
}

# read the layers for the wire estimate
read_lef -tech $option(platform)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $option(platform)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Map only to LVT flops that have a scan twin, because the layout flow swaps every flop for its SDFH twin.
# The platform's own bars stay, scan cells are left to that flow, and clock gates are the LVT ICGx1 alone.
set_dont_use {
    DFF*_ASAP7_75t_R
    DFF*_ASAP7_75t_SL
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DHLx*_ASAP7_75t_*
    DLLx*_ASAP7_75t_*
    SDF*
    ICG*_ASAP7_75t_R
    ICG*_ASAP7_75t_SL
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

# Keep every register of the source, also constant and equal ones, so that the RTL check
# of sign-off can pair them, and store each register's own value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the clock of every group of 8 or more register bits that shares an enable, except the registers
# that the design's list names. The gate's test enable is tied low here and joins scan_en in the layout flow.
set ungated {}
if {$option(ungated) ne ""} {
    set list [open $option(ungated)]
    foreach line [split [read $list] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {$line ne ""} {
            lappend ungated $line
        }
    }
    close $list
}
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -except $ungated

# read the design
set sources {}
set list [open $option(files)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list
set boxes {}
foreach box $option(blackbox) {
    lappend boxes -blackbox $box
}
read_rtl -top $option(top) {*}$boxes {*}$sources

# read the constraints, which source the port budget procedures
read_sdc -read_dir /opt/signoff $option(sdc)

# The port budgets count from the mean clock arrival at the registers, as sign-off times them. A zero
# latency makes synthesis count them from there too, where it would else start inputs a tree early.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# synthesize and keep the stages and the clock-gating hints for the equivalence check
file delete -force $out/stages $out/hints
synthesize -stages $out/stages
write_hints $out/hints

# write the netlist and the reports
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 30 > $out/paths.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
puts "synthesis of $option(top) done"
