# Figures of the final layout that sign-off does not give, one "FIGURE name value" line each

set platform $::env(FLOW_PLATFORM)
set lib_dir $platform/lib/NLDM
set layout $::env(TARGETS_LAYOUT)
suppress_message STA 1212

foreach path [list $layout $::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC) $platform/rcx_patterns.rules] {
    if {![file readable $path]} {
        error "measure_targets: cannot read $path"
    }
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

# Layout, from the database or from a DEF and the kit's LEFs
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $layout
}

# Both modes at SS and FF, with the clock trees propagated
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    set libs {}
    foreach vt {LVT RVT SLVT} {
        lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }

    # The SRAM's typical view serves at both corners, since it has no other.
    lappend libs $lib_dir/fakeram_256x128.lib
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
    set corner_libs($corner) $libs
}

# The constraints are read once more for each mode with the tree built, so that the port budgets
# count from the mean clock arrival.
read_sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach mode {func shift} {
    foreach corner {ss ff} {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# Extracted wires, which the timer takes from the SPEF file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $::env(TARGETS_OUT) [file rootname [file tail $layout]].spef]
write_spef $spef
read_spef $spef

# Standard cells: everything but macros, taps, fillers and decaps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }

    # Hold repair names each buffer or delay cell that it inserts hold<N>.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}
figure standard_cells $cells
figure standard_cell_area_um2 [format %.1f $cell_area]
figure slvt_cells $slvt
figure slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]
figure hold_buffers $hold_cells
figure hold_buffer_area_um2 [format %.1f $hold_area]
figure hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]

# Clock insertion at one register clock pin, midway between early and late arrival, counted from the
# edge that the register takes
proc insertion {pin scene} {
    set cell [get_cells -of_objects $pin]
    set falling [string match SDFL* [get_property $cell ref_name]]
    with_output_to_variable text {report_arrival -scene $scene $pin}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set edge [expr {$falling ? "v" : "^"}]
        set pattern [format {\(%s \%s\) [rf] ([-0-9.]+):([-0-9.]+)} $name $edge]
        if {[regexp $pattern $text -> early late]} {
            set origin [sta::time_sta_ui [lindex [$clock waveform] [expr {$falling ? 1 : 0}]]]
            return [list $name [expr {($early + $late) / 2.0 - $origin}]]
        }
    }
    return {}
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tree means over every register, and the port registers of each edge
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend registers $pin
    }
}

foreach {edge patterns} {west {tl_*} east {am_*} north {axi_* rst_n reg_rst_n scan_in* scan_out*}} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set port_cells {}
    if {[llength $inputs]} {
        lappend port_cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend port_cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
    }
    set pins {}
    foreach cell $port_cells {
        if {[get_name $cell] ne "" && ![get_property $cell is_macro]} {
            lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == CLK"]
        }
    }
    set port_pins($edge) [lsort -unique $pins]
}

foreach corner {ss ff} {
    set scene func_$corner
    array unset tree
    foreach pin $registers {
        set latency [insertion $pin $scene]
        if {$latency ne ""} {
            lappend tree([lindex $latency 0]) [lindex $latency 1]
        }
    }
    foreach clock {clk reg_clk} {
        if {![info exists tree($clock)]} {
            error "measure_targets: no register on $clock"
        }
        figure insertion_${clock}_${corner}_ps [format %.1f [mean $tree($clock)]]
        if {$corner eq "ss"} {
            figure registers_${clock} [llength $tree($clock)]
        }
    }
    figure insertion_difference_${corner}_ps [format %.1f [expr {[mean $tree(reg_clk)] - [mean $tree(clk)]}]]

    foreach edge {west east north} {
        set values {}
        foreach pin $port_pins($edge) {
            set latency [insertion $pin $scene]
            if {$latency ne ""} {
                lappend values [lindex $latency 1]
            }
        }
        if {![llength $values]} {
            error "measure_targets: no port register on the $edge edge"
        }
        if {$corner eq "ss"} {
            figure port_registers_${edge} [llength $values]
        }
        figure port_insertion_${edge}_${corner}_ps [format %.1f [mean $values]]
        figure port_skew_${edge}_${corner}_ps \
            [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}

# Exposure to the next stepping's figures
# Data nets with a transition between its 90 ps limit and our 120 ps, at SS: the SDC's data limit is
# lowered to 90 ps and every data pin over it is listed. Clock pins keep their own 85 ps limit.
set_mode func
set_max_transition 90 [current_design]
with_output_to_variable text {report_check_types -scenes func_ss -max_slew -violators -max_count 1000000 -digits 2 \
    -no_line_splits}
set slow_nets [dict create]
set over_limit [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        if {abs($limit - 90.0) > 0.01} {
            continue
        }
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports $pin]
        }
        set net [get_name [get_nets -of_objects $object]]
        if {$slew > 120.0} {
            dict set over_limit $net 1
        } else {
            dict set slow_nets $net 1
        }
    } elseif {[string match *VIOLATED* $line]} {
        error "measure_targets: unread line of the slew report: $line"
    }
}
set_max_transition 120 [current_design]
figure b0_slew_nets [dict size $slow_nets]

# Worst transition on the wires of the north data ports, over both corners
set north_slew 0.0
foreach port [get_ports {axi_* rst_n reg_rst_n scan_*}] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $north_slew} {
            set north_slew $slew
        }
    }
}
figure north_port_slew_ps [format %.1f $north_slew]
figure a0_slew_nets_over_120ps [dict size $over_limit]

# Hold endpoints at FF in both modes whose slack under our 5 ps of uncertainty is below 5 ps, so that
# they miss under the next stepping's 10 ps
set endpoint_slack [dict create]
foreach scene {func_ff shift_ff} {
    with_output_to_variable text {report_checks -path_delay min -scenes $scene -format end -slack_max 5 \
        -group_path_count 1000000 -endpoint_path_count 1 -digits 2 -no_line_splits}
    foreach line [split $text "\n"] {
        set pattern {^\s*(\S+)\s+\(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)}
        if {[regexp $pattern $line -> pin required arrival slack]} {
            if {![dict exists $endpoint_slack $pin] || $slack < [dict get $endpoint_slack $pin]} {
                dict set endpoint_slack $pin $slack
            }
        } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
            error "measure_targets: unread line of the hold report: $line"
        }
    }
}
set exposed 0
set failing 0
dict for {pin slack} $endpoint_slack {
    if {$slack < 0} {
        incr failing
    } else {
        incr exposed
    }
}
figure b0_hold_endpoints $exposed
figure a0_hold_endpoints_failing $failing
figure b0_slew_pct [format %.2f [expr {100.0 * [dict size $slow_nets] / $cells}]]
figure b0_hold_pct [format %.2f [expr {100.0 * $exposed / $cells}]]
figure b0_exposure_pct [format %.2f [expr {100.0 * ([dict size $slow_nets] + $exposed) / $cells}]]
puts "measure_targets: done"
