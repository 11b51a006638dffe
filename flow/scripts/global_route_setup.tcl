# ============================================================================
# global_route_setup.tcl
# Layer capacities of the global router, and diodes at the macro pins
# ============================================================================

# ----------------------------------------------------------------------------
# Layer capacities
# ----------------------------------------------------------------------------
# Metal2 keeps a third of its tracks for the detailed router, which then
# spends far less time on the crowded cell pins; set here and not at the
# floorplan, because the placer would read them too and inflate the cells.
#
# The horizontal layers carry every wire out of the macro channels, whose
# east mouths are the only way out of the west comb. With 0.50 on Metal3 and
# 0.15 on Metal5 the routes overflowed inside the CF0-CF1 channel and never
# converged (trials T8, T9: 500 congested cells after ten rounds, clock nets
# stripped of their rule after 55 to 64). 0.30 and 0.05 left 5 after ten
# rounds and converged (trial h2); Metal5 alone went to 95 and stopped there.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# ----------------------------------------------------------------------------
# Diodes at the macro pins
# ----------------------------------------------------------------------------
# An sg13g2_antennanp stands beside every input pin of every macro, clock
# and tied pins included, and beside every gate that a macro output drives,
# ahead of routing. check_antennas sees a macro only through its LEF, while
# the wire inside an SRAM from its pin to its gates counts towards the ratio
# as well, so a route that check_antennas passes can still break the rule
# in the GDS, where make antenna-gds measures it with a driver counted only
# from the metal that joins it. Repair after routing places diodes only
# where check_antennas finds a fault, and each new route puts such faults on
# other nets, so every pin gets a diode of its own.
#
# Each diode takes the free site nearest its pin, the row just outside the
# macro's halo first, and is locked there while the cells that it covers
# are legalized around it. Left to the legalizer with the other cells
# fixed, the diodes found free sites up to 72 um from their pins on run
# R46's tree stage database (1,610 of 4,862 over 20 um), since the rows along
# the macro pins are full, and such a diode can join its net on a higher
# metal than the pin. The diodes are named antenna_macro_N, which
# channel_report.tcl counts.

# Free-site search: rows tried for each diode, and sites tried each way
# along a row
set ::diode_rows  6
set ::diode_reach 40

proc diode_site_setup {block master} {
    array unset ::diode_row_segments
    array unset ::diode_row_orient
    array unset ::diode_taken
    set ::diode_site [[[lindex [$block getRows] 0] getSite] getWidth]
    set ::diode_width [expr {[$master getWidth] / $::diode_site}]
    set ys {}
    foreach row [$block getRows] {
        if {[[$row getSite] getWidth] != $::diode_site} {
            error "global_route_setup: rows of more than one site width"
        }
        set box [$row getBBox]
        lappend ::diode_row_segments([$box yMin]) [list [$box xMin] [$box xMax]]
        set ::diode_row_orient([$box yMin]) [$row getOrient]
        lappend ys [$box yMin]
    }
    set ::diode_row_ys [lsort -integer -unique $ys]
    # Sites of fixed cells are never free
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}
            && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
            mark_sites [$inst getBBox]
        }
    }
    # Halo boxes of the macros, which no diode may enter
    set ::diode_keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            lappend ::diode_keepouts [list \
                [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
}

proc mark_sites {box} {
    foreach y $::diode_row_ys {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            for {set i [expr {[$box xMin] / $::diode_site}]} \
                {$i * $::diode_site < [$box xMax]} {incr i} {
                set ::diode_taken($y,$i) 1
            }
        }
    }
}

# Whether a diode fits at site i of the row at y
proc diode_fits {y i} {
    set x0 [expr {$i * $::diode_site}]
    set x1 [expr {$x0 + $::diode_width * $::diode_site}]
    set inside 0
    foreach segment $::diode_row_segments($y) {
        lassign $segment s0 s1
        if {$x0 >= $s0 && $x1 <= $s1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    for {set k 0} {$k < $::diode_width} {incr k} {
        if {[info exists ::diode_taken($y,[expr {$i + $k}])]} {
            return 0
        }
    }
    return 1
}

# Nearest free site to (x, y) in the rows given, nearest first, as
# {cost y i}; cost is the Manhattan distance of the diode's centre
proc diode_nearest {x y rows} {
    set best ""
    set height [expr {[lindex $::diode_row_ys 1] - [lindex $::diode_row_ys 0]}]
    set centre [expr {$::diode_width * $::diode_site / 2}]
    set i0 [expr {round(double($x - $centre) / $::diode_site)}]
    foreach row_y $rows {
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} {
            break
        }
        for {set d 0} {$d <= $::diode_reach} {incr d} {
            set cost [expr {$dy + $d * $::diode_site}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
                break
            }
            foreach i [list [expr {$i0 - $d}] [expr {$i0 + $d}]] {
                if {[diode_fits $row_y $i]} {
                    set best [list $cost $row_y $i]
                    break
                }
            }
            if {$best ne "" && [lindex $best 0] == $cost} {
                break
            }
        }
    }
    return $best
}

# Rows outside the halo on one side of a macro, nearest first, or the rows
# nearest a gate on either side
proc rows_below {y} {
    set rows {}
    foreach row_y [lreverse $::diode_row_ys] {
        if {$row_y < $y} {
            lappend rows $row_y
        }
    }
    return $rows
}

proc rows_above {y} {
    set rows {}
    foreach row_y $::diode_row_ys {
        if {$row_y >= $y} {
            lappend rows $row_y
        }
    }
    return $rows
}

proc rows_near {y} {
    return [lsort -command [list row_distance $y] $::diode_row_ys]
}

proc row_distance {y a b} {
    return [expr {abs($a - $y) - abs($b - $y)}]
}

proc in_keepout {x0 y0 x1 y1} {
    foreach box $::diode_keepouts {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
            return 1
        }
    }
    return 0
}

proc add_macro_pin_diode {block master net x y rows} {
    set rows [lrange $rows 0 [expr {$::diode_rows - 1}]]
    # A row's sites inside a halo are taken before the search
    set site [diode_nearest $x $y $rows]
    if {$site eq ""} {
        error "global_route_setup: no free site within $::diode_reach sites of ($x, $y) in $::diode_rows rows"
    }
    lassign $site cost row_y i
    set name "antenna_macro_$::macro_diode_count"
    incr ::macro_diode_count
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    $inst setOrient $::diode_row_orient($row_y)
    $inst setLocation [expr {$i * $::diode_site}] $row_y
    $inst setPlacementStatus LOCKED
    mark_sites [$inst getBBox]
    return $inst
}

# Pins that need a diode beside them: every macro input and every cell input
# on a net that a macro output drives, as {iterm rows} lists, where rows are
# the rows to search, nearest first
proc diode_pins {block} {
    set pins {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set iterms {}
        foreach iterm [$macro getITerms] {
            lassign [$iterm getAvgXY] ok x y
            lappend iterms [list $x $iterm]
        }
        foreach item [lsort -integer -index 0 $iterms] {
            set iterm [lindex $item 1]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                error "global_route_setup: no location for [$macro getName]/[[$iterm getMTerm] getName]"
            }
            if {[$iterm isInputSignal]} {
                if {$y - [$box yMin] < [$box yMax] - $y} {
                    lappend pins [list $iterm [rows_below [$box yMin]]]
                } else {
                    lappend pins [list $iterm [rows_above [$box yMax]]]
                }
            } elseif {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    set gate [$sink getInst]
                    if {![$sink isInputSignal] || [[$gate getMaster] isBlock]
                        || [[$gate getMaster] getName] eq "sg13g2_antennanp"} {
                        continue
                    }
                    lassign [$sink getAvgXY] ok gx gy
                    if {!$ok} {
                        error "global_route_setup: no location for [$gate getName]/[[$sink getMTerm] getName]"
                    }
                    lappend pins [list $sink [rows_near $gy]]
                }
            }
        }
    }
    return $pins
}

# Distance in um from a pin to the nearest diode on its net, or -1
proc diode_distance {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok px py
    set best -1
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        set box [[$other getInst] getBBox]
        set dx [expr {max(0, [$box xMin] - $px, $px - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $py, $py - [$box yMax])}]
        set distance [expr {($dx + $dy) / double($dbu)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Legalization of the other cells around the locked diodes
proc diode_legalize {block} {
    set diodes {}
    foreach inst [$block getInsts] {
        if {[string match antenna_macro_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend diodes $inst
        }
    }
    detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
    foreach inst $diodes {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc macro_pin_diodes {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} {
        error "global_route_setup: no sg13g2_antennanp in the libraries"
    }
    set ::macro_diode_count 0
    diode_site_setup $block $master

    # Sites inside a macro's halo are taken
    set height [expr {[lindex $::diode_row_ys 1] - [lindex $::diode_row_ys 0]}]
    foreach box $::diode_keepouts {
        lassign $box x0 y0 x1 y1
        foreach y $::diode_row_ys {
            if {$y + $height > $y0 && $y < $y1} {
                for {set i [expr {$x0 / $::diode_site}]} {$i * $::diode_site < $x1} {incr i} {
                    set ::diode_taken($y,$i) 1
                }
            }
        }
    }

    # Cell locations before the diodes, to report what legalization moved
    array set before {}
    foreach inst [$block getInsts] {
        set before([$inst getName]) [$inst getLocation]
    }
    set cells_before [llength [$block getInsts]]

    # First pass: a diode for every pin
    set inputs 0
    set gates 0
    foreach item [diode_pins $block] {
        lassign $item iterm rows
        lassign [$iterm getAvgXY] ok x y
        add_macro_pin_diode $block $master [$iterm getNet] $x $y $rows
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr inputs
        } else {
            incr gates
        }
    }
    utl::info FLW 932 "$::macro_diode_count diodes at macro pins: $inputs beside macro inputs, $gates beside gates that macro outputs drive"
    global_connect
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    diode_legalize $block

    # The diodes load the nets that they stand on: with them, the tree
    # stage's database read 237 pins over their slew limit on the placement
    # estimate against 22 (19 of them pad pins, which are not buffered),
    # nearly all write mask and BIST data pins of the macros, and OpenSTA
    # counts each diode as fanout (run R46's tree stage database). Design
    # repair buffers those nets here, where the router still takes the new
    # nets with the rest: 377 buffers on 189 nets there.
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
    estimate_parasitics -placement
    repair_design_helper
    set added [expr {[llength [$block getInsts]] - $cells_before - $::macro_diode_count}]
    utl::info FLW 933 "design repair with the diodes: $added cells added"
    diode_legalize $block

    # Second pass: repair can put a buffer between a pin and its diode, so a
    # pin with no diode of its own net within 20 um gets one more
    set first $::macro_diode_count
    foreach item [diode_pins $block] {
        lassign $item iterm rows
        set distance [diode_distance $iterm]
        if {$distance < 0 || $distance > 20.0} {
            lassign [$iterm getAvgXY] ok x y
            add_macro_pin_diode $block $master [$iterm getNet] $x $y $rows
        }
    }
    utl::info FLW 934 "[expr {$::macro_diode_count - $first}] more diodes beside pins that design repair parted from theirs"
    if {$::macro_diode_count > $first} {
        global_connect
        diode_legalize $block
    }

    # Distance of each pin from the nearest diode of its net, and the moves
    # of the cells that were there before
    set far 0
    set worst 0
    set worst_name ""
    set count 0
    foreach item [diode_pins $block] {
        set iterm [lindex $item 0]
        set distance [diode_distance $iterm]
        incr count
        if {$distance < 0 || $distance > 20.0} {
            incr far
        }
        if {$distance < 0 || $distance > $worst} {
            set worst $distance
            set worst_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    utl::info FLW 935 [format "%d pins: the farthest from a diode of its net is %s at %.1f um (-1: none), %d farther than 20 um" \
        $count $worst_name $worst $far]

    set moved 0
    set longest 0
    set total 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists before($name)]} {
            continue
        }
        lassign $before($name) x0 y0
        lassign [$inst getLocation] x1 y1
        set move [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$move > 0} {
            incr moved
            incr total $move
            set longest [expr {max($longest, $move)}]
        }
    }
    utl::info FLW 936 [format "legalization moved %d other cells, %.1f um on average, at most %.1f um" \
        $moved [expr {$moved ? $total / double($moved * $dbu) : 0}] [expr {$longest / double($dbu)}]]
}

macro_pin_diodes
