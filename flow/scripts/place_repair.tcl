# ============================================================================
# place_repair.tcl
# Supply connection, a second design repair and setup repair after placement
# ============================================================================

# The rules stored with the power grid join new buffers to VDD and VSS
global_connect

# The chains were stitched after the floorplan wrote its SDC copy, so the SDC
# is read again for its scan data exceptions to match
read_sdc $::env(FLOW_SDC)

# Wires are estimated from here on with the capacitance per layer and corner
# that sign-off extracted from run R15 (layer_rc.tcl): the platform's Metal5
# value is under half of it, and the slow corner's extraction is 12% above
# the typical one
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
estimate_parasitics -placement

# The flow's repair_design splits the wide fan-outs into trees of buffers and
# leaves the new nets unrepaired: on run R15's placement, a sg13g2_buf_2 of
# such a tree drove the bit of the elastic buffers' write data to seven
# macros in both combs over 0.57 pF, and 345 pins missed their slew or
# capacitance limit after it (A_DIN up to 4.58 ns against 0.6 ns). A second
# pass repairs them, 20% inside the limits: on R15's placement it left only
# the pad pins and four A_ADDR pins under 0.08 ns over, for 248 buffers and
# no loss of slack. Splitting every net over 400 um as well (run R19) put
# the repeaters on the macros' edges, on nets that cross the macros, and
# global routing no longer converged (12,232 congested cells after ten
# rounds, against 841 in R15).
repair_design -verbose -slew_margin 20 -cap_margin 20
global_connect

# repair_design leaves the wide select fan-outs as trees of single-strength
# buffers, which sizing and rebuffering shorten here, ahead of the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
global_connect
