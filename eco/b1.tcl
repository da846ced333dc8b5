# B1 stepping: the counter freeze, wired from B0's spare cells in metal only

set input_db $::env(B1_START)
source flow/setup.tcl
source flow/timing.tcl

load_modes
foreach mode {func shift} {
    read_sdc -mode $mode $::env(B1_SDC)
}
set_mode func

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [centre_of [$iterm getInst]]
    }
    list [expr {$x / double($::units)}] [expr {$y / double($::units)}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc fail {message} {
    puts "b1: $message"
    exit 1
}

# Latency of a leaf net's sinks and the worst slacks through them
proc report_leaf {leaf stage} {
    set sinks {}
    set pins {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [[$iterm getInst] getName]
            lappend pins [get_pins [$iterm getName]]
        }
    }
    foreach scene {func_ss func_ff} {
        set latencies {}
        foreach pin $pins {
            set latency [clock_latency $pin $scene]
            if {$latency ne ""} {
                lappend latencies [lindex $latency 1]
            }
        }
        set line [format "%s: leaf %s %s, %d sinks, latency %.1f to %.1f ps" $stage [$leaf getName] $scene \
            [llength $sinks] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
        foreach {side label} {max setup min hold} {
            with_output_to_variable text {report_checks -path_delay $side -scenes $scene \
                -through [get_pins -of_objects [get_cells $sinks]] -format slack_only -digits 1}
            set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
            append line ", $label [lindex [lsort -real $slacks] 0] ps"
        }
        puts $line
    }
}

# B0 as it stands
# Every cell, fill included, keeps its master, place and orientation; the script checks this at
# the end.
set b0_cells [dict create]
foreach inst [$block getInsts] {
    dict set b0_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
read_spef [file rootname $input_db].spef
report_scene_slacks b0
suppress_message STA 1556

# Pins over the transition or capacitance limit in B0, on the router's extraction
proc limit_violators {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
        lappend pins $pin
    }
    if {[llength $pins] != [regexp -all {VIOLATED} $text]} {
        fail "unparsed line in the limit report"
    }
    return [lsort -unique $pins]
}
set b0_violators [limit_violators]
puts "b0: [llength $b0_violators] pins over the transition or capacitance limit on the router's extraction: $b0_violators"
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_reg_clk [$net getName]]} {
        report_leaf $net b0
    }
}

# Free spares by cluster and kind
set free [dict create]
set cluster_x [dict create]
set cluster_y [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_c([0-9]+)_(.+)_([0-9]+)$} [$inst getName] -> cluster kind index]} {
        dict lappend free $cluster,$kind $inst
        lassign [centre_of $inst] x y
        dict lappend cluster_x $cluster $x
        dict lappend cluster_y $cluster $y
    }
}
set cluster_centres [dict create]
foreach cluster [lsort [dict keys $cluster_x]] {
    set xs [dict get $cluster_x $cluster]
    set ys [dict get $cluster_y $cluster]
    dict set cluster_centres $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
puts "b1: [dict size $cluster_centres] spare clusters"

# Nets of the change
proc patch_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match b1_* $name]} {
        fail "no net $name in B0"
    }
    return [odb::dbNet_create $block $name]
}

# Nearest leaf net of reg_clk: the leaf with a sink closest to the flop
proc nearest_leaf {inst} {
    set here [centre_of $inst]
    set best ""
    set best_distance 1e9
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_leaf_*_reg_clk [$net getName]]} {
            continue
        }
        set nearest 1e9
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set nearest [expr {min($nearest, [distance $here [pin_centre $iterm]])}]
                incr sinks
            }
        }
        puts [format "b1: leaf %s, %d sinks, nearest %.1f um from %s" [$net getName] $sinks $nearest [$inst getName]]
        if {$nearest < $best_distance} {
            set best $net
            set best_distance $nearest
        }
    }
    if {$best eq ""} {
        fail "no leaf net of reg_clk"
    }
    return $best
}

# The change, read from eco/b1_patch.tsv, group by group
set rows {}
set groups {}
set patch [open $::env(B1_PATCH)]
foreach line [split [read $patch] "\n"] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
        fail "unparsed line in the patch: $line"
    }
    lappend rows $fields
    set group [lindex $fields 0]
    if {$group ne "-" && $group ni $groups} {
        lappend groups $group
    }
}
close $patch

# A group's cluster: the nearest to the centre of its anchor cells that holds all its kinds
set group_cluster [dict create]
set reserved [dict create]
foreach group $groups {
    set xs {}
    set ys {}
    set needed [dict create]
    foreach row $rows {
        lassign $row row_group kind function pins anchor
        if {$row_group ne $group} {
            continue
        }
        dict incr needed $kind
        foreach name $anchor {
            if {$name eq "-"} {
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "no anchor cell $name"
            }
            lassign [centre_of $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        fail "group $group has no anchor"
    }
    set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set best ""
    set best_distance 1e9
    dict for {cluster centre} $cluster_centres {
        set fits 1
        dict for {kind count} $needed {
            if {![dict exists $free $cluster,$kind] || [llength [dict get $free $cluster,$kind]] < $count} {
                set fits 0
            }
        }
        set d [distance $target $centre]
        if {$fits && $d < $best_distance} {
            set best $cluster
            set best_distance $d
        }
    }
    if {$best eq ""} {
        fail "no cluster holds the kinds of group $group: $needed"
    }
    dict set group_cluster $group $best
    dict for {kind count} $needed {
        set cells [dict get $free $best,$kind]
        dict set reserved $group,$kind [lrange $cells 0 [expr {$count - 1}]]
        dict set free $best,$kind [lrange $cells $count end]
    }
    puts [format "b1: group %s takes cluster c%s, %.1f um from its anchor cells at %.1f %.1f" $group $best \
        $best_distance {*}$target]
}

set taken {}
set moved {}
set touched {}
set leaf ""
foreach row $rows {
    lassign $row group kind function pins anchor

    # An existing pin moved to another net
    if {$kind eq "move"} {
        foreach pin $pins {
            regexp {^(.+)/([A-Za-z0-9]+)=(.+)$} $pin -> inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                fail "no cell $inst_name in B0"
            }
            set iterm [$inst findITerm $pin_name]
            set old [$iterm getNet]
            set new [patch_net $net_name]
            $iterm disconnect
            $iterm connect $new
            lappend touched $old $new
            lappend moved [list [$inst getName] $pin_name [$old getName] [$new getName] $function]
            puts "b1: moved [$inst getName]/$pin_name from [$old getName] to [$new getName] ($function)"
        }
        continue
    }

    # The group's cluster gives the cell
    set cluster [dict get $group_cluster $group]
    set cells [dict get $reserved $group,$kind]
    set spare [lindex $cells 0]
    dict set reserved $group,$kind [lrange $cells 1 end]
    set tie [$block findNet spare_c${cluster}_tie]

    # Inputs off the tie net, outputs onto their nets
    set connected {}
    foreach pin $pins {
        regexp {^([A-Za-z0-9]+)=(.+)$} $pin -> pin_name net_name
        set iterm [$spare findITerm $pin_name]
        if {$iterm eq "NULL"} {
            fail "no pin $pin_name on [$spare getName]"
        }
        if {$net_name eq "@reg_clk"} {
            set leaf [nearest_leaf $spare]
            set net $leaf
        } else {
            set net [patch_net $net_name]
        }
        set old [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$old ne $tie} {
                fail "[$spare getName]/$pin_name is not on its tie net"
            }
            $iterm disconnect
            lappend touched $tie
        } elseif {$old ne "NULL"} {
            fail "[$spare getName]/$pin_name is not open"
        }
        $iterm connect $net
        lappend touched $net
        lappend connected "$pin_name=[$net getName]"
    }

    # A taken cell keeps no input on the tie net but a flop's scan pins
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] eq $tie && [[$iterm getMTerm] getName] ni {SE SI}} {
            fail "[$spare getName]/[[$iterm getMTerm] getName] is left on the tie net"
        }
    }
    lappend taken [list [$spare getName] c$cluster $kind [[$spare getMaster] getName] $function [join $connected " "]]
    puts "b1: took [$spare getName] (cluster c$cluster, group $group) for $function: [join $connected { }]"
}

# Every new net has one driver and some load
foreach net [$block getNets] {
    if {![string match b1_* [$net getName]]} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        fail "net [$net getName] has $drivers drivers and $loads loads"
    }
}
set touched [lsort -unique $touched]
puts "b1: [llength $taken] spares taken, [llength $moved] pins moved, [llength $touched] nets changed"

# Timing of the change before routing, on placement estimates for its nets
estimate_parasitics -placement
report_scene_slacks b1-placed
foreach record $taken {
    set name [lindex $record 0]
    with_output_to_variable text {report_checks -path_delay max -through [get_pins $name/*] -format slack_only -digits 1}
    set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
    puts "b1: setup through $name [lindex [lsort -real $slacks] 0] ps"
}

# Routing of the changed nets
# The layers and the share of tracks held back are the flow's. Only the changed nets lose their
# wires; the router may still shift a neighbour's wire where it needs the track.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $results/b1_congestion.rpt
set report_path $results/b1_route_drc.rpt
detailed_route -output_drc $report_path -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Markers left by the router
# Cells may not move here, so the nets at each marker are routed again, up to three rounds.
proc read_markers {path} {
    set report [open $path]
    set text [read $report]
    close $report
    set markers {}
    foreach {match names} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = } $text] {
        set nets {}
        foreach {token name} [regexp -all -inline {net:(\S+)} $names] {
            lappend nets $name
        }
        lappend markers $nets
    }
    if {[llength $markers] != [regexp -all {violation type} $text]} {
        fail "unparsed marker in $path"
    }
    return $markers
}
set markers [read_markers $report_path]
puts "b1: [llength $markers] markers after detailed routing"
set round 0
while {[llength $markers] > 0 && $round < 3} {
    incr round
    set nets {}
    foreach names $markers {
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    set nets [lsort -unique $nets]
    puts "b1: repair round $round, nets [join [lmap net $nets {$net getName}] { }]"
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set report_path $results/b1_route_drc_$round.rpt
    detailed_route -output_drc $report_path -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set markers [read_markers $report_path]
    puts "b1: [llength $markers] markers after repair round $round"
}
if {[llength $markers] > 0} {
    fail "[llength $markers] markers left"
}
check_antennas -report_file $results/b1_antenna.rpt

# Base layers: every cell, fill included, as in B0
set differ 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $b0_cells $name]} {
        puts "b1: cell $name is not in B0"
        incr differ
    } elseif {[dict get $b0_cells $name] ne $now} {
        puts "b1: cell $name was [dict get $b0_cells $name], is $now"
        incr differ
    }
}
if {$differ || [llength [$block getInsts]] != [dict size $b0_cells]} {
    fail "$differ cells differ from B0's, [llength [$block getInsts]] cells against [dict size $b0_cells]"
}
puts "b1: every one of the [dict size $b0_cells] cells, fill included, has B0's master, place and orientation"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# Lists of the change
set report [open $results/b1_spares.tsv w]
puts $report "instance\tcluster\tkind\tcell\tfunction\tpins"
foreach record $taken {
    puts $report [join $record "\t"]
}
close $report
set report [open $results/b1_nets.tsv w]
puts $report "net\tstatus"
foreach net $touched {
    puts $report "[$net getName]\t[expr {[string match b1_* [$net getName]] ? {new} : {changed}}]"
}
close $report
set report [open $results/b1_pins_moved.tsv w]
puts $report "instance\tpin\told_net\tnew_net\tfunction"
foreach record $moved {
    puts $report [join $record "\t"]
}
close $report

# Extracted timing at both corners in both modes
# These figures come from the router's extraction; sign-off judges B1.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_scene_slacks b1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# Transition on the changed nets, in both modes, against the limit less 2%
# The nets are timed on the router's extraction after detailed routing, which read B0's internal
# nets a few picoseconds slower than sign-off does, so the margin is the one that B0's resized
# drivers were held to.
set transition_limit [expr {0.98 * 90.0}]
set over 0
foreach net $touched {
    set worst 0.0
    set worst_pin ""
    foreach mode {func shift} {
        set_mode $mode
        foreach iterm [$net getITerms] {
            set slew [get_property [get_pins [$iterm getName]] slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [$iterm getName]
            }
        }
    }
    puts [format "b1: net %s, worst transition %.1f ps at %s" [$net getName] $worst $worst_pin]
    if {$worst > $transition_limit} {
        puts [format "b1: net %s reaches %.1f ps, over %.1f ps" [$net getName] $worst $transition_limit]
        incr over
    }
}
set_mode func
set new_violators {}
foreach pin [limit_violators] {
    if {$pin ni $b0_violators} {
        lappend new_violators $pin
    }
}
set violators [llength $new_violators]
puts "b1: $over changed nets over [format %.1f $transition_limit] ps; $violators pins over a limit that B0 met: $new_violators"

# The leaf that gained the FREEZE register, timed with its extra load
if {$leaf ne ""} {
    report_leaf $leaf b1
}
foreach record $taken {
    set name [lindex $record 0]
    foreach {side label} {max setup min hold} {
        foreach scene {func_ss func_ff} {
            with_output_to_variable text {report_checks -path_delay $side -scenes $scene -through [get_pins $name/*] -format slack_only -digits 1}
            set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
            puts "b1: $label $scene through $name [lindex [lsort -real $slacks] 0] ps"
        }
    }
}
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1

if {$over || $violators} {
    fail "transition limit missed"
}
