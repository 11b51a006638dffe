# ============================================================================
# global_route_setup.tcl
# Layer capacities, macro-pin antenna cells and repair
# ============================================================================

# ----------------------------------------------------------------------------
# Layer capacities
# ----------------------------------------------------------------------------
# Metal2 keeps a third of its tracks for the detailed router, which then
# spends far less time on the crowded cell pins; set here and not at the
# floorplan, because the placer would read them too and inflate the cells
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Antenna cells at the macros
# ----------------------------------------------------------------------------
# A diode stands beside every macro input and beside every gate that a macro
# output drives, ahead of routing, so that antenna repair after routing has
# little to add in the crowded pin channels
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round(12.0 * $dbu)}]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {block diode net x y name} {
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [string match *CLK* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        set x [$pin xMin]
        if {[$iterm isInputSignal]} {
            # Just outside the 10 um halo, on the macro's pin edge
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - $gap}]
            } else {
                set y [expr {[$box yMax] + $gap}]
            }
            add_diode $block $diode $net $x $y "antenna_macro_$count"
            incr count
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                set gate [$sink getInst]
                if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} {
                    continue
                }
                lassign [$gate getLocation] gx gy
                add_diode $block $diode $net $gx $gy "antenna_macro_$count"
                incr count
            }
        }
    }
}
utl::info FLW 941 "$count antenna cells at macro pins"

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source $::env(FLOW_SCRIPTS)/global_route_repair.tcl
