# Floorplan: outline, macro bands, keep-outs, pins, rows, taps and the scan swap

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

foreach lib [$db getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Macros by master, slice and bank by hierarchy
set macro_cell fakeram_256x128
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_cell} {
        lappend macros $inst
    }
}
if {[llength $macros] != 16} {
    error "floorplan: [llength $macros] instances of $macro_cell, 16 expected"
}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {(?:slice|col)\D*(\d+)} $name -> slice] || ![regexp {bank\D*(\d+)} $name -> bank]} {
        error "floorplan: no slice and bank in the name $name"
    }
    set macro($slice,$bank) $inst
}
set macro_width [[[lindex $macros 0] getMaster] getWidth]
set macro_height [[[lindex $macros 0] getMaster] getHeight]

# Scan flops in place of plain flops
# The swap comes first, so that the outline is sized from cell area at scan size.
scan_swap

# Cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

# Outline
# Utilization counts cells over the rows left outside macros, halos and blockages. The macro bands
# hold no rows, so with a die 1.5 times as tall as wide the logic band's rows are
# w (1.5 w + margin - 2 h) for core width w and band height h, which is solved for the target.
set halo [dbu 2.0]
set side_halo [dbu 1.0]
set margin [dbu 0.54]
set band_height [expr {$macro_height + $halo}]
set utilization 0.52
set rows_needed [expr {$cell_area / $utilization}]
set linear [expr {[microns $margin] - 2 * [microns $band_height]}]
set core_width [dbu [expr {(-$linear + sqrt($linear ** 2 + 6 * $rows_needed)) / 3.0}]]

# A core width of ten sites keeps the die at exactly 1.5 times its width with whole rows.
set width_step [expr {10 * $site_width}]
proc round_up {value step} {
    return [expr {int(ceil($value / double($step))) * $step}]
}
set core_width [round_up $core_width $width_step]

# The outline was frozen with the RTL at 177.66 by 266.49 um, where the cell area gave 52%. Later RTL
# changes keep it, so that the pins and the abstract stay as the chip has them, and the width that the
# cell area gives is only reported. A grade may give its own die as FLOW_DIE_AREA (x0 y0 x1 y1 in um).
puts "floorplan: at 52% the cell area would need a core [format %.2f [microns $core_width]] um wide, without rows beside the bands"
set fixed_die [lmap value {0 0 177.66 266.49} {dbu $value}]
if {[info exists ::env(FLOW_DIE_AREA)] && $::env(FLOW_DIE_AREA) ne ""} {
    set fixed_die [lmap value $::env(FLOW_DIE_AREA) {dbu $value}]
}
set core_width [expr {[lindex $fixed_die 2] - [lindex $fixed_die 0] - 2 * $margin}]

# Band geometry
# Each pair faces its pin edges across a channel that carries only pin escapes. The north band
# also opens a gap between its middle macros for the clock trunk and the north pins' wires, with
# rows at its top under the pins for the north port buffers. Where 9 um channels would make the
# band wider than the outline that the target gives, all four channels narrow alike, down to 7 um,
# which still holds the escapes of both facing pin edges. Only below that does the band set the
# width and the utilization fall under the target.
set gap [dbu 10.0]
set port_rows 40
set sliver_min [dbu 15.0]
set channel [dbu 9.0]
set channel_min [dbu 7.0]
set macros_width [expr {8 * $macro_width}]
if {$macros_width + 4 * $channel + $gap > $core_width} {
    set fitted [expr {(($core_width - $macros_width - $gap) / 4 / $site_width) * $site_width}]
    set channel [expr {max($fitted, $channel_min)}]
    puts "floorplan: channels narrowed to [format %.3f [microns $channel]] um for the outline"
}
set south_width [expr {$macros_width + 4 * $channel}]
set north_width [expr {$south_width + $gap}]
if {$north_width > $core_width} {
    puts "floorplan: the north band sets the width, [format %.1f [microns $north_width]] um against [format %.1f [microns $core_width]] um for the target"
    set core_width [round_up $north_width $width_step]
}
set slivers_have_rows [expr {($core_width - $north_width) / 2 >= $sliver_min}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {3 * $die_width / 2}]
set core_height [expr {$die_height - 2 * $margin}]
if {[list 0 0 $die_width $die_height] ne $fixed_die} {
    error "floorplan: the die [lmap value $fixed_die {microns $value}] is not 1.5 times as tall as wide from the origin, or is narrower than the north band"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $margin] [microns $margin] [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: cell area [format %.1f $cell_area] um2 at scan size, die [format {%.3f x %.3f} [microns $die_width] [microns $die_height]] um"

# Macro bands
# The address, enable and clock pins face the logic band, because their falling-edge registers
# leave them half a cycle, while read data has a whole cycle for the far end of the channel.
# Pins sit on M4 tracks (pitch 48 nm), so the south band's origin is a multiple of 48 nm and the
# north band's, flipped, an odd multiple of 24 nm.
set core_top [expr {$margin + $core_height}]
set north_y [expr {(($core_top - $macro_height - 24) / 48) * 48 + 24}]
set south_y [expr {int(ceil($margin / 48.0)) * 48}]
set keepouts {}

foreach {band slices y left_orient right_orient width} [list \
        north {0 1} $north_y R180 MX $north_width \
        south {2 3} $south_y MY R0 $south_width] {
    set x [expr {$margin + ($core_width - $width) / 2}]
    if {$band eq "north"} {
        set keepout_bottom [expr {$y - $halo}]
        set keepout_top $core_top
    } else {
        set keepout_bottom $margin
        set keepout_top [expr {$y + $macro_height + $halo}]
    }
    if {!$slivers_have_rows} {
        lappend keepouts [list $margin $keepout_bottom $x $keepout_top]
        lappend keepouts [list [expr {$x + $width}] $keepout_bottom [expr {$margin + $core_width}] $keepout_top]
    }

    set pair 0
    foreach slice $slices {
        foreach {left right} {0 1 2 3} {
            place_macro -macro_name [$macro($slice,$left) getName] -exact \
                -location [list [microns $x] [microns $y]] -orientation $left_orient
            set x [expr {$x + $macro_width}]
            lappend keepouts [list $x $keepout_bottom [expr {$x + $channel}] $keepout_top]
            set x [expr {$x + $channel}]
            place_macro -macro_name [$macro($slice,$right) getName] -exact \
                -location [list [microns $x] [microns $y]] -orientation $right_orient
            set x [expr {$x + $macro_width}]
            incr pair
            if {$band eq "north" && $pair == 2} {
                set port_rows_bottom [expr {$keepout_top - $port_rows * $row_height}]
                lappend keepouts [list $x $keepout_bottom [expr {$x + $gap}] $port_rows_bottom]
                set gap_center [expr {$x + $gap / 2}]
                set x [expr {$x + $gap}]
            }
        }
    }
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# Keep-outs: pin channels, the north gap and strips too narrow for rows
foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= $site_width} {
        odb::dbBlockage_create $block {*}$box
    }
}

# Rows and taps
# Rows in the gap survive the cut only down to the port rows at its top. The channels' rows are
# narrower than the gap's and are cut.
set row_min [expr {($gap + $channel) / 2 - 2 * $side_halo}]
cut_rows -halo_width_x [microns $side_halo] -halo_width_y [microns $halo] -row_min_width [microns $row_min]
set gap_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    if {$width < $sliver_min && [$box yMin] < $port_rows_bottom} {
        odb::dbRow_destroy $row
    } elseif {$width < $sliver_min} {
        incr gap_rows
    }
}
puts "floorplan: $gap_rows port rows of [format %.1f [microns [expr {$gap - 2 * $side_halo}]]] um at the top of the north gap"
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [microns $side_halo] -halo_width_y [microns $halo] -row_min_width [microns $row_min]

# Signal layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Pins
proc ordered_ports {stems} {
    set names {}
    foreach stem $stems {
        set bits {}
        foreach port [[ord::get_db_block] getBTerms] {
            set name [$port getName]
            if {$name eq $stem} {
                lappend bits [list $name -1]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $stem} {
                lappend bits [list $name $bit]
            }
        }
        foreach bit [lsort -integer -index 1 $bits] {
            lappend names [lindex $bit 0]
        }
    }
    return $names
}

proc snap_to_track {layer_name position} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    return [expr {$origin + int(round(($position - $origin) / double($pitch))) * $pitch}]
}

# Spread ports along one edge from 'start' to 'end', alternating between two layers.
proc place_edge_pins {names edge start end layers die_width die_height} {
    set depth [dbu 0.192]
    set count [llength $names]
    set step [expr {($end - $start) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
        set along [snap_to_track $layer [expr {$start + ($index + 0.5) * $step}]]
        switch $edge {
            west  { set location [list [expr {$depth / 2}] $along]; set size [list $depth $width] }
            east  { set location [list [expr {$die_width - $depth / 2}] $along]; set size [list $depth $width] }
            north { set location [list $along [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
            -pin_size [list [microns [lindex $size 0]] [microns [lindex $size 1]]]
        incr index
    }
}

# West and east: transmit in the upper half of the logic band, receive in the lower, in slot and
# bit order from north to south, with the handshakes next to the middle.
set logic_bottom [expr {$south_y + $macro_height + $halo}]
set logic_top [expr {$north_y - $halo}]
set logic_middle [expr {($logic_bottom + $logic_top) / 2}]

set west_tx [ordered_ports {tl_tx_slot tl_tx_slot_valid tl_tx_valid tl_tx_ready
    tl_tx_crd_used_req tl_tx_crd_used_rsp tl_tx_crd_used_data
    tl_tx_crd_avail_req tl_tx_crd_avail_rsp tl_tx_crd_avail_data tl_link_up}]
set west_rx [ordered_ports {tl_rx_valid tl_rx_early tl_rx_commit tl_rx_cancel tl_rx_slot_valid
    tl_rx_crd_free_req tl_rx_crd_free_rsp tl_rx_crd_free_data tl_rx_slot}]
set east_tx [ordered_ports {am_tx_data am_tx_first am_tx_valid am_tx_ready}]
set east_rx [ordered_ports {am_rx_valid am_rx_first am_rx_corrected am_rx_fec_valid am_rx_fec_status am_rx_data}]

place_edge_pins $west_tx west $logic_top $logic_middle {M4 M6} $die_width $die_height
place_edge_pins $west_rx west $logic_middle $logic_bottom {M4 M6} $die_width $die_height
place_edge_pins $east_tx east $logic_top $logic_middle {M4 M6} $die_width $die_height
place_edge_pins $east_rx east $logic_middle $logic_bottom {M4 M6} $die_width $die_height

# North: clk over the middle of the gap, register write side and scan inputs to the west of it,
# read side and scan outputs to the east, on M7 and M5 in turn.
set north_west [ordered_ports {scan_in axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready
    axi_wdata axi_wstrb axi_bvalid axi_bready axi_bresp reg_rst_n reg_clk}]
set north_east [ordered_ports {rst_n scan_en axi_arvalid axi_arready axi_araddr
    axi_rvalid axi_rready axi_rdata axi_rresp scan_out}]
set north [concat $north_west clk $north_east]
set pitch [dbu 0.144]
set start [expr {$gap_center - ([llength $north_west] + 0.5) * $pitch}]
set end [expr {$start + [llength $north] * $pitch}]
if {[llength $north_west] % 2 == 0} {
    place_edge_pins $north north $start $end {M7 M5} $die_width $die_height
} else {
    place_edge_pins $north north $start $end {M5 M7} $die_width $die_height
}

set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}

report_utilization floorplan

write_db $results/2_1_floorplan.odb
