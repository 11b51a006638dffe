# ============================================================================
# Makefile
# Norma-ASRC build from RTL to the sealed and filled GDS
# ============================================================================

# A tool that fails inside a pipe to tee fails its recipe too
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
LANES     ?= 2
VARIANT   ?= base

WORK_HOME = $(CURDIR)/build/flow
RESULTS   = $(WORK_HOME)/results/ihp-sg13g2/norma_asrc/$(VARIANT)
REPORTS   = $(WORK_HOME)/reports/ihp-sg13g2/norma_asrc/$(VARIANT)

# Database that the reports and checks read
ODB  ?= $(RESULTS)/3_5_place_dp.odb
GRID ?= full

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) LANES=$(LANES)

# ============================================================================
# Flow stages
# ============================================================================
# Each stage is redone when the content of its inputs changes, not their
# dates: stage_hash.py keeps a hash of each stage's inputs beside its
# results, touches kept results forward and removes stale ones before the
# flow runs, and records the hashes once it has passed.
.PHONY: synth floorplan place cts grt route finish final

LOGS  = $(WORK_HOME)/logs/ihp-sg13g2/norma_asrc/$(VARIANT)
STAGE = python3 flow/scripts/stage_hash.py --config flow/config.mk \
	--results $(RESULTS) --logs $(LOGS) --reports $(REPORTS) \
	--var "synth=LANES $(LANES) $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)"

# Each stage first brings the one before it up to date, so that a stage
# that the flow rebuilds on the way is recorded too
synth: macro-libs
floorplan: synth
place: floorplan
cts: place
grt: cts
route: grt
finish: route

synth floorplan place cts grt route:
	$(STAGE) refresh $@
	$(ORFS) $@
	$(STAGE) record $@

# ============================================================================
# Macro Liberty
# ============================================================================
# Run-time copies of the kit's SRAM Liberty with the read arcs from the BIST
# clock pins, which the flow, sign-off and the views read
MACRO_LIB_DIR   = build/kit
MACRO_LIB_FILES = $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(MACRO_LIB_DIR)/$(macro)_$(corner).lib))

.PHONY: macro-libs

macro-libs: $(MACRO_LIB_FILES)

$(MACRO_LIB_DIR)/%.lib: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/%.lib flow/scripts/macro_liberty.py
	mkdir -p $(MACRO_LIB_DIR)
	python3 flow/scripts/macro_liberty.py $< $@

# Capacitance of the decap cells that decap.tcl places (chip specification,
# section 15.1)
.PHONY: decap-capacitance

decap-capacitance:
	mkdir -p build/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit build/decap/
	cd build/decap && PDK=ihp-sg13g2 ngspice -b $(CURDIR)/scripts/decap_capacitance.sp | grep decap_

# ============================================================================
# Finishing with the routed ECO
# ============================================================================
# The finish stage repairs the routed database (eco.tcl) and writes it as
# 6_1_fill.odb, on which the flow's final report and GDS stream run. A kept
# 6_final.gds means that the stage's inputs are unchanged, because the
# refresh removes every result of a stale finish stage.
FINISH_GDS = $(RESULTS)/6_final.gds

finish:
	$(STAGE) refresh $@
	test -s $(FINISH_GDS) || $(MAKE) --no-print-directory $(FINISH_GDS)
	$(STAGE) record $@

$(FINISH_GDS):
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds

# ============================================================================
# Seal ring and fill
# ============================================================================
# The kit's seal ring and metal fill are added to the streamed GDS in its
# top cell. fill_metal.py adds finer metal tiles where the kit's left the
# local density short, and fill_activ.py fills Activ and GatPoly, because
# the kit's own step for them does not finish on a die of this size.
FINAL_GDS  = $(RESULTS)/7_final.gds
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DIE_SIDE   := $(shell sed -n 's/^export DIE_AREA *= *0 0 \([0-9.]*\) .*/\1/p' flow/config.mk)

final:
	$(STAGE) refresh $@
	$(MAKE) --no-print-directory finish
	test -s $(FINAL_GDS) || $(MAKE) --no-print-directory $(FINAL_GDS)
	$(STAGE) record $@

$(FINAL_GDS):
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
		-r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd input=$(RESULTS)/6_final.gds \
		-rd output=$(RESULTS)/7_1_sealed.gds -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) \
		2>&1 | tee $(LOGS)/7_1_seal.log
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
		-r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd output_file=$(RESULTS)/7_2_metal_fill.gds \
		-rd no_activ $(RESULTS)/7_1_sealed.gds 2>&1 | tee $(LOGS)/7_2_metal_fill.log
	klayout -zz -r flow/scripts/fill_metal.py -rd input=$(RESULTS)/7_2_metal_fill.gds \
		-rd output=$(RESULTS)/7_3_fine_fill.gds 2>&1 | tee $(LOGS)/7_3_fine_fill.log
	klayout -zz -r flow/scripts/fill_activ.py -rd input=$(RESULTS)/7_3_fine_fill.gds \
		-rd output=$@.tmp 2>&1 | tee $(LOGS)/7_4_activ_fill.log
	mv $@.tmp $@

# ============================================================================
# Sign-off
# ============================================================================
# Rebuilds every stage whose inputs changed, from an empty build folder
# too, and runs the sign-off command and the project's own checks. Each
# entry of OWN_CHECKS is a make target that fails on a miss.
OWN_CHECKS ?= check-gating-final check-floorplan-final power ir-drop sram-enables xcheck bist-netlist scan-chains top-layer antenna-gds

.PHONY: signoff signoff-run check-gating-final check-floorplan-final

signoff: final
	@passed=0; failed=0; \
	for step in signoff-run $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=

signoff-run:
	signoff run signoff/norma_asrc.toml --out build/signoff/full -j $(NUM_CORES) $(SIGNOFF_ARGS)

check-gating-final:
	python3 flow/scripts/gated_flops.py $(RESULTS)/6_final.v

check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan ODB=$(RESULTS)/6_final.odb GRID=full

# ============================================================================
# Pinout
# ============================================================================
# doc/pinout.csv is generated from the pad ring of the floorplan
.PHONY: pinout

pinout: floorplan
	PINOUT_ODB=$(RESULTS)/2_floorplan.odb PINOUT_CSV=doc/pinout.csv \
		openroad -no_splash -exit flow/scripts/pinout.tcl

# ============================================================================
# Cell counts for both lane counts
# ============================================================================
.PHONY: cell-count

cell-count:
	$(MAKE) synth VARIANT=lanes2 LANES=2
	$(MAKE) synth VARIANT=lanes3 LANES=3
	python3 flow/scripts/count_cells.py \
		--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
		$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib) \
		-- $(WORK_HOME)/reports/ihp-sg13g2/norma_asrc/lanes2/synth_stat.txt \
		$(WORK_HOME)/reports/ihp-sg13g2/norma_asrc/lanes3/synth_stat.txt

# ============================================================================
# Timing by clock group
# ============================================================================
.PHONY: timing-report

MODE ?= func

timing-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
		RUN_LOG_NAME_STEM=timing_$(MODE) TIMING_MODE=$(MODE) TIMING_ODB=$(ODB)

# ============================================================================
# Clock arrival by macro and clock
# ============================================================================
.PHONY: clock-report

clock-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl \
		RUN_LOG_NAME_STEM=clock_report CLOCK_ODB=$(ODB) CLOCK_CHAINS=$(SCAN_REPORT)

# ============================================================================
# Macro channels
# ============================================================================
# Tracks, nets and cells of each channel between facing macro pin edges, and
# the load and antenna need of the diodes placed at the macro pins. The
# parasitics are sign-off's slow-corner extraction of the same database.
.PHONY: channel-report

CHANNEL_SPEF  ?= build/signoff/full/parasitics/slow_1p08V_125C.spef
CHANNEL_BOXES ?=

channel-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/channel_report.tcl \
		RUN_LOG_NAME_STEM=channel_report CHANNEL_ODB=$(ODB) CHANNEL_SPEF=$(abspath $(CHANNEL_SPEF)) \
		CHANNEL_BOXES="$(CHANNEL_BOXES)" CHANNEL_SCRATCH=$(REPORTS)/channels

# ============================================================================
# Path, slow clock pins and insertion delay on sign-off's extraction
# ============================================================================
# One session a corner, each reading sign-off's SPEF of that corner. Names
# are given as patterns, because a '$$' would not survive the flow's make.
.PHONY: path-report

SIGNOFF_DIR ?= $(CURDIR)/build/signoff/full
PATHS_OUT   ?= $(REPORTS)
PATH_FROM   ?= u_core.u_regs.rec_rd_stream[2]*/Q
PATH_TO     ?= u_core.u_regs.lookup_recovery_far[12]*/D
SLEW_LIMIT  ?= 0.150
SKEW_FROM   ?= u_eb_writer
SKEW_TO     ?= u_core.u_pp_engine.g_ebuf*.u_ebuf.u_macro/A_CLK

SPEF_slow = slow_1p08V_125C
SPEF_typ  = typ_1p20V_25C
SPEF_fast = fast_1p32V_m40C

path-report:
	mkdir -p $(PATHS_OUT)
	$(foreach corner,slow typ fast,\
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/routed_report.tcl \
		RUN_LOG_NAME_STEM=path_report_$(corner) CORNERS=$(corner) REPORT_ODB=$(ODB) \
		REPORT_SPEF=$(SIGNOFF_DIR)/parasitics/$(SPEF_$(corner)).spef \
		REPORT_OUT=$(PATHS_OUT)/paths_$(corner).txt \
		PATH_FROM='$(PATH_FROM)' PATH_TO='$(PATH_TO)' SLEW_LIMIT=$(SLEW_LIMIT) \
		SKEW_FROM='$(SKEW_FROM)' SKEW_TO='$(SKEW_TO)' &&) true

# ============================================================================
# Layout picture
# ============================================================================
.PHONY: layout-image

IMAGE_SIZE ?= 1200

layout-image:
	mkdir -p $(REPORTS)
	LAYOUT_ODB=$(ODB) LAYOUT_SHAPES=$(REPORTS)/layout_shapes.json \
		openroad -python -no_splash -threads 1 flow/scripts/layout_shapes.py
	klayout -zz -r flow/scripts/layout_image.py -rd shapes=$(REPORTS)/layout_shapes.json \
		-rd png=$(REPORTS)/layout.png -rd size=$(IMAGE_SIZE)

# ============================================================================
# Checks through global placement
# ============================================================================
.PHONY: ci ci-function ci-gating ci-early ci-place check-floorplan signoff-early check-docs

# Each step runs even when an earlier one fails, and the last line counts them
CI_STEPS = ci-function ci-place ci-gating ci-early check-docs

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: macro-libs
	signoff run signoff/norma_asrc.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_function -j $(NUM_CORES)

# Every reStructuredText document parses with docutils without a message
check-docs:
	python3 flow/scripts/check_docs.py doc runs

# Share of flops behind clock gates, on the synthesized netlist
ci-gating:
	python3 flow/scripts/gated_flops.py $(RESULTS)/1_2_yosys.v

ci-early: macro-libs
	signoff run signoff/norma_asrc.toml --early $(RESULTS)/3_place.odb \
		--out build/signoff/ci_early -j $(NUM_CORES)

signoff-early:
	signoff run signoff/norma_asrc.toml --early $(ODB)

# Global placement leaves cells unlegalized, partly over the keep-out's
# blockage, so the checks read the detailed placement
ci-place: macro-libs
	$(ORFS) $(RESULTS)/3_place.odb
	$(MAKE) check-floorplan ODB=$(RESULTS)/3_place.odb GRID=floorplanning

# Each mode writes its report; a run that fails to write one fails the check
check-floorplan: macro-libs
	rm -f $(REPORTS)/check_placed.*.json
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
		RUN_LOG_NAME_STEM=check_placed_floorplan CHECK_MODE=floorplan \
		CHECK_ODB=$(RESULTS)/2_floorplan.odb CHECK_GRID=floorplanning || true
	for mode in flow func bist shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
			RUN_LOG_NAME_STEM=check_placed_$$mode CHECK_MODE=$$mode CHECK_ODB=$(ODB) CHECK_GRID=$(GRID) || true; \
	done
	python3 flow/scripts/check_floorplan.py --lanes $(LANES) --config flow/config.mk \
		--chains $(RESULTS)/scan_chains.json $(REPORTS)/check_placed.*.json

# ============================================================================
# Own sign-off scripts
# ============================================================================
.PHONY: power ir-drop sram-enables xcheck bist-netlist scan-chains top-layer own-checks

# The checks read the final netlist and database unless told otherwise. The
# synthesized netlist is checked with NETLIST=$(RESULTS)/1_2_yosys.v FINAL_ODB= SPEF=
NETLIST      ?= $(RESULTS)/6_final.v
FINAL_ODB    ?= $(RESULTS)/6_final.odb
POWER_CORNER ?= typ_1p20V_25C
SPEF         ?= build/signoff/full/parasitics/$(POWER_CORNER).spef
SCAN_REPORT  ?= $(RESULTS)/scan_chains.json
BIST_FAULT   ?=
OWN_DIR       = build/own/$(basename $(notdir $(NETLIST)))

power:
	python3 scripts/power.py --netlist $(NETLIST) --odb "$(FINAL_ODB)" --spef "$(SPEF)" \
		--corner $(POWER_CORNER) --out $(OWN_DIR)/power

# Both read the instance powers and macro counts of the last power run on
# the same netlist, and fail if there is none
ir-drop:
	python3 scripts/ir_drop.py --odb "$(FINAL_ODB)" --power $(OWN_DIR)/power/power.json --out $(OWN_DIR)/ir

sram-enables:
	python3 scripts/sram_enables.py --netlist $(NETLIST) --power $(OWN_DIR)/power/power.json \
		--out $(OWN_DIR)/sram

xcheck:
	python3 scripts/xcheck.py --netlist $(NETLIST) --out $(OWN_DIR)/xcheck

bist-netlist:
	python3 scripts/bist_netlist.py --netlist $(NETLIST) --fault "$(BIST_FAULT)" --out $(OWN_DIR)/bist

scan-chains:
	python3 scripts/scan_chains.py --netlist $(NETLIST) --report $(SCAN_REPORT) --out $(OWN_DIR)/scan

# Stands in for sign-off's top_layer item, which counts the ports on their
# bond pads as signal nets above Metal5
top-layer:
	openroad -python -no_splash -threads 1 scripts/top_layer.py --odb $(FINAL_ODB) \
		--limits signoff/norma_asrc.limits.toml

# Antenna ratios of the sealed and filled GDS with the macros' own metal and
# gates, a diode or driver counted only from the layer that joins it
# (scripts/antenna_gds.py gives the reason). Sign-off's antenna item reads
# the routed database, which sees a macro only through its LEF. A report is
# reused while the GDS and the deck copy are unchanged, so the check can
# run beside the sign-off step first. antenna-gds-cases runs it on planted
# cases (scripts/antenna_cases.py), where it must fail three of five.
PYTHON_EXE  ?= python3
ANTENNA_GDS ?= $(FINAL_GDS)
ANTENNA_DIR ?= $(OWN_DIR)/antenna

.PHONY: antenna-gds antenna-gds-cases

antenna-gds:
	$(PYTHON_EXE) scripts/antenna_gds.py --gds $(ANTENNA_GDS) --top norma_asrc \
		--work $(ANTENNA_DIR) --threads $(NUM_CORES)

antenna-gds-cases:
	mkdir -p build/antenna_cases
	$(PYTHON_EXE) scripts/antenna_cases.py build/antenna_cases/cases.gds
	$(PYTHON_EXE) scripts/antenna_gds.py --gds build/antenna_cases/cases.gds --top cases \
		--work build/antenna_cases --threads 1

# The project's own checks alone, on the final results
own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Hand-off views
# ============================================================================
# Built from the final results and the parasitics that sign-off extracted.
# The cmp stops the build unless sign-off read this very database.
# VIEWS_RESULTS and VIEWS_SIGNOFF may point at a kept run instead.
.PHONY: views

VIEWS_RESULTS ?= $(RESULTS)
VIEWS_SIGNOFF ?= build/signoff/full
VIEWS_THREADS ?= 2
VIEWS_DIR      = $(CURDIR)/build/views
VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_COMMIT  := $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- constraints || echo -modified)

# Largest difference of the model's port timing from flat timing, in ns:
# the hold uncertainty of the specification
VIEWS_TOLERANCE = 0.05

# Pads, standard cells and SRAMs of each corner, the files that sign-off
# reads. The pad library comes first and becomes the default library, whose
# 10 to 90% slew thresholds then apply to set_input_transition as they do
# to the board driver's slews.
KIT_LIBS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBS    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_MACROS := $(shell sed -n 's/^MACROS *= *//p' flow/config.mk)
corner_libs  = $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_$(2).lib $(CELL_LIBS)/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(VIEWS_MACROS),$(MACRO_LIB_DIR)/$(macro)_$(3).lib)
VIEWS_LIBS   = slow_1p08V_125C {$(call corner_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)} \
	typ_1p20V_25C {$(call corner_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)} \
	fast_1p32V_m40C {$(call corner_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)}

views: export VIEWS_DIR     := $(VIEWS_DIR)
views: export VIEWS_ODB     := $(VIEWS_RESULTS)/6_final.odb
views: export VIEWS_CORNERS := $(VIEWS_CORNERS)
views: export VIEWS_LIBS    := $(VIEWS_LIBS)

OPENROAD = openroad -no_splash -threads $(VIEWS_THREADS) -exit
STA      = sta -no_splash -threads $(VIEWS_THREADS) -exit

views: macro-libs
	rm -rf $(VIEWS_DIR)
	mkdir -p $(addprefix $(VIEWS_DIR)/,gds lef lib verilog spef sdc check)
	cp $(VIEWS_RESULTS)/7_final.gds $(VIEWS_DIR)/gds/norma_asrc.gds

	cmp $(VIEWS_SIGNOFF)/layout/final.odb $(VIEWS_RESULTS)/6_final.odb
	set -e; for corner in $(VIEWS_CORNERS); do \
		cp $(VIEWS_SIGNOFF)/parasitics/$$corner.spef $(VIEWS_DIR)/spef/norma_asrc_$$corner.spef; \
	done

	set -e; for mode in func bist shift; do \
		python3 flow/scripts/views_sdc.py --commit $(VIEWS_COMMIT) \
			constraints/$$mode.sdc $(VIEWS_DIR)/sdc/norma_asrc_$$mode.sdc; \
	done
	python3 flow/scripts/views_sdc.py --commit $(VIEWS_COMMIT) --drop set_driving_cell \
		constraints/func.sdc $(VIEWS_DIR)/check/func_model.sdc

	$(OPENROAD) flow/scripts/views_abstract.tcl 2>&1 | tee $(VIEWS_DIR)/check/abstract.log
	set -e; for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner VIEWS_SIDE=flat $(STA) flow/scripts/views_timing.tcl \
			2>&1 | tee $(VIEWS_DIR)/check/timing_flat_$$corner.log; \
		VIEWS_CORNER=$$corner $(OPENROAD) flow/scripts/views_model.tcl \
			2>&1 | tee $(VIEWS_DIR)/check/model_$$corner.log; \
		VIEWS_CORNER=$$corner VIEWS_SIDE=model $(STA) flow/scripts/views_timing.tcl \
			2>&1 | tee $(VIEWS_DIR)/check/timing_model_$$corner.log; \
	done

	klayout -b -r flow/scripts/views_gds.py -rd gds=$(VIEWS_DIR)/gds/norma_asrc.gds \
		-rd lef=$(VIEWS_DIR)/lef/norma_asrc.lef -rd side=$(DIE_SIDE) 2>&1 | tee $(VIEWS_DIR)/check/gds.log
	$(STA) flow/scripts/views_netlist.tcl 2>&1 | tee $(VIEWS_DIR)/check/netlist.log
	$(OPENROAD) flow/scripts/views_readback.tcl 2>&1 | tee $(VIEWS_DIR)/check/readback.log
	python3 flow/scripts/views_compare.py --check $(VIEWS_DIR)/check --tolerance $(VIEWS_TOLERANCE) \
		$(VIEWS_CORNERS) | tee $(VIEWS_DIR)/check/compare.txt
