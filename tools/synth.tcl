# Synthesis of cxl_link at the SS corner: gatesyn tools/synth.tcl [name value ..]

set options {
    out build/synth
    files rtl/files.f
    sdc constraints/cxl_link_func.sdc
    flavours {LVT RVT}
    effort medium
    threads 8
}
foreach {name value} $argv {
    if {![dict exists $options $name]} {
        error "synth.tcl: unknown option $name, expected one of [dict keys $options]"
    }
    dict set options $name $value
}
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# Libraries
# The cells come first because the first library sets the units (ps, fF), and the macro's own are ns and pF.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavour [dict get $options flavours] {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${flavour}_SS_nldm_2*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour [dict get $options flavours] {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# Cells barred
# Scan replaces every flop after the floorplan, so flops without a scan twin (DFFHQx4, DFFLQx4, the set-reset flop)
# and latches are barred, and scan flops come only from that swap. Flops stay LVT. The xp and x1p sizes are
# barred as in the kit's own flow.
set barred {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# FAx1, the kit's only full adder, takes about 130 ps a stage at SS where synthesis uses it as a three-input XOR
# in the CRC trees. Without it the first netlist went from 71 ps short of the clock to met, for 7% more cell area.
lappend barred FAx1_*
foreach flavour [dict get $options flavours] {
    if {$flavour ne "LVT"} {
        lappend barred DFF*_ASAP7_75t_[string map {VT ""} $flavour]
    }
}
set_dont_use $barred

# Registers
# Registers keep their names and polarity, and constant or equal ones stay, so that sign-off's RTL comparison
# can pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Modules are kept only to group the cells for the count by module. Logic is still optimised across them.
set_keep_hierarchy -all -across

# Sources
set sources {}
set includes {}
set defines {}
set list_file [dict get $options files]
foreach line [split [read [set channel [open $list_file]]] \n] {
    set line [string trim [regsub {(//|#).*} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes [string trimright $folder +]
    } elseif {[regexp {^\+define\+(.*)$} $line -> names]} {
        foreach name [split [string trimright $names +] +] {
            lappend defines $name
        }
    } else {
        lappend sources $line
    }
}
close $channel
set read_options {-top cxl_link}
foreach folder $includes {
    lappend read_options -include $folder
}
foreach name $defines {
    lappend read_options -define $name
}
read_rtl {*}$read_options $sources
link_design

# Clock gates
# The instantiated clock gates stay, also where an enable turns out constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Synthesis aims 5% past the layout derate to leave room for placement. The reports go back to the SDC's derate.
set_timing_derate -late -cell_delay -net_delay 1.10
synthesize -effort [dict get $options effort] -stages $out/stages
set_timing_derate -late -cell_delay -net_delay 1.05

# Netlist and references
write_netlist -flat -paths $out/cxl_link.synth.v
write_netlist $out/cxl_link.synth.hier.v
write_reference -findings $out/cxl_link.ref.findings $out/cxl_link.ref.v

# Reports
report_results > $out/results.rpt
report_design_area > $out/area.rpt
report_cell_usage > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 40 > $out/paths.rpt
report_checks -path_count 400 -format end > $out/endpoints.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types -violators > $out/limits.rpt
report_self_check > $out/self_check.rpt

# Cells by instance of the top, macros counted apart
foreach cell [get_cells -hierarchical *] {
    set path [split [get_full_name $cell] /]
    set instance [expr {[llength $path] > 1 ? [lindex $path 0] : "cxl_link"}]
    foreach column {cells flops gates macros} {
        incr count($instance,$column) 0
    }
    if {![info exists area($instance)]} {
        set area($instance) 0.0
    }
    if {[get_property $cell is_macro]} {
        incr count($instance,macros)
        lappend ends($instance) $cell
        continue
    }
    set kind [get_property $cell ref_name]
    if {[string match DFF* $kind]} {
        lappend ends($instance) $cell
    }
    incr count($instance,cells)
    incr count($instance,flops) [string match DFF* $kind]
    incr count($instance,gates) [string match ICG* $kind]
    set area($instance) [expr {$area($instance) + [get_property $cell area]}]
}
set channel [open $out/cells_by_instance.rpt w]
set row_format "%-16s %8s %8s %6s %7s %10s"
puts $channel [format $row_format instance cells flops gates macros area_um2]
set total(area) 0.0
foreach instance [lsort [array names area]] {
    set row {}
    foreach column {cells flops gates macros} {
        lappend row $count($instance,$column)
        incr total($column) $count($instance,$column)
    }
    set total(area) [expr {$total(area) + $area($instance)}]
    puts $channel [format $row_format $instance {*}$row [format %.1f $area($instance)]]
}
puts $channel [format $row_format total $total(cells) $total(flops) $total(gates) $total(macros) [format %.1f $total(area)]]
close $channel

# Worst path into each instance
set channel [open $out/paths_by_instance.rpt w]
close $channel
foreach instance [lsort [array names ends]] {
    report_checks -to $ends($instance) >> $out/paths_by_instance.rpt
}
