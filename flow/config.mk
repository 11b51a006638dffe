# ============================================================================
# config.mk
# Flow settings of the Norma-ASRC chip
# ============================================================================

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = norma_asrc
export PLATFORM    = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# ============================================================================
# Synthesis
# ============================================================================
export LANES ?= 2

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = LANES $(LANES)

# ABC maps with the platform's speed script. With its area script the loop's
# 64-bit sums (work_next, work_sum in clk_recovery) came out as ripple carry
# chains of about 60 gates, 12.6 and 14.4 ns from register to register
# before placement (ABC buffers included, no wires, slow corner), and run
# R27 still missed setup on them by 0.69 ns after every repair. With the
# speed script the same paths take 6.3 and 6.8 ns, and the logic is 1.1%
# larger before ABC's buffers are removed (812,280 against 803,756 um2),
# which alone took the floorplan's utilization from 54.4% to 54.6%, over the
# 53% within 1.5 points that check_floorplan.py holds. The macro pins' shared
# tie cells (Floorplan below) take it back within (trial S1 in
# runs/runs.rst).
export ABC_AREA           = 0
export REMOVE_ABC_BUFFERS = 1

# Pads are never buffers, and the instantiated clock gate stays out of
# mapping and repair (the platform already bars sg13g2_slgcp_1)
export DONT_USE_CELLS += sg13g2_IOPad*

# ============================================================================
# Constraints and corners
# ============================================================================
# The flow times the functional clocks with test_mode and scan_en free, so
# shift paths get hold repair as well
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# The macros' Liberty is the run-time copy that the Makefile writes, with
# the read arcs from the BIST clock pins (flow/scripts/macro_liberty.py)
MACRO_LIBS = $(PROJECT_DIR)/build/kit
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(MACRO_LIBS)/$(macro)_typ_1p20V_25C.lib)

export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(MACRO_LIBS)/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(MACRO_LIBS)/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)

# Synthesis maps against the slow corner, where setup is judged
export LIB_FILES = $(SLOW_LIB_FILES)

export CORNERS = slow fast

# Every stage estimates wires with the capacitance per layer and corner that
# was fitted to sign-off's extraction. The platform's Metal5 value is less
# than half of the extracted one, so the trees and repairs before routing
# saw nets lighter than sign-off does.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# ============================================================================
# Floorplan
# ============================================================================
# Core sized for 53% utilization, (cell area + macro area) / core area, from
# the netlist that enters placement (ABC buffers removed, tie cells added,
# flops swapped for scan flops), LANES = 2:
#   macro area   12 x 784.48 x 191.34 + 2 x 702.83 x 136.97  1,993,770 um2
#   cell area    measured at the floorplan of the first full run  904,002 um2
#   core area    2,897,772 / 0.53                              5,467,494 um2
#   core side    2338.3 um: 4871 sites of 0.48 um across (2338.08) and 619
#                rows of 3.78 um up (2339.82)
# The outline is fixed; check_floorplan.py holds the present netlist to 53%
# within 1.5 points. The core origin sits on the site and track grid. Each
# side adds the seal ring and bond pad (140 um), the pad (180 um) and a 70 um
# band for the core ring and the pad connections.
export DIE_AREA  = 0 0 3118.50 3118.50
export CORE_AREA = 389.76 389.34 2727.84 2729.16

export MAKE_TRACKS = $(FLOW_SCRIPTS)/make_tracks.tcl

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/footprint.tcl
export DONT_BUFFER_PORTS   = 1

# Tie cells come from tie_cells.tcl, at the end of footprint.tcl: one for
# each standard-cell pin, as the flow's repair_tie_fanout gives, and one for
# up to TIE_MACRO_GROUP neighbouring constant pins of a macro within
# TIE_MACRO_SPAN um (the BIST port's pins of a polarity stand 11.24 um
# apart), where one for each of the 1,441 macro pins took 10,458 um2 in the
# channels
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_MACRO_GROUP        = 4
export TIE_MACRO_SPAN         = 40

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY = 0.60

# Timing-driven global placement is left off: on this netlist it leaves 9%
# more area in buffers of its own, with no supply connected, and the long
# paths are in the logic; repair after placement does the buffering
export GPL_TIMING_DRIVEN = 0

# Chains are stitched and the unit clock gates moved beside the core_clk
# root once the flops have places, ahead of repair
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_hooks.tcl

# Repair adds buffers whose supply pins nothing connects, and setup repair
# follows the design repair
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl

# Placement and the tree repair setup with margin, because routing and
# extraction lost 1.6 ns of the tree's slack in run R14 (long nets left with
# slow slews), most of which the routed ECO wins back
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN  = 0.05

# repair_timing strings single-fanout rebuffer cells in series on some paths
# (49 buf_1, 4.5 ns, on the loop's carry path in trial T12). Chains of this
# many or more are removed after each setup repair before routing
# (remove_chains.tcl); on T12's tree database that took setup from -1.39 to
# -0.58 ns with no other change.
export REBUFFER_CHAIN_MIN = 3

# Global placement can leave a cell deep in the north-east keep-out, which
# is 469 um (124 rows) high, so legalization may move cells that far
export DETAIL_PLACEMENT_ARGS = -max_displacement {500 500}

# ============================================================================
# Clock tree
# ============================================================================
# Liberty's fanout limit of 8 binds the tree as well, at the leaves and at
# the root
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE     = 100

# Repair runs in the hook, once the SDC has been read again over the built
# tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl

# ============================================================================
# Global route
# ============================================================================
# Layer capacities are set in this hook, and an sg13g2_antennanp is placed
# beside every macro input and every gate that a macro output drives
# (antenna_macro_N). check_antennas sees a macro only through its LEF, while
# the wire inside an SRAM from its pin to its gates counts towards the ratio
# as well, so a route that check_antennas passes can break the ratio in the
# GDS (make antenna-gds measures it there). The hook then repairs the nets
# that the diodes load, since OpenSTA counts each diode as fanout and the
# write mask and BIST data nets go over their slew limit with them. The
# flow's antenna repair at global route and the ECO's gate diodes add those
# that the routes still need.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_setup.tcl

# Thirty rounds left 11 overflows at the south-east corner of the west comb
# and in the band outside the core ring; a hundred clear them in 75 s
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# No timing repair at global route. Setup repair there stopped with a
# segmentation fault at its 200th iteration, twice at the same point
# (trials T1 and T3), and the ECO of the finish stage repairs setup and hold
# on the extracted routes.
export SKIP_INCREMENTAL_REPAIR = 1

# ============================================================================
# Detailed route
# ============================================================================
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap goes into the free rows ahead of detailed routing, up to the
# specification's budget of 1 nF, and the fill after routing holds no decap,
# because decap cells placed among the fill of a routed design broke Metal1
# spacing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_TARGET_FF      = 1000000
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ============================================================================
# Finishing
# ============================================================================
# Metal and Activ fill go into the streamed GDS with the seal ring, so the
# database carries none
export USE_FILL = 0

# ============================================================================
# ECO
# ============================================================================
# The finish stage runs the ECO on the routed database (eco.tcl and
# eco_repair.tcl): extraction, then ECO_ROUNDS rounds of repair of slew,
# capacitance, setup and hold on the extracted nets, legalization, a
# detailed route of the changed nets and extraction again, with a diode
# beside each gate left over its antenna ratio both before the last round
# and after it, and closing rounds for what the routed nets still miss. It
# reads its own extraction at the corners of sign-off's: capacitance scaled
# by 1.12 at the slow corner and 0.88 at the fast one, resistance as
# extracted
export ECO_CAP_SCALE = slow 1.12 fast 0.88
export ECO_ROUNDS    = 3

# Nets that the ECO buffers are estimated from Steiner trees until they are
# routed, and routed nets come out longer, so slew and capacitance are
# repaired to 20% inside their limits. Setup is repaired with placement's
# margin, which the routed loss of the repaired nets takes, and hold with the
# flow's
export ECO_SLEW_MARGIN  = 20
export ECO_CAP_MARGIN   = 20
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_MARGIN  = 0.05

# The ECO's repair adds no sg13g2_buf_1, whose 300 fF limit is the lowest of
# the buffers (sg13g2_buf_2: 600 fF). On R32's final database, of the 802
# drivers that extract over 150 fF at the slow corner, the 707 that their
# Steiner estimate puts over 100 fF came out 1.19 times the estimate at the
# median and 2.0 times at the 90th percentile (2.5 times on fanout11046, a
# sg13g2_buf_1 that the last round's fanout repair added: 346 fF routed,
# 140 fF estimated), so a buf_1 that the estimate holds within 20% of its
# limit can come back over it.
export ECO_DONT_USE = sg13g2_buf_1

# Closing rounds after the last gate diode pass, while a pin other than a
# pad's is over its slew or capacitance limit, or an endpoint below zero, on
# the routed extraction: buffers beside the drivers and far loads that it
# names, larger clock drivers and hold repair, then the route of those nets
# and gate diodes (eco_repair.tcl)
export ECO_CLOSING_ROUNDS = 2

# An endpoint below 0.01 ns for hold gets a sg13g2_dlygate4sd1_1 ahead of
# its pin if its setup slack is at least 1.0 ns (eco_repair.tcl). The
# threshold is above zero because the ECO's extraction and sign-off's read
# hold a few ps apart: in run R36 the ECO read u_core.u_pp_engine.w_addr[7]'s
# scan input at -0.002 ns and sign-off at -0.000207 ns, so an endpoint that
# the ECO reads just above zero can come out below it at sign-off.
export ECO_HOLD_CELL       = sg13g2_dlygate4sd1_1
export ECO_HOLD_CELL_SETUP = 1.0
export ECO_HOLD_CELL_BELOW = 0.01

# Legalization reach of every ECO placement step, in um across and up. The
# channel between the west column's g_ebuf[6] and g_ebuf[4] macros is full
# of logic from x = 450 to 1100 um, so a cell added there finds its nearest
# site at one end of that stretch, up to 330 um away (run R23). A cell that
# would go farther stops the step, and every move over ECO_MOVE_REPORT is
# named in the log.
export ECO_LEGALIZE_REACH = 350 100
export ECO_MOVE_REPORT    = 50

# Gate diode rounds of each pass, which stop early once no net is over its
# ratio. Run R31's last pass added 11, 3 and 1 diodes and left one net over
# (u_core.cf_bank[0] at a hold cell's input, 277.75 against 200 on Metal2),
# as sign-off found it too.
export ECO_DIODE_ROUNDS = 5

# A pin left over its slew limit farther than ECO_FAR_LOAD um from its
# driver gets a buffer beside it, driving the loads of its net within
# ECO_LOAD_SPAN um; every other miss a buffer beside its driver. A register
# clock pin over ECO_CLOCK_PIN_SLEW ns at the slow corner gets a larger
# driver (eco_repair.tcl gives the bound's reason).
export ECO_FAR_LOAD       = 150
export ECO_LOAD_SPAN      = 40
export ECO_CLOCK_PIN_SLEW = 0.20
