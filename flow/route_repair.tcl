# Routing repair: the few violations that the detailed router leaves are cleared by moving a cell
#
# The markers that the detailed router could not clear sat between the pin accesses of two
# cells in neighbouring rows, so routing the nets again gives the same result. We give the
# standard cells at each marker a site of padding on either side, legalise, and route again
# every net whose pins moved or that a marker names, up to three rounds. Any marker left
# fails the stage.

set input_db $::env(FLOW_RESULTS)/5_route.odb
source [file join [file dirname [info script]] setup.tcl]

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
        puts "route_repair: unparsed marker in $path"
        exit 1
    }
    return $markers
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report_path $results/5_route_drc.rpt
set markers [read_markers $report_path]
puts "route_repair: [llength $markers] markers after detailed routing"

set round 0
while {[llength $markers] > 0 && $round < 3} {
    incr round

    # Standard cells within a micron of each marker, on the nets that it names
    set cells {}
    set nets {}
    foreach marker $markers {
        lassign $marker names x0 y0 x1 y1
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                puts "route_repair: no net $name"
                exit 1
            }
            lappend nets $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                set box [$inst getBBox]
                if {[$box xMax] >= ($x0 - 1.0) * $units && [$box xMin] <= ($x1 + 1.0) * $units &&
                    [$box yMax] >= ($y0 - 1.0) * $units && [$box yMin] <= ($y1 + 1.0) * $units} {
                    lappend cells $inst
                }
            }
        }
    }
    set cells [lsort -unique $cells]
    puts "route_repair: round $round, cells [join [lmap inst $cells {$inst getName}] { }]"

    # Padding and legal placement
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    set_placement_padding -instances $cells -left 1 -right 1
    detailed_placement
    set_placement_padding -instances $cells -left 0 -right 0
    check_placement

    # Nets of every moved cell are routed again, with the nets that the markers name
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict get $before [$inst getName]] ne [$inst getLocation]} {
            incr moved
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
        }
    }
    set nets [lsort -unique $nets]
    puts "route_repair: round $round, $moved cells moved, [llength $nets] nets routed again"
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    set report_path $results/5_2_route_drc_$round.rpt
    detailed_route -output_drc $report_path -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set markers [read_markers $report_path]
    puts "route_repair: [llength $markers] markers after round $round"
}

if {[llength $markers] > 0} {
    puts "route_repair: [llength $markers] markers left"
    exit 1
}

check_antennas -report_file $results/5_2_route_antenna.rpt
write_db $results/5_2_route.odb
