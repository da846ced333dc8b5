# B0 stepping: transition and hold repair and spare cells on A0's routed database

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

# Logic band, the rows that span the core
set core [$block getCoreArea]
set band_bottom 1e9
set band_top -1e9
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
        set band_bottom [expr {min($band_bottom, [$box yMin] / double($units))}]
        set band_top [expr {max($band_top, [$box yMax] / double($units))}]
    }
}
puts [format "b0: logic band from %.2f to %.2f um" $band_bottom $band_top]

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
# The routing layers and the share of tracks held back are the flow's, so that the nets routed
# again here get layers as the flow gave them.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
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

# Transition repair, net by net
# Each net with a pin over the limit less 5% on sign-off's parasitics is repaired on its own, and
# the script prints what it chose. The first candidates are the driver sized up within its family
# (never down, and never a register or a clock cell, since the tree is frozen). They keep the wire,
# so they are timed on sign-off's parasitics and need only 2% of margin. Where no size fits, one
# buffer goes in front of the loads over the limit, halfway between them and the driver. Its wires
# are new, so it is timed on placement estimates of every net, with the 5% margin, and its cost is
# the change of the estimate added to the net's slack on sign-off's parasitics. The candidate that
# leaves the best setup slack through the net wins, provided every pin it touches meets the limit
# and the path through it keeps at least A0's worst slack, or gains.
set size_limit [expr {0.98 * 90.0}]
set buffer_limit [expr {0.95 * 90.0}]
with_output_to_variable text {report_checks -path_delay max -scenes func_ss -format slack_only -digits 1}
set a0_worst [tcl::mathfunc::min {*}[regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]]
puts [format "b0: A0's worst setup slack %.1f ps, the floor of every repair" $a0_worst]

proc slew_of {pin} {
    set slew [get_property $pin slew_max]
    return [expr {$slew eq "" ? 0.0 : $slew}]
}

proc slack_of {pin} {
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e6 : $slack}]
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [slew_of $pin])}]
    }
    return $worst
}

proc pin_location {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Pins of a net and of the nets into its driver, whose load a larger driver raises
proc touched_pins {net driver} {
    set pins [get_pins -quiet -of_objects $net]
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
        set upstream [get_nets -quiet -of_objects $input]
        if {[llength $upstream]} {
            lappend pins {*}[get_pins -quiet -of_objects $upstream]
        }
    }
    return $pins
}

# Larger cells of a driver's family, in the same threshold voltage, smallest first
proc larger_masters {master} {
    if {![regexp {^([A-Z0-9]+?)x([0-9p]+)f?_ASAP7_75t_(R|L|SL)$} $master -> family size vt]} {
        return {}
    }
    set own [string map {p .} $size]
    set sizes [dict create]
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {[regexp {^[A-Z0-9]+?x([0-9]+)f?_ASAP7_75t_} $name -> other] && $other > $own} {
            dict set sizes $name $other
        }
    }
    return [dict keys [lsort -stride 2 -index 1 -real $sizes]]
}

# Nets over the limit
# scan_en is held constant in both modes, so sign-off times no path through its buffer tree, but
# the tree must meet the limit too. Its nets are found and sized with scan_en free, and judged by
# their pins alone.
proc nets_over {limit} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[slew_of $pin] > $limit} {
            set net [get_nets -of_objects $pin]
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                puts "b0: net [get_full_name $net] over the limit has no single driver pin"
                exit 1
            }
            dict set nets [get_full_name $net] [list [get_full_name $driver] [slack_of $driver]]
        }
    }
    return $nets
}
set repairs [nets_over $buffer_limit]
unset_case_analysis [get_ports scan_en]
set scan_enable_nets {}
dict for {name entry} [nets_over $buffer_limit] {
    if {![dict exists $repairs $name]} {
        dict set repairs $name [list [lindex $entry 0] 1e6]
        lappend scan_enable_nets $name
    }
}
puts "b0: [dict size $repairs] nets over [format %.1f $buffer_limit] ps on sign-off's parasitics, \
    [llength $scan_enable_nets] of them in the scan_en tree"

# Drivers sized up, on sign-off's parasitics
set repaired 0
set unsized {}
dict for {name entry} $repairs {
    lassign $entry driver_name signoff_slack
    set net [get_nets $name]
    set driver [get_pins $driver_name]
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set before [slack_of $driver]
    puts [format "b0: net %s, driver %s (%s), worst pin %.1f ps, slack %.1f ps" $name $driver_name $master \
        [worst_slew [get_pins -of_objects $net]] $signoff_slack]
    set best {}
    if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] && ![regexp {^(clkbuf|sram_clock)} [get_name $inst]]} {
        foreach candidate [larger_masters $master] {
            replace_cell $inst $candidate
            set slew [worst_slew [touched_pins $net $driver]]
            set after [slack_of $driver]
            set fits [expr {$slew <= $size_limit && ($after >= $a0_worst || $after >= $before)}]
            puts [format "b0:   size %s: worst pin %.1f ps, slack %+.1f ps%s" $candidate $slew \
                [expr {$after - $before}] [expr {$fits ? "" : ", refused"}]]
            if {$fits && ($best eq "" || $after > [lindex $best 1])} {
                set best [list $candidate $after]
            }
        }
        replace_cell $inst $master
    }
    if {$best ne ""} {
        replace_cell $inst [lindex $best 0]
        puts "b0:   chosen: [get_name $inst] sized to [lindex $best 0]"
        incr repaired
    } else {
        lappend unsized $name
    }
}
set_case_analysis 0 [get_ports scan_en]

# Hold, and setup only where something misses
# Both run while every net but the resized drivers' keeps sign-off's parasitics, before the buffers
# bring estimates. Ends that meet hold are left alone, since the repair would otherwise pad about
# 1,400 of them.
repair_timing -hold -hold_margin 3 -hold_missed_only -skip_cell_moves
repair_timing -setup -skip_pin_swap -skip_cell_moves
foreach net $port_nets {
    unset_dont_touch [get_nets [$net getName]]
}

# One buffer in front of the far loads, on placement estimates
estimate_parasitics -placement
set left {}
foreach name $unsized {
    lassign [dict get $repairs $name] driver_name signoff_slack
    set net [get_nets $name]
    set driver [get_pins $driver_name]
    set before [slack_of $driver]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set far {}
    foreach load $loads {
        if {[slew_of $load] > $buffer_limit} {
            lappend far $load
        }
    }
    foreach load $loads {
        lassign [pin_location $load] x y
        foreach other $far {
            lassign [pin_location $other] x1 y1
            if {abs($x - $x1) + abs($y - $y1) <= 10.0 && [lsearch -exact $far $load] < 0} {
                lappend far $load
            }
        }
    }
    if {[llength $far] == 0} {
        set far $loads
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $far {
        lassign [pin_location $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lassign [pin_location $driver] driver_x driver_y
    set x [expr {($driver_x + $sum_x / [llength $far]) / 2.0}]
    set y [expr {min(max(($driver_y + $sum_y / [llength $far]) / 2.0, $band_bottom), $band_top)}]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $far -location [list $x $y] \
        -buffer_name b0_slew -net_name b0_slew_net]
    set buffer [get_cells [get_full_name $buffer]]
    set new_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    estimate_parasitics -placement
    set best {}
    foreach candidate {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} {
        replace_cell $buffer $candidate
        set slew [worst_slew [concat [get_pins -of_objects $net] [get_pins -of_objects $new_net]]]
        set after [slack_of $driver]
        set predicted [expr {$signoff_slack + $after - $before}]
        set fits [expr {$slew <= $buffer_limit && ($predicted >= $a0_worst || $after >= $before)}]
        puts [format "b0:   net %s, buffer %s at %.1f %.1f for %d loads: worst pin %.1f ps, slack %+.1f ps%s" $name \
            $candidate $x $y [llength $far] $slew [expr {$after - $before}] [expr {$fits ? "" : ", refused"}]]
        if {$fits && ($best eq "" || $after > [lindex $best 1])} {
            set best [list $candidate $after]
        }
    }
    if {$best ne ""} {
        replace_cell $buffer [lindex $best 0]
        puts "b0:   chosen: [get_name $buffer] ([lindex $best 0]) in front of [llength $far] loads of $name"
        incr repaired
    } else {
        replace_cell $buffer BUFx2_ASAP7_75t_R
        puts "b0:   no candidate fits: [get_name $buffer] (BUFx2_ASAP7_75t_R) kept on $name for sign-off to judge"
        lappend left $name
    }
}
puts "b0: [dict size $repairs] nets, $repaired repaired within the rules, [llength $left] not: $left"

# Spare cells
# Clusters of unused cells for a later metal-only change, with every input tied low through the
# cluster's own tie cell and every output open. The flops' clock pins are tied as well, because
# the clock tree is frozen. The mix of a cluster is in eco/spares.tsv.
set mix {}
set spare_file [open eco/spares.tsv]
foreach line [split [read $spare_file] "\n"] {
    if {[regexp {^([a-z0-9_]+)\t(\S+)\t([0-9]+)$} $line -> kind master count]} {
        lappend mix $kind $master $count
    }
}
close $spare_file
set cluster_count $::env(B0_SPARE_CLUSTERS)

# Allowed area: the logic band less 16 um at the channel mouths and 20 um at the port register
# columns, and centres 4 um further in
set allowed [list [expr {[$core xMin] / double($units) + 20.0}] [expr {$band_bottom + 16.0}] \
    [expr {[$core xMax] / double($units) - 20.0}] [expr {$band_top - 16.0}]]
lassign $allowed allowed_x0 allowed_y0 allowed_x1 allowed_y1

# Write-data paths: the falling-edge registers and every cell on a net into an SRAM input other
# than its clock. No centre comes within 6 um of one, so that the spares stay off those paths.
set blocked [dict create]
set write_cells {}
foreach inst [$block getInsts] {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend write_cells $inst
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} {
                lappend write_cells [$other getInst]
            }
        }
    }
}
set write_cells [lsort -unique $write_cells]
foreach inst $write_cells {
    lassign [$inst getLocation] x y
    set x [expr {round($x / double($units))}]
    set y [expr {round($y / double($units))}]
    for {set i -6} {$i <= 6} {incr i} {
        for {set j -6} {$j <= 6} {incr j} {
            dict set blocked [expr {$x + $i}],[expr {$y + $j}] 1
        }
    }
}
puts "b0: [llength $write_cells] cells on write-data paths kept 6 um from the spares"

# Nearest point on a 1 um grid that is inside the allowed area, off the write-data paths and 5 um
# from every centre already taken
proc free_centre {x y} {
    global allowed_x0 allowed_y0 allowed_x1 allowed_y1 blocked centres
    for {set radius 0} {$radius < 60} {incr radius} {
        for {set i -$radius} {$i <= $radius} {incr i} {
            foreach j [lsort -unique [list [expr {$radius - abs($i)}] [expr {abs($i) - $radius}]]] {
                set cx [expr {round($x) + $i}]
                set cy [expr {round($y) + $j}]
                if {$cx < $allowed_x0 + 4 || $cx > $allowed_x1 - 4 || $cy < $allowed_y0 + 4 || $cy > $allowed_y1 - 4} {
                    continue
                }
                if {[dict exists $blocked $cx,$cy]} {
                    continue
                }
                set near 0
                foreach centre $centres {
                    if {abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy) < 5} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    return [list $cx $cy]
                }
            }
        }
    }
    puts "b0: no free centre near $x $y"
    exit 1
}

# Centres near the control logic: four for each group, from its registers inside the allowed area,
# ordered by x and cut into four, each part centred on its median x and y
set centres {}
foreach {group pattern} {
    verdict {u_crc_check.*}
    cancel {u_rx_unpacker.*}
    replay {u_replay_ctrl.*}
    counters {u_link_credit.*}
    registers {u_reg_block.*}
} {
    set points {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name] || [string match *lane* $name] || ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set x [expr {$x / double($units)}]
        set y [expr {$y / double($units)}]
        if {$x >= $allowed_x0 && $x <= $allowed_x1 && $y >= $allowed_y0 && $y <= $allowed_y1} {
            lappend points [list $x $y]
        }
    }
    set points [lsort -real -index 0 $points]
    set size [expr {[llength $points] / 4}]
    if {$size == 0} {
        puts "b0: control group $group has no register in the allowed area"
        exit 1
    }
    for {set part 0} {$part < 4} {incr part} {
        set slice [lrange $points [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set xs [lsort -real [lmap point $slice {lindex $point 0}]]
        set ys [lsort -real [lmap point $slice {lindex $point 1}]]
        set median [expr {[llength $slice] / 2}]
        set centre [free_centre [lindex $xs $median] [lindex $ys $median]]
        lappend centres $centre
        puts [format "b0: cluster %02d near %s at %s" [expr {[llength $centres] - 1}] $group $centre]
    }
}

# The rest on a uniform grid over the allowed area
set columns 6
set rows [expr {($cluster_count - [llength $centres]) / $columns}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$allowed_x0 + ($column + 0.5) * ($allowed_x1 - $allowed_x0) / $columns}]
        set y [expr {$allowed_y0 + ($row + 0.5) * ($allowed_y1 - $allowed_y0) / $rows}]
        lappend centres [free_centre $x $y]
        puts [format "b0: cluster %02d on the grid at %s" [expr {[llength $centres] - 1}] [lindex $centres end]]
    }
}
if {[llength $centres] != $cluster_count} {
    puts "b0: [llength $centres] cluster centres for $cluster_count clusters"
    exit 1
}

# Cells and ties
set spares {}
set spare_clusters [dict create]
foreach centre $centres {
    set cluster [format %02d [dict size $spare_clusters]]
    dict set spare_clusters $cluster $centre
    lassign $centre x y
    set tie_net [odb::dbNet_create $block spare_c${cluster}_tie]
    foreach {kind master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set name spare_c${cluster}_${kind}_$index
            place_inst -name $name -cell $master -location [list $x $y]
            set inst [$block findInst $name]
            lappend spares $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $tie_net
                }
            }
        }
    }
}
puts "b0: [llength $spares] spare cells in [llength $centres] clusters"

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
puts "b0: [dict size $changed] cells added, resized or moved by the repairs and the spares"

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

# Spares where they came to rest, by cluster
set report [open $results/b0_spares.tsv w]
puts $report "cluster\tcell\tmaster\tx\ty"
set outside 0
foreach inst $spares {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($units)}]
    set y0 [expr {[$box yMin] / double($units)}]
    set x1 [expr {[$box xMax] / double($units)}]
    set y1 [expr {[$box yMax] / double($units)}]
    if {$x0 < $allowed_x0 || $x1 > $allowed_x1 || $y0 < $allowed_y0 || $y1 > $allowed_y1} {
        puts "b0: spare [$inst getName] outside the allowed area at $x0 $y0"
        incr outside
    }
    puts $report [format "%s\t%s\t%s\t%.3f\t%.3f" [lindex [split [$inst getName] _] 1] [$inst getName] \
        [[$inst getMaster] getName] $x0 $y0]
}
close $report
if {$outside} {
    exit 1
}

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
