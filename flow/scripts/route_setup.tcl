# ============================================================================
# route_setup.tcl
# Antenna repair with a wider legalization reach
# ============================================================================

# repair_antennas legalizes the diodes that it adds with the detailed
# placer's default reach (240 um across, 100 rows). In the crowded macro
# channels five diodes found no site within it (DPL-0036, the ECO's first
# antenna round on run R15's database), and the stage stopped. Should the
# repair stop so, its diodes are legalized again with the reach of the other
# legalizations after the tree, and routing goes on. Diodes placed so do not
# count: the repair stopped before it routed them, and run R20 kept the same
# 67 nets over their ratio through five such rounds. eco_repair.tcl's gate
# diode rounds (eco_diodes.tcl) follow for what is left.
if {[info commands flow_repair_antennas] eq ""} {
    rename repair_antennas flow_repair_antennas
}
proc repair_antennas {args} {
    if {[catch {flow_repair_antennas {*}$args} result]} {
        utl::warn FLW 981 "antenna repair stopped ($result); its diodes legalized with a wider reach"
        detailed_placement -max_displacement {2000 400}
        check_placement -verbose
        return 1
    }
    return $result
}
