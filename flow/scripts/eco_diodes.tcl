# ============================================================================
# eco_diodes.tcl
# A diode beside each gate that still breaks an antenna rule
# ============================================================================
# Each gate pin that check_antennas reports over its ratio gets a
# sg13g2_antennanp on its net at the gate pin's location, the detailed
# placer moves it to the nearest free site, and the router connects it.
# Sourced on a routed database with the fill cells removed; the caller
# legalizes and routes afterwards.

proc antenna_violations {report} {
    set pins {}
    set net ""
    set pin ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst term]} {
            set pin [list $net $inst $term]
        } elseif {[string match *(VIOLATED)* $line] && $pin ne ""} {
            lappend pins $pin
            set pin ""
        }
    }
    close $file
    return $pins
}

proc add_gate_diodes {block report} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set names {}
    set index 0
    foreach item [antenna_violations $report] {
        lassign $item net_name inst_name term
        set net  [$block findNet $net_name]
        set inst [$block findInst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL"} {
            error "eco_diodes: $report names $net_name or $inst_name, which the database lacks"
        }
        while {[$block findInst "eco_diode_$index"] ne "NULL"} {
            incr index
        }
        set name "eco_diode_$index"
        set cell [odb::dbInst_create $block $diode $name]
        [$cell findITerm A] connect $net
        # The diode starts at the gate pin itself. A macro's location is its
        # corner: in run R32 a diode for A_DIN[37] of g_ebuf[2] started at
        # the macro's corner, 490 um from the pin, and its wire took the pin
        # over its slew limit (0.631 ns against 0.595 ns at the slow corner)
        set iterm [$inst findITerm $term]
        if {$iterm eq "NULL"} {
            error "eco_diodes: $report names pin $inst_name/$term, which the database lacks"
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            error "eco_diodes: no location for pin $inst_name/$term"
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend names $name
    }
    return $names
}

proc remove_gate_diodes {block names} {
    foreach name $names {
        odb::dbInst_destroy [$block findInst $name]
    }
}
