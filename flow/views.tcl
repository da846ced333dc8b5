# Hand-off views of one revision's routed block
#
# VIEW_KIND abstract writes the abstract LEF and the pin order, sdc the constraints of the mode in
# VIEW_MODE as plain SDC, and liberty the timing model of the corner in VIEW_CORNER. Each corner
# gets a session of its own, because with both corners loaded the fast model takes the slow
# corner's clock-to-output times and hides hold misses at the next level.
# VIEW_EXTRA_SDC names files read after either mode's own constraints, such as B0's.

set platform $::env(FLOW_PLATFORM)
set results $::env(FLOW_RESULTS)
set views $::env(VIEWS_DIR)
set kind $::env(VIEW_KIND)
set extra_sdc [expr {[info exists ::env(VIEW_EXTRA_SDC)] ? $::env(VIEW_EXTRA_SDC) : ""}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set mode_sdc [dict get [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)] $mode]
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212
file mkdir $views $views/logs

# Liberty of one corner
set tag [dict get {ss SS ff FF} $corner]
set lib_dir $platform/lib/NLDM
define_corners $corner
foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/fakeram_256x128.lib

read_db $results/6_final.odb
set block [ord::get_db_block]

# Obstructions on layers of the types in $keep stay in the abstract at $path; the rest are taken
# out. Returns the names of the layers taken out. Fails where the file has no OBS section, or where
# a layer that the file obstructs is not in $types (a dict of layer name to type).
proc keep_obstructions {path types keep} {
    set source [open $path]
    set lines [split [read $source] "\n"]
    close $source
    set kept {}
    set dropped {}
    set in_obs 0
    set skip 0
    set seen_obs 0
    foreach line $lines {
        if {!$in_obs && [regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
            set seen_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
            set skip 0
        } elseif {$in_obs && [regexp {^\s*LAYER\M} $line]} {
            if {![regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
                error "views: $path has an obstruction line that is not read: $line"
            }
            if {![dict exists $types $layer]} {
                error "views: $path obstructs layer $layer, which the technology does not define"
            }
            set skip [expr {[dict get $types $layer] ni $keep}]
            if {$skip && $layer ni $dropped} {
                lappend dropped $layer
            }
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    if {!$seen_obs} {
        error "views: $path has no OBS section"
    }
    set target [open $path w]
    puts -nonewline $target [join $kept "\n"]
    close $target
    return $dropped
}

if {$kind eq "abstract"} {
    # Each layer in use is blocked whole, so the abstract holds the outline, the pins and the
    # obstructions of the routing and cut layers, which is what the next level's placer and router
    # keep off. The cells' Vt implant layers (LVTN, RVTN, SLVTN and their P twins) are taken out:
    # they obstruct no wiring, and their set follows the cells' Vt mix, which differs between
    # layouts of one outline. They stay in the GDS, which the next level's DRC reads.
    write_abstract_lef -bloat_occupied_layers $views/cxl_link.lef
    set layer_types {}
    foreach layer [[ord::get_db_tech] getLayers] {
        dict set layer_types [$layer getName] [$layer getType]
    }
    set dropped [keep_obstructions $views/cxl_link.lef $layer_types {ROUTING CUT}]
    puts "views: obstructions taken out of the abstract: [expr {[llength $dropped] ? [join $dropped {, }] : {none}}]"

    # Pin order of the signal pins: west and east from north to south, north from west to east.
    # The supplies are the M8 and M9 straps over the whole block.
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
                set layer [[$box getTechLayer] getName]
                set distances [list \
                    [list west [expr {$x - [$die xMin] / double($units)}]] \
                    [list east [expr {[$die xMax] / double($units) - $x}]] \
                    [list north [expr {[$die yMax] / double($units) - $y}]] \
                    [list south [expr {$y - [$die yMin] / double($units)}]]]
                set edge [lindex [lsort -real -index 1 $distances] 0 0]
                set along [expr {$edge in {west east} ? -$y : $x}]
                lappend rows [list $edge $along [$bterm getName] [$bterm getIoType] $layer $x $y]
            }
        }
    }
    set pins [open $views/cxl_link.pins.tsv w]
    puts $pins "# Generated by make views (flow/views.tcl) from the routed database"
    puts $pins "# edge\torder\tport\tdirection\tlayer\tx_um\ty_um"
    foreach edge {west north east south} {
        set order 0
        foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
            lassign $row edge along name direction layer x y
            puts $pins [format "%s\t%d\t%s\t%s\t%s\t%.3f\t%.3f" $edge $order $name [string tolower $direction] $layer $x $y]
            incr order
        }
    }
    close $pins

} elseif {$kind eq "sdc"} {
    # Constraints of one mode as plain SDC, with the port budgets resolved against the tree
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    foreach file $extra_sdc {
        read_sdc $file
    }
    write_sdc -no_timestamp $views/cxl_link_$mode.sdc
} else {
    # A file of the project that the constraints source is copied in line, so that its drive and
    # load are left out too. The 1.25 GHz grade's constraints source A0's this way.
    proc copy_without_drive {file filtered} {
        set source [open $file]
        set text [read $source]
        close $source
        foreach line [split $text "\n"] {
            if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file pathtype $sourced] eq "relative"} {
                if {![file isfile $sourced]} {
                    error "views: $file sources $sourced, which does not exist"
                }
                copy_without_drive $sourced $filtered
            } elseif {![regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
                puts $filtered $line
            }
        }
    }

    # The model is written from the functional constraints without the port drive and load, which
    # the next level sets itself, or every arc would carry the driving cell's delay. It serves scan
    # shift too, since the scan inputs' checks and the scan outputs' arcs do not depend on scan_en.
    read_spef $views/cxl_link_$corner.spef
    set model_sdc $views/logs/cxl_link_model_$corner.sdc
    set filtered [open $model_sdc w]
    foreach file [concat $::env(FLOW_SDC) $extra_sdc] {
        copy_without_drive $file $filtered
    }
    close $filtered
    set ::clock_tree_built 1
    read_sdc $model_sdc
    report_clock_properties
    write_timing_model -corner $corner -library_name cxl_link_$corner $views/cxl_link_$corner.lib
}
