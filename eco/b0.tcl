# B0 stepping: hold and transition repair on A0's routed database

set input_db $::env(B0_START)
source flow/setup.tcl
source flow/timing.tcl

load_modes
foreach mode {func shift} {
    read_sdc -mode $mode $::env(B0_SDC)
}
set_mode func

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Standard cells, without macros, taps and fillers
proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER)} [$master getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Markers of a detailed-routing report: the nets that each names and its box in microns
proc read_markers {path} {
    set report [open $path]
    set text [read $report]
    close $report
    set markers {}
    foreach {match names x0 y0 x1 y1} [regexp -all -inline \
            {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set nets {}
        foreach {token name} [regexp -all -inline {net:(\S+)} $names] {
            lappend nets $name
        }
        lappend markers [list $nets $x0 $y0 $x1 $y1]
    }
    if {[llength $markers] != [regexp -all {violation type} $text]} {
        puts "b0: unparsed marker in $path"
        exit 1
    }
    return $markers
}

# A0 as it stands, timed at B0's figures on sign-off's parasitics
read_spef $::env(B0_PARASITICS)
report_scene_slacks a0
report_check_types -max_slew -max_capacitance -violators

set a0_cells [dict create]
foreach inst [standard_cells] {
    dict set a0_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "b0: [dict size $a0_cells] standard cells in A0"

# Incremental session
remove_fillers
global_route -start_incremental

# Input port nets
# A port net ends at its port buffer, so a repair buffer on it would only lengthen the wire. A port
# net within 5% of the 90 ps limit is therefore kept out of the repairs and routed again from its
# pin.
set port_nets {}
foreach port [get_ports -filter "direction == input"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > 85.5} {
            lappend port_nets [$block findNet [get_full_name $port]]
            break
        }
    }
}
foreach net $port_nets {
    set_dont_touch [get_nets [$net getName]]
}
puts "b0: [llength $port_nets] input port nets routed again: [join [lmap net $port_nets {$net getName}] { }]"

# Repairs
# Nets that the repairs change are estimated again, and the rest keep sign-off's values. The
# margins cover that estimate: 5% of the transition limit, and 3 ps of hold slack at the ends that
# miss it. Ends that meet hold are left alone, since the repair would otherwise pad about 1,400 of
# them. scan_en is freed for the transition repair, as in the flow, so that its buffer tree is held
# to the limit too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 3 -hold_missed_only -skip_cell_moves
repair_timing -setup -skip_pin_swap -skip_cell_moves
foreach net $port_nets {
    unset_dont_touch [get_nets [$net getName]]
}

# Changed cells
set changed [dict create]
foreach inst [standard_cells] {
    set name [$inst getName]
    if {![dict exists $a0_cells $name]} {
        dict set changed $name $inst
    } else {
        lassign [dict get $a0_cells $name] master location
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
            dict set changed $name $inst
        }
    }
}
puts "b0: [dict size $changed] cells added, resized or moved by the repairs"

# Legal placement of the changed cells alone
# Every other cell is locked while the placer runs, so that A0's placement stays as it was.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing of the nets on changed cells
set nets {}
foreach inst [dict values $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
}
set nets [lsort -unique [concat $nets $port_nets]]
puts "b0: [llength $nets] nets routed again"
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $results/b0_congestion.rpt
set report_path $results/b0_route_drc.rpt
detailed_route -output_drc $report_path -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set markers [read_markers $report_path]
puts "b0: [llength $markers] markers after detailed routing"

# Routing repair
# Markers that the router leaves between the pin accesses of cells in neighbouring rows are cleared
# as in the flow's own repair: a site of padding on either side of the cells at each marker, legal
# placement of those cells alone, and their nets routed again, up to three rounds.
set round 0
while {[llength $markers] > 0 && $round < 3} {
    incr round
    set cells {}
    set nets {}
    foreach marker $markers {
        lassign $marker names x0 y0 x1 y1
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                puts "b0: no net $name"
                exit 1
            }
            lappend nets $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set box [$inst getBBox]
                if {![[$inst getMaster] isBlock] &&
                    [$box xMax] >= ($x0 - 1.0) * $units && [$box xMin] <= ($x1 + 1.0) * $units &&
                    [$box yMax] >= ($y0 - 1.0) * $units && [$box yMin] <= ($y1 + 1.0) * $units} {
                    lappend cells $inst
                }
            }
        }
    }
    set cells [lsort -unique $cells]
    puts "b0: repair round $round, cells [join [lmap inst $cells {$inst getName}] { }]"

    set before [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -instances $cells -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    foreach inst $cells {
        if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
        }
    }
    set nets [lsort -unique $nets]
    puts "b0: repair round $round, [llength $nets] nets routed again"
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set report_path $results/b0_route_drc_$round.rpt
    detailed_route -output_drc $report_path -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set markers [read_markers $report_path]
    puts "b0: [llength $markers] markers after repair round $round"
}
if {[llength $markers] > 0} {
    puts "b0: [llength $markers] markers left"
    exit 1
}
check_antennas -report_file $results/b0_antenna.rpt

# Filler cells, as in the final stage of the flow
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# Touched cells against A0
# A cell counts once, as added, removed, or changed when its size or place differs from A0's.
set report [open $results/b0_cells.tsv w]
puts $report "kind\tcell\ta0_master\tb0_master\ta0_location\tb0_location"
set counts [dict create added 0 removed 0 resized 0 moved 0]
set touched 0
set b0_cells [dict create]
set slvt 0
set hold_area 0
set cell_area 0
foreach inst [standard_cells] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set location [$inst getLocation]
    dict set b0_cells $name 1
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* $name]} {
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {![dict exists $a0_cells $name]} {
        dict incr counts added
        incr touched
        puts $report "added\t$name\t-\t$master\t-\t$location"
        continue
    }
    lassign [dict get $a0_cells $name] a0_master a0_location
    set kinds {}
    if {$master ne $a0_master} {
        dict incr counts resized
        lappend kinds resized
    }
    if {$location ne $a0_location} {
        dict incr counts moved
        lappend kinds moved
    }
    if {[llength $kinds]} {
        incr touched
        puts $report "[join $kinds ,]\t$name\t$a0_master\t$master\t$a0_location\t$location"
    }
}
foreach name [dict keys $a0_cells] {
    if {![dict exists $b0_cells $name]} {
        dict incr counts removed
        incr touched
        lassign [dict get $a0_cells $name] a0_master a0_location
        puts $report "removed\t$name\t$a0_master\t-\t$a0_location\t-"
    }
}
close $report
set total [dict size $a0_cells]
puts [format "b0: %d added, %d resized, %d moved, %d removed; %d cells touched, %.2f%% of A0's %d standard cells" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
    $touched [expr {100.0 * $touched / $total}] $total]
set cells [llength [standard_cells]]
puts [format "b0: SLVT %d of %d cells (%.1f%%), hold buffers %.1f%% of cell area" \
    $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100.0 * $hold_area / $cell_area}]]

# Extracted timing at both corners in both modes
# These figures come from the router's extraction, which reads some port nets' transitions faster
# than sign-off does; sign-off judges B0.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_scene_slacks b0
report_tns -digits 1
report_port_skew func_ss
report_port_skew func_ff
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
