# ============================================================================
# tie_cells.tcl
# Tie cells of the floorplan
# ============================================================================
# Sourced at the end of footprint.tcl, in place of the flow's
# repair_tie_fanout (SKIP_REPAIR_TIE_FANOUT = 1 in config.mk).
#
# Synthesis leaves one tie-high and one tie-low cell. Every standard-cell pin
# on them gets a tie cell of its own, as the flow's repair gives it. The
# macro pins on them (each SRAM's BIST port and delay pins, which the design
# holds constant) share one tie cell among up to TIE_MACRO_GROUP neighbouring
# pins of the same macro within TIE_MACRO_SPAN um, taken in their order
# along the macro's pin edge. One cell per macro pin put 1,441 tie cells in
# the macro channels. A tie cell for up to 32 pins of a macro (run R29's
# commit) drove nets across 350 um of the pin edge, whose far pins slewed
# 2 to 3.5 ns at the slow corner, which no repair takes on a tie net.

set block [ord::get_db_block]
set db    [ord::get_db]

# footprint.tcl is sourced inside a procedure of the flow, so the counter
# is kept in the global namespace
proc tie_name {block prefix} {
    while {[$block findInst "${prefix}_$::tie_index"] ne "NULL"
           || [$block findNet "${prefix}_${::tie_index}_net"] ne "NULL"} {
        incr ::tie_index
    }
    set name "${prefix}_$::tie_index"
    incr ::tie_index
    return $name
}

# A new tie cell of the master, driving the given pins on a net of its own
proc new_tie {block master port prefix iterms} {
    set name [tie_name $block $prefix]
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm $port] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}

# Pin position along the macro's edge, from the master's pin shapes
proc pin_key {iterm} {
    set box [[$iterm getMTerm] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Distance between two pins of one macro, in um
proc pin_span {iterm0 iterm1} {
    lassign [pin_key $iterm0] x0 y0
    lassign [pin_key $iterm1] x1 y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

set ::tie_index 0
set group $::env(TIE_MACRO_GROUP)
set span  $::env(TIE_MACRO_SPAN)
foreach {master_name port prefix} [list \
        {*}$::env(TIEHI_CELL_AND_PORT) tie_hi \
        {*}$::env(TIELO_CELL_AND_PORT) tie_lo] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 970 "no tie master $master_name"
    }
    set synth_ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend synth_ties $inst
        }
    }
    set cell_ties 0
    set macro_ties 0
    set macro_pins 0
    foreach tie $synth_ties {
        set out [$tie findITerm $port]
        set net [$out getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            utl::error FLW 971 "tie net [$net getName] reaches a port"
        }
        set macro_loads [dict create]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                dict lappend macro_loads [$inst getName] $iterm
            } else {
                new_tie $block $master $port $prefix [list $iterm]
                incr cell_ties
            }
        }
        dict for {macro iterms} $macro_loads {
            set sorted [lsort -command {apply {{a b} {
                lassign [pin_key $a] ax ay
                lassign [pin_key $b] bx by
                if {$ax != $bx} { return [expr {$ax < $bx ? -1 : 1}] }
                return [expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}]
            }}} $iterms]
            set run {}
            foreach iterm $sorted {
                if {[llength $run] > 0 && ([llength $run] >= $group
                        || [pin_span [lindex $run 0] $iterm] > $span)} {
                    new_tie $block $master $port $prefix $run
                    incr macro_ties
                    set run {}
                }
                lappend run $iterm
            }
            new_tie $block $master $port $prefix $run
            incr macro_ties
            incr macro_pins [llength $sorted]
        }
        # The synthesized tie cell is left without loads
        if {[llength [$net getITerms]] > 1} {
            utl::error FLW 972 "tie net [$net getName] still has loads"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
    utl::info FLW 973 "$master_name: $cell_ties tie cells for cell pins,\
        $macro_ties for $macro_pins macro pins"
}
