# Clock trees, the SRAM clocks on the register tree, and timing repair in both modes

set input_db $::env(FLOW_RESULTS)/3_place.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] timing.tcl]

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_count {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc cell_area {} {
    set block [ord::get_db_block]
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
            incr area [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops, so
# their clock pins leave the net for the build. Afterwards each SRAM gets a leaf buffer beside its
# nearest falling-edge input register, fed from the same net as that register's leaf buffer. Hung
# on the register's leaf net itself, the SRAM pin slowed that net's edges to 275 ps, and a leaf
# buffer of the registers' own size still left 85 ps at the SRAM pin.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# Trees of LVT buffers, from clk and reg_clk at the north centre
set cts_options [list -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
flow_hook cts_options
clock_tree_synthesis {*}$cts_options

# Clock buffers off the core's west and east strips
# With FLOW_CLOCK_EDGE_KEEPOUT set (um), tree buffers closer than that to the west or east edge of
# the core move inward to it. VDD has no M9 strap in the outer 11 um of the west edge and VSS none
# in the outer 10 um of the east edge, and on the 1.25 GHz grade's second layout two leaf buffers
# among the west port registers gave the worst drop on VDD (1.90%).
if {[info exists ::env(FLOW_CLOCK_EDGE_KEEPOUT)] && $::env(FLOW_CLOCK_EDGE_KEEPOUT) > 0} {
    set core [$block getCoreArea]
    set keepout [expr {round($::env(FLOW_CLOCK_EDGE_KEEPOUT) * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$box xMin] < [$core xMin] + $keepout} {
            $inst setLocation [expr {[$core xMin] + $keepout}] $y
            incr moved
        } elseif {[$box xMax] > [$core xMax] - $keepout} {
            $inst setLocation [expr {[$core xMax] - $keepout - [$box dx]}] $y
            incr moved
        }
    }
    puts "cts: $moved clock buffers moved to $::env(FLOW_CLOCK_EDGE_KEEPOUT) um from the west and east edges"
}

# SRAM clocks on the register tree
# Spare flops have their clock pins tied, so they are passed over.
set falling {}
foreach inst [$block getInsts] {
    if {[string match SDFL* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend falling [list $inst {*}[center $inst]]
    }
}

# Among the falling-edge registers within 30 um of the nearest one, the SRAM buffer goes beside
# the one whose parent driver is closest, so that the new branch stays short. Taken from the
# nearest register alone, three buffers hung 100 um from a leaf driver and slowed that net's
# edges to 113 ps at SS, over the next stepping's 90 ps limit on a tree that its ECO may not touch.
# A parent net takes at most two SRAM buffers while another within reach is free: on final-j six
# landed on one upper-level net and slowed its edges to 101 ps at SS.
set reach [expr {int(30.0 * [$block getDbUnitsPerMicron])}]
set parent_uses [dict create]
set index 0
foreach pin $sram_clocks {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach item $falling {
        lappend candidates [list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] {*}$item]
    }
    set candidates [lsort -integer -index 0 $candidates]
    set limit [expr {[lindex $candidates 0 0] + $reach}]
    set nearest ""
    set best ""
    foreach candidate $candidates {
        lassign $candidate distance register register_x register_y
        if {$distance > $limit} {
            break
        }
        set leaf_buffer [[[[$register findITerm CLK] getNet] getFirstOutput] getInst]
        set candidate_parent [[$leaf_buffer findITerm A] getNet]
        lassign [center [[$candidate_parent getFirstOutput] getInst]] driver_x driver_y
        set branch [expr {abs($driver_x - $register_x) + abs($driver_y - $register_y)}]
        set uses [expr {[dict exists $parent_uses [$candidate_parent getName]] ? [dict get $parent_uses [$candidate_parent getName]] : 0}]
        set score [list [expr {$uses >= 2}] $branch]
        if {$best eq "" || [lindex $score 0] < [lindex $best 0]
                || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
            set best $score
            set nearest $register
            set parent $candidate_parent
        }
    }
    dict incr parent_uses [$parent getName]
    set name "sram_clock_buffer_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation {*}[center $nearest]
    $buffer setPlacementStatus PLACED
    incr index
}
puts "cts: [llength $sram_clocks] SRAM clock pins on leaf buffers of their own beside their input registers"

# Both modes, timed with the trees
load_modes
estimate_parasitics -placement

# reg_clk to the mean latency of clk
# Every configuration and status path crosses between the two trees, so reg_clk gets buffers at its
# root until its registers' mean latency at SS is within 10 ps of that of clk.
proc delay_clock_root {port index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    # The net and the buffer take different names, because a parasitics file that names both
    # alike leaves the net without its parasitics in the timer.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "${port}_delay_$index"]
    set output [odb::dbNet_create $block "${port}_delayed_$index"]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output

    # Each buffer stands 3 um from the one it drives, toward the port.
    lassign [center [[lindex $loads 0] getInst]] x y
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set step [expr {int(3.0 * [$block getDbUnitsPerMicron])}]
    if {[$pin_box xMin] < $x} {
        set step [expr {-$step}]
    }
    $buffer setLocation [expr {$x + $step}] $y
    $buffer setPlacementStatus PLACED
}

set clk_latency [mean_clock_arrival clk func_ss]
set reg_clk_latency [mean_clock_arrival reg_clk func_ss]
puts [format "cts: mean latency at SS, clk %.1f ps, reg_clk %.1f ps as built" $clk_latency $reg_clk_latency]
set added 0
while {$clk_latency - $reg_clk_latency > 10.0 && $added < 20} {
    delay_clock_root reg_clk $added
    incr added
    estimate_parasitics -placement
    set reg_clk_latency [mean_clock_arrival reg_clk func_ss]
}
puts [format "cts: mean latency at SS, clk %.1f ps, reg_clk %.1f ps after %d root buffers" $clk_latency $reg_clk_latency $added]
detailed_placement

# With FLOW_FIX_CLOCK_ROOT set, the root buffers stay where this legalisation put them. On the
# 1.25 GHz grade's first layout the legalisation after hold repair spread them along the crowded
# north edge of the logic band, 12 um apart, and added 19 ps to the mean latency of reg_clk.
# A0 was built without it and keeps its layout.
if {[info exists ::env(FLOW_FIX_CLOCK_ROOT)] && $::env(FLOW_FIX_CLOCK_ROOT)} {
    for {set index 0} {$index < $added} {incr index} {
        [$block findInst reg_clk_delay_$index] setPlacementStatus FIRM
    }
}
estimate_parasitics -placement
report_port_skew func_ss
report_port_skew func_ff
report_clock_skew -digits 1

# Electrical repair
# Transitions are repaired with the margin of placement (setup.tcl).
# The case analysis on scan_en is lifted here too, or the nets of its tree that timing repair
# rebuffers are left over the limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# Timing repair
# Setup is repaired at SS and hold at FF, over both modes. SLVT cells are allowed from here on,
# so that they go only on paths that still miss. The hold margin is set in setup.tcl.
unset_dont_use *_ASAP7_75t_SL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

# With FLOW_CTS_SIZING_FIRST set, cells are sized first, and the whole repair follows only where an
# endpoint still misses at SS. On two trials of the 1.25 GHz grade sizing alone met every endpoint,
# and the buffering passes after it still put in over 4,000 buffers. A hook may narrow the repair that
# follows (setup_options).
if {[info exists ::env(FLOW_CTS_SIZING_FIRST)] && $::env(FLOW_CTS_SIZING_FIRST)} {
    repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal
    with_output_to_variable text {report_checks -path_delay max -scenes {func_ss shift_ss} -format slack_only -digits 1}
    set slacks [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]
    if {![llength $slacks]} {
        puts "cts: no setup slack read after sizing"
        exit 1
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    puts [format "cts: worst setup slack %.1f ps at SS after sizing" $worst]
    if {$worst < 0.0} {
        set setup_options {}
        flow_hook setup_options
        repair_timing -setup -skip_pin_swap {*}$setup_options
    }
} else {
    repair_timing -setup -skip_pin_swap
}
set cells_before_hold [llength [$block getInsts]]
set area_before_hold [cell_area]
# With FLOW_HOLD_DELAY_CELLS set, hold repair may also take the kit's RVT delay cells (HB*),
# which the dont_use list bars with the other *xp* cells. An HB4 gives about twice the delay of a
# BUFx4 in the same area, where the 1.25 GHz grade's first layout padded with 6,423 buffers.
# A hook may add options of the router's own (hold_options).
set hold_delay_cells [expr {[info exists ::env(FLOW_HOLD_DELAY_CELLS)] && $::env(FLOW_HOLD_DELAY_CELLS)}]
if {$hold_delay_cells} {
    unset_dont_use HB*_ASAP7_75t_R
}
set hold_options {}
flow_hook hold_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
if {$hold_delay_cells} {
    set_dont_use HB*_ASAP7_75t_R
}
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
set hold_area [expr {[cell_area] - $area_before_hold}]

# Legal placement, and supply pins of the new cells
detailed_placement
check_placement -verbose
global_connect

write_db $results/4_cts.odb

# Reports
estimate_parasitics -placement
report_utilization cts
report_scene_slacks cts
report_sram_inputs cts
report_wns -digits 1
report_tns -digits 1
report_port_skew func_ss
report_port_skew func_ff
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -violators
set cell_total [expr {[llength [$block getInsts]] - [cell_count TAPCELL*] - 16}]
puts [format "cts: %d hold cells, %.1f um2, %.1f%% of cell area" $hold_cells $hold_area [expr {100 * $hold_area / [cell_area]}]]
puts [format "cts: %d SLVT cells, %.1f%% of %d cells" [cell_count *_ASAP7_75t_SL] \
    [expr {100.0 * [cell_count *_ASAP7_75t_SL] / $cell_total}] $cell_total]
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1

flow_hook cts_report
