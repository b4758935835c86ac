# ------------------------------------------------------------------
# Makefile    build of the rxe tile
# ------------------------------------------------------------------

include flow/config.mk
include tools/tools.mk

# A trial build loads its overrides from a file of its own
ifdef OVERRIDES
include $(OVERRIDES)
endif

LOGS    = $(BUILD)/logs
STAMPS  = $(BUILD)/stamps
REPORTS = $(BUILD)/reports

.PHONY: all synth floorplan pdn scan global_place detail_place place place_timing \
        place_image early early_place model start_log start_log_bad walk walk_bad capacity capacity_bad lanes lanes_bad reset_x equiv equiv_bad scan_shift scan_shift_bad \
        check_floorplan check_chains check_chains_routed check_pending integrity_bad check_sources check_scripts picture \
        handoff handoff_a0 handoff_b0 handoff_b1 handoff_c0 handoff_bad pin_table mem_views signoff ci clean FORCE
.DELETE_ON_ERROR:

all: place

# ==================================================================
# Stage inputs
# ==================================================================

# Each stage reruns when the content of its inputs or settings changes
stamp = scripts/stamp.sh $@

SYNTH_INPUTS   = $(SYNTH_SCRIPT) $(SDC_FILE) $(RTL_FILES) $(LIBS_SLOW) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
SYNTH_SETTINGS = $(DESIGN) $(LANES) $(THREADS) $(SYNTH_KEEP) $(SYNTH_DONT_USE) $(SYNTH_REGISTER_ARRAY_BITS) $(CLOCK_GATE) \
                 $(CLOCK_GATE_MIN) $(TIE_LOW) $(TIE_HIGH) $(SDC_MODE) $(TOOL_VERSIONS)

LAYOUT_INPUTS   = flow/load.tcl $(PNR_HOOKS) $(SDC_FILE) $(LIBS_SLOW) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
                  $(KIT)/setRC.tcl
LAYOUT_SETTINGS = $(DESIGN) $(THREADS) $(SITE) $(DONT_USE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(SDC_MODE) $(PNR_VERSION)

FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CELL_GROWTH) $(ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(MACRO_HALO) \
                     $(CHANNEL) $(CACHE_ROW_WIDTH) $(EAST_STRIP) $(CORNER_KEEP) \
                     $(COMMIT_BAND) $(INGRESS_STRIP) $(CSR_PIN_SPAN) $(LANE_DENSITY) $(TAP_CELL) \
                     $(TAP_DISTANCE) $(SCAN_TWINS)
PDN_SETTINGS       = $(MACRO_HALO) $(BUMP_PITCH) $(BUMP_PAD) $(BUMP_STRAPS)
PLACE_SETTINGS     = $(PLACE_DENSITY) $(PLACE_SEED) $(PLACE_DONT_USE) $(SCAN_CHAINS) $(SCAN_CLOCKS) \
                     $(SCAN_LOCKUP) $(SCAN_OUT_GATE) $(SCAN_ASYNC_INPUTS) \
                     $(SCAN_ENABLE_FANOUT) $(SCAN_ENABLE_LEAF) $(SCAN_ENABLE_BRANCH) $(SCAN_ENABLE_SPAN)

$(STAMPS)/synth: FORCE
	@$(stamp) $(SYNTH_INPUTS) -- "$(SYNTH_SETTINGS)"

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	@$(stamp) flow/floorplan.tcl $(BUILD)/1_synth.v $(LAYOUT_INPUTS) $(PIN_TABLE) -- "$(LAYOUT_SETTINGS) $(FLOORPLAN_SETTINGS) $(PIN_SIZES)"

$(STAMPS)/pdn: $(BUILD)/2_1_floorplan.odb FORCE
	@$(stamp) flow/pdn.tcl $(BUILD)/2_1_floorplan.odb $(LAYOUT_INPUTS) -- "$(LAYOUT_SETTINGS) $(PDN_SETTINGS)"

$(STAMPS)/scan: $(BUILD)/2_2_pdn.odb FORCE
	@$(stamp) flow/scan.tcl $(BUILD)/2_2_pdn.odb $(LAYOUT_INPUTS) -- "$(LAYOUT_SETTINGS) $(SCAN_TWINS)"

$(STAMPS)/global_place: $(BUILD)/2_3_scan.odb FORCE
	@$(stamp) flow/global_place.tcl flow/scan_stitch.tcl $(BUILD)/2_3_scan.odb $(LAYOUT_INPUTS) -- "$(LAYOUT_SETTINGS) $(PLACE_SETTINGS)"

$(STAMPS)/detail_place: $(BUILD)/3_1_global_place.odb FORCE
	@$(stamp) flow/detail_place.tcl $(BUILD)/3_1_global_place.odb $(LAYOUT_INPUTS) -- "$(LAYOUT_SETTINGS) $(PLACE_SLEW_MARGIN)"

$(STAMPS)/place_timing: $(BUILD)/3_2_detail_place.odb FORCE
	@$(stamp) flow/place_timing.tcl $(BUILD)/3_2_detail_place.odb $(LAYOUT_INPUTS) -- "$(LAYOUT_SETTINGS)"

$(STAMPS)/place_image: $(BUILD)/3_2_detail_place.odb FORCE
	@$(stamp) flow/image.tcl $(BUILD)/3_2_detail_place.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --

# Stages from the clock tree on read both corners, and may read other
# constraints than synthesis and placement; SDC_INCLUDES lists the files
# that those constraints source
ROUTE_SDC      ?= $(SDC_FILE)
ROUTE_ENV       = SDC_FILE=$(ROUTE_SDC)
ROUTE_INPUTS    = flow/load_corners.tcl $(PNR_HOOKS) $(ROUTE_SDC) $(SDC_INCLUDES) $(LIBS_SLOW) $(LIBS_FAST) $(TECH_LEF) \
                  $(CELL_LEFS) $(MACRO_LEFS) $(KIT)/setRC.tcl
ROUTE_SETTINGS  = $(DESIGN) $(THREADS) $(CORNERS) $(DONT_USE) $(SIGNAL_LAYERS) $(TRUNK_LAYERS) \
                  $(CLOCK_RC_LAYER) $(SDC_MODE) $(PNR_VERSION) $(HOLD_MARGIN) $(SLEW_MARGIN)
CTS_SETTINGS    = $(SCAN_ENABLE_LEAF) $(SCAN_ENABLE_SPAN) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_MEMORY_BUFFERS) $(CTS_MEMORY_FEEDS) $(CTS_CLUSTER_SIZE) \
                  $(CTS_CLUSTER_DIAMETER) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CLOCK_GATE_CELLS) \
                  $(CTL_CLOCK_INSERTION) $(CTL_PAD_BUFFER) $(CTL_PAD_TRIM) $(CTL_PAD_TRIM_COUNT) \
                  $(MACRO_HALO) $(CLOCK_NDR_WIDTH) $(CLOCK_NDR_SPACING) $(CTS_SETUP_MARGIN)
FINISH_SETTINGS = $(FILL_CELLS)

$(STAMPS)/cts: $(BUILD)/3_2_detail_place.odb FORCE
	@$(stamp) flow/cts.tcl $(BUILD)/3_2_detail_place.odb $(ROUTE_INPUTS) -- "$(ROUTE_SETTINGS) $(CTS_SETTINGS)"

$(STAMPS)/global_route: $(BUILD)/4_1_cts.odb FORCE
	@$(stamp) flow/global_route.tcl $(BUILD)/4_1_cts.odb $(ROUTE_INPUTS) -- "$(ROUTE_SETTINGS) $(ROUTE_ADJUSTMENT) \
	  $(GLOBAL_ROUTE_SETUP_REPAIR)"

$(STAMPS)/detail_route: $(BUILD)/5_1_global_route.odb FORCE
	@$(stamp) flow/detail_route.tcl $(BUILD)/5_1_global_route.odb $(ROUTE_INPUTS) $(KIT)/rcx_patterns.rules \
	  -- "$(ROUTE_SETTINGS) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(ROUTED_HOLD_MARGIN)"

$(STAMPS)/finish: $(BUILD)/5_2_detail_route.odb FORCE
	@$(stamp) flow/finish.tcl flow/extract.tcl $(BUILD)/5_2_detail_route.odb $(ROUTE_INPUTS) $(KIT)/rcx_patterns.rules \
	  -- "$(ROUTE_SETTINGS) $(FINISH_SETTINGS)"

# ==================================================================
# Synthesis
# ==================================================================

synth: $(BUILD)/1_synth.v

$(LOGS):
	@mkdir -p $@

$(BUILD)/1_synth.v: $(STAMPS)/synth | $(LOGS)
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1
	@python3 scripts/unit_cells.py $@ $(LIBS_SLOW) > $(REPORTS)/synth_units.txt
	@cat $(REPORTS)/synth_units.txt

# ==================================================================
# Floorplan, power grid and scan flops
# ==================================================================

floorplan: $(BUILD)/2_1_floorplan.odb
pdn:       $(BUILD)/2_2_pdn.odb
scan:      $(BUILD)/2_3_scan.odb

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan | $(LOGS)
	$(PNR_RUN) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log 2>&1
	@grep "^Outline\|^  " $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn | $(LOGS)
	$(PNR_RUN) flow/pdn.tcl > $(LOGS)/2_2_pdn.log 2>&1

$(BUILD)/2_3_scan.odb: $(STAMPS)/scan | $(LOGS)
	$(PNR_RUN) flow/scan.tcl > $(LOGS)/2_3_scan.log 2>&1

# ==================================================================
# Placement
# ==================================================================

global_place: $(BUILD)/3_1_global_place.odb
detail_place: $(BUILD)/3_2_detail_place.odb
place_timing: $(REPORTS)/3_3_place_timing.txt
place_image:  $(REPORTS)/3_2_detail_place.png
place:        place_timing place_image

$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place | $(LOGS)
	$(PNR_RUN) flow/global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1

$(BUILD)/3_2_detail_place.odb: $(STAMPS)/detail_place | $(LOGS)
	SLEW_MARGIN=$(PLACE_SLEW_MARGIN) $(PNR_RUN) flow/detail_place.tcl > $(LOGS)/3_2_detail_place.log 2>&1

$(REPORTS)/3_3_place_timing.txt: $(STAMPS)/place_timing | $(LOGS)
	$(PNR_RUN) flow/place_timing.tcl > $(LOGS)/3_3_place_timing.log 2>&1
	@python3 scripts/unit_cells.py $(BUILD)/3_2_detail_place.def $(LIBS_SLOW) > $(REPORTS)/3_3_place_units.txt
	@cat $@ $(REPORTS)/3_3_place_units.txt

$(REPORTS)/3_2_detail_place.png: $(STAMPS)/place_image | $(LOGS)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/3_2_detail_place.def IMAGE_PNG=$@ \
	  openroad -exit -no_init flow/image.tcl > $(LOGS)/3_2_image.log 2>&1

# ==================================================================
# Clock tree and routing
# ==================================================================

.PHONY: cts global_route detail_route finish gds route_image summary check_routed check_targets route

cts:          $(BUILD)/4_1_cts.odb
global_route: $(BUILD)/5_1_global_route.odb
detail_route: $(BUILD)/5_2_detail_route.odb
finish:       $(BUILD)/6_final.odb
gds:          $(BUILD)/6_final.gds
route_image:  $(REPORTS)/6_final.png
summary:      $(REPORTS)/6_final_summary.json
route:        finish gds route_image summary

$(BUILD)/4_1_cts.odb: $(STAMPS)/cts | $(LOGS)
	$(ROUTE_ENV) $(PNR_RUN) flow/cts.tcl > $(LOGS)/4_1_cts.log 2>&1
	@sed -n '1,10p' $(REPORTS)/4_1_cts.txt

$(BUILD)/5_1_global_route.odb: $(STAMPS)/global_route | $(LOGS)
	$(ROUTE_ENV) $(PNR_RUN) flow/global_route.tcl > $(LOGS)/5_1_global_route.log 2>&1
	@sed -n '1,8p' $(REPORTS)/5_1_global_route.txt

$(BUILD)/5_2_detail_route.odb: $(STAMPS)/detail_route | $(LOGS)
	$(ROUTE_ENV) HOLD_MARGIN=$(ROUTED_HOLD_MARGIN) $(PNR_RUN) flow/detail_route.tcl > $(LOGS)/5_2_detail_route.log 2>&1
	@cat $(REPORTS)/5_2_detail_route.txt

# The final DEF, netlist and SPEF come with the database
$(BUILD)/6_final.odb: $(STAMPS)/finish | $(LOGS)
	$(ROUTE_ENV) $(PNR_RUN) flow/finish.tcl > $(LOGS)/6_final.log 2>&1
	@sed -n '1,11p' $(REPORTS)/6_final.txt

# GDS: the routed DEF merged with the kit's cells and the memories' layouts
MEM_GDS_DIR  ?= build/mem
MEM_GDS       = $(foreach m,$(MACROS),$(MEM_GDS_DIR)/$(m).gds)
CELL_GDS      = $(foreach tag,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LAYOUT_TECH   = $(KIT)/KLayout/asap7.lyt

GDS_STREAM    = klayout -zz -r flow/gds.py -rd tech=$(LAYOUT_TECH) \
                  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" \
                  -rd layouts="$(abspath $(CELL_GDS) $(MEM_GDS))" -rd empty='^fakeram7_'

.PHONY: mem_gds

mem_gds: $(MEM_GDS)

$(MEM_GDS) &: mem/gen_macros.py
	$(MAKE) -C mem gds BUILD_DIR=$(abspath $(MEM_GDS_DIR))

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/gds.py $(MEM_GDS) | $(LOGS)
	$(GDS_STREAM) -rd def=$(BUILD)/6_final.def -rd out=$@ > $(LOGS)/6_gds.log 2>&1

$(REPORTS)/6_final.png: $(BUILD)/6_final.odb flow/image.tcl | $(LOGS)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/6_final.def IMAGE_PNG=$@ \
	  openroad -exit -no_init flow/image.tcl > $(LOGS)/6_image.log 2>&1

$(REPORTS)/6_final_summary.json: $(BUILD)/6_final.odb flow/summary.tcl | $(LOGS)
	SUMMARY_STAGE=6_final $(ROUTE_ENV) $(PNR_RUN) flow/summary.tcl > $(LOGS)/6_summary.log 2>&1
	@grep -A12 '^Stage' $(LOGS)/6_summary.log

# Routed design against the floorplan targets, utilization included
check_routed: $(BUILD)/6_final.odb
	python3 scripts/check_floorplan.py $(BUILD)/6_final.def $(FLOORPLAN_LEFS) --routed --pending signoff/pending

# The placed timing stage writes the unit counts beside its report
$(REPORTS)/3_3_place_units.txt: $(REPORTS)/3_3_place_timing.txt

# Routed outline, clock tree and SLVT share against their targets
check_targets: $(REPORTS)/6_final_summary.json $(REPORTS)/3_3_place_units.txt
	python3 scripts/check_targets.py --summary $< --units $(REPORTS)/3_3_place_units.txt --pending signoff/pending

# ==================================================================
# Hand-off views
# ==================================================================

# Each stepping's views come from its routed folder, which this target
# reads but never remakes: A0 is the flow's own, B0 the folder that the
# ECO of the routed A0 database writes, B1 the one that the ECO of the
# routed B0 database writes, and C0 the folder of the closing ECO of
# C0's own flow
HANDOFF   ?= $(BUILD)/handoff
STEPPINGS ?= a0 b0 b1 c0
A0_BUILD  ?= $(BUILD)
B0_BUILD  ?= $(BUILD)/b0
B1_BUILD  ?= $(BUILD)/b1
C0_ROUTED ?= $(BUILD)/c0/eco
A0_SDC    ?= $(SDC_FILE)
B0_SDC    ?= constraints/rxe_b0.sdc
B1_SDC    ?= constraints/rxe_b0.sdc
C0_SDC    ?= constraints/rxe_b0.sdc

handoff: $(foreach step,$(STEPPINGS),handoff_$(step))

handoff_a0:
	$(MAKE) -f handoff/handoff.mk STEP=a0 SOURCE=$(A0_BUILD) SDC=$(A0_SDC) OUT=$(HANDOFF)/a0

handoff_b0:
	$(MAKE) -f handoff/handoff.mk STEP=b0 SOURCE=$(B0_BUILD) SDC=$(B0_SDC) OUT=$(HANDOFF)/b0

handoff_b1:
	$(MAKE) -f handoff/handoff.mk STEP=b1 SOURCE=$(B1_BUILD) SDC=$(B1_SDC) OUT=$(HANDOFF)/b1

handoff_c0:
	$(MAKE) -f handoff/handoff.mk STEP=c0 SOURCE=$(C0_ROUTED) SDC=$(C0_SDC) OUT=$(HANDOFF)/c0

# The timing views' constraints on an SDC without driving cells, which
# must stop the view
handoff_bad:
	HANDOFF_SDC=tests/cases/handoff_no_driving_cell.sdc $(PNR_RUN) handoff/read_mode_bad.tcl

# The committed pin table, written again from the routed A0 design
PIN_RUN ?= R12

pin_table: $(BUILD)/6_final.def
	python3 scripts/pin_table.py $< --run $(PIN_RUN) -o doc/pin_order.csv

# Memory views generated afresh beside the committed ones, which the
# sign-off compares
MEM_VIEWS_DIR ?= build/mem/views

mem_views:
	@mkdir -p $(MEM_VIEWS_DIR)
	cd mem && python3 gen_macros.py --views $(abspath $(MEM_VIEWS_DIR))

# ==================================================================
# B0 stepping: hold and slew ECO on the routed A0 design
# ==================================================================

.PHONY: eco eco_check eco_bad equiv_b0 equiv_b0_bad

# A0's routed design and the sign-off's parasitics of it; B0 is written
# beside them and keeps A0's file names
ECO_INPUT    ?= $(BUILD)
ECO_OUTPUT   ?= $(ECO_INPUT)/b0
ECO_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
ECO_SDC       = constraints/rxe_b0.sdc

# The stepping the ECO makes and the one it starts from, as the reports
# name them
ECO_BEFORE   ?= A0
ECO_AFTER    ?= B0
ECO_NAME      = $(shell echo $(ECO_AFTER) | tr A-Z a-z)

# Sign-off corners behind the flow's slow and fast ones
ECO_SPEF_CORNERS = SS FF
ECO_SPEF         = $(foreach corner,$(ECO_SPEF_CORNERS),$(ECO_SPEF_DIR)/$(corner).spef)

# Hold is repaired 8 ps past the SDC's 10 ps, because the flow's session
# picks the input budgets' reference register with both corners loaded,
# and on R10 read port paths 6 ps better than sign-off does at the fast
# corner alone. Data nets aim 10% under the SDC's 120 ps. Scan enable
# drivers grow through these sizes until they do, and one that misses at
# the largest is copied, up to the given number of copies in all.
ECO_HOLD_MARGIN    = 8
ECO_SLEW_LIMIT     = 120
ECO_SLEW_MARGIN    = 10
ECO_ENABLE_SIZES   = BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
ECO_ENABLE_COPIES  = 64
ECO_BUFFER_PERCENT = 3

# Hold padding of the short ends alone, off for B0 and asked for by C0's
# closing ECO
ECO_HOLD_MISSED_ONLY ?= 0
ECO_HOLD_REMOVE_SLACK ?=

# Buffers added by the repair that still drive a pin over the limit on the
# extracted wires grow one size a round
ECO_SLEW_SIZES     = BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f
ECO_SLEW_ROUNDS    = 3
ECO_SETTINGS       = $(ECO_SPEF_CORNERS) $(ECO_HOLD_MARGIN) $(ECO_SLEW_LIMIT) $(ECO_SLEW_MARGIN) $(ECO_ENABLE_SIZES) \
                     $(ECO_ENABLE_COPIES) $(ECO_BUFFER_PERCENT) $(ECO_SLEW_SIZES) $(ECO_SLEW_ROUNDS) $(FILL_CELLS) \
                     missed=$(ECO_HOLD_MISSED_ONLY) remove=$(ECO_HOLD_REMOVE_SLACK)

eco: $(ECO_OUTPUT)/6_final.gds

$(ECO_OUTPUT)/stamps/eco: FORCE
	@$(stamp) eco/eco.tcl eco/misses.tcl $(ECO_HOOKS) $(ECO_SDC) $(ECO_INPUT)/6_final.odb $(ECO_SPEF) $(ROUTE_INPUTS) \
	  -- "$(ROUTE_SETTINGS) $(ECO_SETTINGS)"

# The B0 database comes with its DEF, netlist and SPEF
$(ECO_OUTPUT)/6_final.odb: $(ECO_OUTPUT)/stamps/eco
	@mkdir -p $(ECO_OUTPUT)/logs
	SDC_FILE=$(ECO_SDC) ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT=$(ECO_OUTPUT) ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
	  ECO_BEFORE=$(ECO_BEFORE) ECO_AFTER=$(ECO_AFTER) \
	  ECO_SPEF_CORNERS="$(ECO_SPEF_CORNERS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_ENABLE_SIZES="$(ECO_ENABLE_SIZES)" \
	  ECO_ENABLE_COPIES=$(ECO_ENABLE_COPIES) ECO_BUFFER_PERCENT=$(ECO_BUFFER_PERCENT) \
	  ECO_SLEW_SIZES="$(ECO_SLEW_SIZES)" ECO_SLEW_ROUNDS=$(ECO_SLEW_ROUNDS) \
	  ECO_HOLD_MISSED_ONLY=$(ECO_HOLD_MISSED_ONLY) ECO_HOLD_REMOVE_SLACK="$(ECO_HOLD_REMOVE_SLACK)" \
	  $(PNR_RUN) eco/eco.tcl > $(ECO_OUTPUT)/logs/$(ECO_NAME)_eco.log 2>&1
	@cat $(ECO_OUTPUT)/reports/$(ECO_NAME)_eco.txt

$(ECO_OUTPUT)/6_final.gds: $(ECO_OUTPUT)/6_final.odb flow/gds.py $(MEM_GDS)
	$(GDS_STREAM) -rd def=$(ECO_OUTPUT)/6_final.def -rd out=$@ > $(ECO_OUTPUT)/logs/6_gds.log 2>&1

# Added, moved and resized cells, flops, hold buffers and SLVT of B0
# against A0; the rows of any miss are written for signoff/pending
ECO_LEFS = $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))
ECO_CHECK = python3 scripts/check_eco.py $(ECO_LEFS) --fill $(FILL_CELLS) --tap $(TAP_CELL)

eco_check: $(ECO_OUTPUT)/6_final.odb
	$(ECO_CHECK) $(ECO_INPUT)/6_final.def $(ECO_OUTPUT)/6_final.def --pending-rows $(ECO_OUTPUT)/reports/eco_pending.txt

# A B0 with a new flop, too many buffers and a resized cell must fail
eco_bad:
	@mkdir -p $(BUILD)/checks; status=0; $(ECO_CHECK) tests/cases/eco_a0.def tests/cases/eco_b0_bad.def > $(BUILD)/checks/eco_bad.out 2>&1 || status=$$?; \
	cat $(BUILD)/checks/eco_bad.out; \
	if [ $$status -ne 0 ] && grep -q "FAIL  added_flops" $(BUILD)/checks/eco_bad.out \
	   && grep -q "FAIL  hold_buffer_area" $(BUILD)/checks/eco_bad.out; then \
	  echo "eco_bad: the added flop and the hold-buffer area were found"; \
	else echo "eco_bad: expected the planted faults to fail"; exit 1; fi

# B0's netlist against A0's, register by register with scan, and a copy
# whose reserved cpl_data[63] is driven high, which must not pass
equiv_b0: $(ECO_OUTPUT)/6_final.odb
	$(EQUIV_NETLISTS_RUN) $(ECO_INPUT)/6_final.v $(ECO_OUTPUT)/6_final.v $(ECO_OUTPUT)/equiv

equiv_b0_bad: $(ECO_OUTPUT)/6_final.odb
	@status=0; $(EQUIV_NETLISTS_RUN) $(ECO_INPUT)/6_final.v $(ECO_OUTPUT)/6_final.v \
	  $(ECO_OUTPUT)/equiv_bad --fault || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv_b0_bad: the planted fault was found (counterexample)"; \
	else echo "equiv_b0_bad: expected a counterexample (exit 1) on the faulty copy, got exit $$status"; exit 1; fi

# ==================================================================
# B1 stepping: bubble rules by functional ECO on the routed B0 design
# ==================================================================

# B1's RTL and testbench are A0's with the patches of eco/ applied, in a
# copy under the build folder, so A0 and B0 build from unchanged files
B1_OUTPUT   ?= $(ECO_INPUT)/b1
B1_SRC      ?= $(B1_OUTPUT)/src
B1_PATCHES   = $(sort $(wildcard eco/b1_*.patch))
B1_COPIED    = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh))

.PHONY: b1_src

b1_src: $(B1_SRC)/rtl/rxe.sv

$(B1_OUTPUT)/stamps/src: FORCE
	@$(stamp) scripts/b1_src.sh $(B1_PATCHES) $(B1_COPIED) --

$(B1_SRC)/rtl/rxe.sv: $(B1_OUTPUT)/stamps/src
	bash scripts/b1_src.sh $(B1_SRC)

# The frozen exceptions of B1's sign-off against the cells that its ECO
# removed, and a stale list that must fail
.PHONY: check_frozen_except frozen_except_bad

check_frozen_except:
	python3 scripts/frozen_except.py $(B1_OUTPUT)/reports/b1_eco.txt signoff/$(DESIGN)_b1.toml

frozen_except_bad:
	@if python3 scripts/frozen_except.py tests/cases/frozen_except_report.txt tests/cases/frozen_except_stale.toml; then \
	  echo "frozen_except_bad: the stale list was not found"; exit 1; \
	else echo "frozen_except_bad: the stale list was found"; fi

# The ECO, its proofs and the B1 benches
-include eco/b1.mk
-include tb/b1.mk

# ==================================================================
# C0 stepping: base-layer respin for the header limit
# ==================================================================

-include c0/c0.mk

# ==================================================================
# Checks
# ==================================================================

# Constraints against the limits, on the synthesized netlist and on the
# placed design with its taps
early: $(BUILD)/1_synth.v
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/1_synth.v

early_place: $(BUILD)/3_2_detail_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_2_detail_place.def

model:
	bash model/check.sh

# Final netlist against the RTL, with the memories compared at their
# pins and scan held off
EQUIV_NETLIST ?= $(BUILD)/6_final.v
EQUIV_DIR     ?= $(BUILD)/equiv

$(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

equiv: $(EQUIV_NETLIST)
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR)

# The same check on a copy whose reserved cpl_data[63] is driven high must
# end in a counterexample (exit 1); no answer within the budget is not a
# catch. It runs outside CI, since it took from 2 to over 10 minutes.
equiv_bad: $(EQUIV_NETLIST)
	@status=0; $(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR)_bad --fault || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equiv_bad: the planted fault was found (counterexample)"; \
	else echo "equiv_bad: expected a counterexample (exit 1) on the faulty copy, got exit $$status"; exit 1; fi

# Workload run with every missed start logged by cause, and a run whose
# write ports stall in a window, which must lose starts
start_log:
	bash tb/start_log.sh --out $(BUILD)/start_log

start_log_bad:
	bash tb/start_log.sh --out $(BUILD)/start_log_bad --case tests/cases/start_rate_stalls.sv

# Data walks from a one-block buffer into one whose first block ends in
# all ones in its low 12 bits, and a case whose walks never cross
walk:
	bash tb/walk.sh --out $(BUILD)/walk

walk_bad:
	bash tb/walk.sh --out $(BUILD)/walk_bad --case tests/cases/walk_short_tail.sv

# Capacity case of bank 0 at the built lane count, and a case that stocks
# one round only
capacity:
	bash tb/capacity.sh --out $(BUILD)/capacity

capacity_bad:
	bash tb/capacity.sh --out $(BUILD)/capacity_bad --case tests/cases/capacity_one_round.sv

# Every bench run at three and four lanes (outside CI), and a case whose
# lane count is not applied
lanes:
	bash tb/lanes.sh --lanes 3 --out $(BUILD)/lanes3
	bash tb/lanes.sh --lanes 4 --out $(BUILD)/lanes4

lanes_bad:
	bash tb/lanes.sh --lanes 3 --out $(BUILD)/lanes_bad --case tests/cases/lanes_not_applied.sv

# Four-state run from unknown inputs through both resets
reset_x:
	bash scripts/reset_x.sh --out $(BUILD)/reset_x

# Every scan chain shifted through the placed netlist, and through a copy
# with two scan inputs swapped, which must show as mismatched bits
SHIFT_STAGE ?= $(BUILD)/3_2_detail_place

scan_shift: $(SHIFT_STAGE).odb
	PNR_RUN="$(PNR_RUN)" bash scripts/scan_shift.sh --stage $(SHIFT_STAGE) --out $(BUILD)/scan_shift

scan_shift_bad: $(SHIFT_STAGE).odb
	@PNR_RUN="$(PNR_RUN)" bash scripts/scan_shift.sh --stage $(SHIFT_STAGE) --out $(BUILD)/scan_shift_bad --swap \
	  > $(BUILD)/scan_shift_bad.log 2>&1; status=$$?; cat $(BUILD)/scan_shift_bad.log; \
	if [ $$status -ne 0 ] && grep -q "mismatched bits" $(BUILD)/scan_shift_bad.log; then \
	  echo "scan_shift_bad: the swapped scan inputs were found"; \
	else echo "scan_shift_bad: expected mismatched bits, got exit $$status"; exit 1; fi

# ==================================================================
# Project checks
# ==================================================================

FLOORPLAN_LEFS = $(foreach lef,$(MACRO_LEFS) $(CELL_LEFS),--lef $(lef))

# Placed design against the floorplan and scan targets
check_floorplan: $(BUILD)/3_2_detail_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/3_2_detail_place.def $(FLOORPLAN_LEFS)

# Macros and bump pads of a design against those of a reference DEF
.PHONY: check_floorplan_reference floorplan_reference_bad

FLOORPLAN_CHECKED   ?= $(BUILD)/6_final.def
FLOORPLAN_REFERENCE ?= $(BUILD)/6_final.def
FLOORPLAN_PLANTED    = $(BUILD)/checks/floorplan_reference_bad

check_floorplan_reference:
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECKED) $(FLOORPLAN_LEFS) --reference $(FLOORPLAN_REFERENCE)

# A copy of the reference with a staging macro moved, two cache macros
# swapped, one macro flipped and one bump pad moved must fail on each
floorplan_reference_bad:
	@mkdir -p $(BUILD)/checks
	python3 scripts/plant_def.py $(FLOORPLAN_REFERENCE) $(FLOORPLAN_PLANTED).def $(FLOORPLAN_LEFS) \
	  --faults $(FLOORPLAN_PLANTED).faults
	@status=0; python3 scripts/check_floorplan.py $(FLOORPLAN_PLANTED).def $(FLOORPLAN_LEFS) \
	  --reference $(FLOORPLAN_REFERENCE) > $(FLOORPLAN_PLANTED).out 2>&1 || status=$$?; \
	grep -v '^PASS' $(FLOORPLAN_PLANTED).out; missing=0; \
	while read -r row text; do \
	  grep -F -- "$$text" $(FLOORPLAN_PLANTED).out | grep -q "^FAIL  $$row " \
	    || { echo "not found: $$row $$text"; missing=$$((missing + 1)); }; \
	done < $(FLOORPLAN_PLANTED).faults; \
	if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then \
	  echo "floorplan_reference_bad: the moved staging macro, the swapped cache macros, the flipped macro and the moved bump pad were found"; \
	else echo "floorplan_reference_bad: expected a failure naming every planted fault, $$missing not named"; exit 1; fi

# Scan chains traced through the placed and the routed design
check_chains: $(BUILD)/3_2_detail_place.odb
	python3 scripts/check_chains.py $(BUILD)/3_2_detail_place.def $(FLOORPLAN_LEFS) --chains $(SCAN_CHAINS)

check_chains_routed: $(BUILD)/6_final.odb
	python3 scripts/check_chains.py $(BUILD)/6_final.def $(FLOORPLAN_LEFS) --chains $(SCAN_CHAINS)

# Unconstrained endpoints, unmatched constraints, macros, supplies and
# wires of the routed design
$(REPORTS)/6_final_integrity.txt: $(BUILD)/6_final.odb flow/integrity.tcl $(ROUTE_SDC) | $(LOGS)
	INTEGRITY_STAGE=$(BUILD)/6_final.odb INTEGRITY_REPORT=$@ \
	  $(ROUTE_ENV) $(PNR_RUN) flow/integrity.tcl > $(LOGS)/6_integrity.log 2>&1

# The sign-off feed points against the bump pads of the routed design,
# and a copy with one point moved, which must differ
# B0 keeps A0's bump pads, so both configurations are checked against A0's DEF
check_sources: $(BUILD)/6_final.odb
	python3 scripts/bump_sources.py $(BUILD)/6_final.def --check signoff/$(DESIGN).toml
	python3 scripts/bump_sources.py $(BUILD)/6_final.def --check signoff/$(DESIGN)_b0.toml
	python3 scripts/bump_sources.py $(BUILD)/6_final.def --check signoff/$(DESIGN)_b1.toml
	@if python3 scripts/bump_sources.py $(BUILD)/6_final.def --check tests/cases/power_sources_stale.toml; then \
	  echo "check_sources: the moved feed point was not found"; exit 1; \
	else echo "check_sources: the moved feed point was found"; fi

# Own figures against the open items
check_pending: $(REPORTS)/3_3_place_timing.txt $(REPORTS)/6_final.txt $(REPORTS)/6_final_integrity.txt
	python3 scripts/check_pending.py --report $(REPORTS)/3_3_place_timing.txt \
	  --routed $(REPORTS)/6_final.txt --integrity $(REPORTS)/6_final_integrity.txt --pending signoff/pending

# The same count with a constraint on a missing port and one net's wire
# dropped must show both
integrity_bad: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/checks
	INTEGRITY_STAGE=$(BUILD)/6_final.odb INTEGRITY_REPORT=$(BUILD)/checks/integrity_bad.txt \
	  INTEGRITY_SDC=tests/cases/unmatched_constraint.sdc INTEGRITY_STRIP=rx_tready \
	  $(PNR_RUN) flow/integrity.tcl > $(LOGS)/integrity_bad.log 2>&1
	@status=0; python3 scripts/check_pending.py --report $(REPORTS)/3_3_place_timing.txt \
	  --integrity $(BUILD)/checks/integrity_bad.txt --pending signoff/pending > $(BUILD)/checks/integrity_bad.out || status=$$?; \
	cat $(BUILD)/checks/integrity_bad.out; \
	if [ $$status -ne 0 ] && grep -q "FAIL  unmatched_constraints    1" $(BUILD)/checks/integrity_bad.out \
	   && grep -q "FAIL  unrouted_nets            1" $(BUILD)/checks/integrity_bad.out; then \
	  echo "integrity_bad: the unmatched constraint and the unrouted net were found"; \
	else echo "integrity_bad: expected both planted faults to fail"; exit 1; fi

# Each own check fails on its bad input
check_scripts:
	bash tests/run_checks.sh

# Small routed picture for the README, written into runs/, with cells
# coloured by unit, macros, pins and bump pads, and no wires
picture: $(BUILD)/6_final.odb flow/picture.py | $(LOGS)
	klayout -zz -r flow/picture.py -rd def=$(BUILD)/6_final.def -rd out=runs/rxe_layout.png \
	  -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" > $(LOGS)/6_picture.log 2>&1
	@cat $(LOGS)/6_picture.log

# Every stage to the GDS and every stepping, the whole sign-offs of A0,
# B0 and C0, B1's ECO, proofs and benches, the own checks and the
# hand-off; outside CI, since it takes about five hours
signoff:
	bash scripts/signoff_all.sh

# B1's whole sign-off, which make signoff leaves out for time
.PHONY: signoff_b1

signoff_b1:
	signoff run signoff/$(DESIGN)_b1.toml -j $${SIGNOFF_JOBS:-4} --record --out build/signoff/$(DESIGN)_b1

# Continuous integration
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:
