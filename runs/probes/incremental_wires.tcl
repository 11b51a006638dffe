# ----------------------------------------------------------------------------
# incremental_wires.tcl
# Probe: does OpenROAD's incremental global route remove the detailed wires
# of the nets that it reroutes?
# ----------------------------------------------------------------------------
# From its second round on, the ECO's log reads "wires of 0 of N nets
# removed": the nets that the round changed hold no wire when the script
# looks for them after `global_route -end_incremental`. This probe reads a
# routed database, changes five sg13g2_buf_2 to sg13g2_buf_4 and moves five
# sg13g2_buf_1 by one site pitch (0.48 um) inside one incremental global
# route, and counts the wired nets of those cells before the edits, after
# them, and after `global_route -end_incremental`. It writes nothing back.
#
#   PROBE_ODB=build/flow/results/ihp-sg13g2/norma_asrc/base/6_final.odb \
#       openroad -threads 2 -exit runs/probes/incremental_wires.tcl
# ----------------------------------------------------------------------------

if {![info exists ::env(PROBE_ODB)] || ![file exists $::env(PROBE_ODB)]} {
    puts "probe: PROBE_ODB names no database"
    exit 1
}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5

proc wired {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

proc cell_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

set signal {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend signal $net
    }
}

# The first five buffers of each size whose output net is routed
set swapped {}
set moved {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2}} {
        continue
    }
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getWire] eq "NULL"} {
        continue
    }
    if {$master eq "sg13g2_buf_2" && [llength $swapped] < 5} {
        lappend swapped $inst
    } elseif {$master eq "sg13g2_buf_1" && [llength $moved] < 5} {
        lappend moved $inst
    }
    if {[llength $swapped] == 5 && [llength $moved] == 5} {
        break
    }
}
if {[llength $swapped] != 5 || [llength $moved] != 5} {
    puts "probe: fewer than five routed buffers of each size"
    exit 1
}
set swapped_nets [cell_nets $swapped]
set moved_nets [cell_nets $moved]
proc counts {label} {
    global signal swapped_nets moved_nets
    puts [format "probe: %-26s resized cells' nets wired %d of %d, moved cells' nets %d of %d, all signal nets %d of %d" \
        $label [wired $swapped_nets] [llength $swapped_nets] \
        [wired $moved_nets] [llength $moved_nets] [wired $signal] [llength $signal]]
}

counts "before the edits:"
global_route -start_incremental
set buf4 [[ord::get_db] findMaster sg13g2_buf_4]
set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
foreach inst $swapped {
    $inst swapMaster $buf4
}
foreach inst $moved {
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + $site}] [lindex $location 1]
}
counts "after the edits:"
global_route -end_incremental
counts "after -end_incremental:"
