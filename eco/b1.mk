# ------------------------------------------------------------------
# b1.mk    B1 functional ECO on the routed B0 design
# ------------------------------------------------------------------

.PHONY: b1_synth b1_cones eco_b1 eco_b1_check eco_b1_bad equiv_b1 equiv_b1_b0 equiv_b1_b0_bad

# ==================================================================
# Synthesis of the patched RTL
# ==================================================================

# The patched copy is synthesized with the flow's own script and
# settings, in design.json order, into a build folder of its own. Its
# netlist is B1's synthesized netlist for the sign-off.
B1_SYNTH = $(B1_OUTPUT)/synth
B1_RTL   = $(addprefix $(B1_SRC)/,$(RTL_FILES))

b1_synth: $(B1_SYNTH)/1_synth.v

$(B1_SYNTH)/1_synth.v: $(B1_SRC)/rtl/rxe.sv FORCE
	$(MAKE) --no-print-directory synth BUILD=$(B1_SYNTH) RTL_FILES="$(B1_RTL)"

# ==================================================================
# Changed cones
# ==================================================================

# Endpoints are compared between A0's and B1's synthesized netlists, and
# each changed one's cone is copied from B1's into B0's netlist
B1_INPUT   ?= $(ECO_OUTPUT)
B1_PATCH    = $(B1_OUTPUT)/b1_patch.txt
B1_PREFIX   = eco_b1_
B1_VECTORS  = 8192
CONE_INPUTS = scripts/eco_cones.py $(BUILD)/1_synth.v $(B1_SYNTH)/1_synth.v $(B1_INPUT)/6_final.v $(LIBS_SLOW)

b1_cones: $(B1_PATCH)

$(B1_OUTPUT)/stamps/cones: $(B1_SYNTH)/1_synth.v FORCE
	@$(stamp) $(CONE_INPUTS) -- "$(DESIGN) $(B1_PREFIX) $(B1_VECTORS) $(TIE_LOW) $(TIE_HIGH)"

$(B1_PATCH): $(B1_OUTPUT)/stamps/cones
	@mkdir -p $(B1_OUTPUT)/reports
	python3 scripts/eco_cones.py --before $(BUILD)/1_synth.v --after $(B1_SYNTH)/1_synth.v \
	  --layout $(B1_INPUT)/6_final.v --lib $(LIBS_SLOW) --top $(DESIGN) --prefix $(B1_PREFIX) \
	  --vectors $(B1_VECTORS) --tie-low $(TIE_LOW) --tie-high $(TIE_HIGH) \
	  --patch $@ --report $(B1_OUTPUT)/reports/b1_cones.txt

# ==================================================================
# ECO
# ==================================================================

# B0's database and its own extraction, patched; hold and transition
# keep B0's margins, and at most this many rounds repair the cones
# again on extracted wires. The cones aim 10 ps past setup, because the
# first repair times them on estimated wires, which read a trial patch
# of these cones 8 ps better than its extraction.
ECO_B1_ROUNDS       = 2
ECO_B1_SETUP_MARGIN = 10
B1_SETTINGS         = $(ECO_HOLD_MARGIN) $(ECO_SLEW_LIMIT) $(ECO_SLEW_MARGIN) $(ECO_B1_ROUNDS) \
                      $(ECO_B1_SETUP_MARGIN) $(B1_PREFIX) $(FILL_CELLS) $(TAP_CELL)

eco_b1: $(B1_OUTPUT)/6_final.gds

$(B1_OUTPUT)/stamps/eco: $(B1_PATCH) FORCE
	@$(stamp) eco/eco_b1.tcl $(ECO_SDC) $(B1_INPUT)/6_final.odb $(B1_INPUT)/6_final.spef $(B1_PATCH) \
	  $(ROUTE_INPUTS) -- "$(ROUTE_SETTINGS) $(B1_SETTINGS)"

# The B1 database comes with its DEF, netlist and SPEF
$(B1_OUTPUT)/6_final.odb: $(B1_OUTPUT)/stamps/eco
	@mkdir -p $(B1_OUTPUT)/logs
	SDC_FILE=$(ECO_SDC) B1_INPUT=$(B1_INPUT) B1_OUTPUT=$(B1_OUTPUT) B1_PATCH=$(B1_PATCH) \
	  B1_NETLIST=$(B1_SYNTH)/1_synth.v B1_PREFIX=$(B1_PREFIX) ECO_B1_ROUNDS=$(ECO_B1_ROUNDS) \
	  ECO_B1_SETUP_MARGIN=$(ECO_B1_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  $(PNR_RUN) eco/eco_b1.tcl > $(B1_OUTPUT)/logs/b1_eco.log 2>&1
	@sed -n '/^Changed endpoints/,/^cells moved/p' $(B1_OUTPUT)/reports/b1_eco.txt

$(B1_OUTPUT)/6_final.gds: $(B1_OUTPUT)/6_final.odb flow/gds.py $(MEM_GDS)
	$(GDS_STREAM) -rd def=$(B1_OUTPUT)/6_final.def -rd out=$@ > $(B1_OUTPUT)/logs/6_gds.log 2>&1

$(B1_OUTPUT)/6_final.v: $(B1_OUTPUT)/6_final.odb ;

# ==================================================================
# Frozen layout
# ==================================================================

# Every cell outside the cones, the flops, memories, clock tree, pins and
# outline of B1 against B0's DEF
ECO_B1_CHECK = python3 scripts/check_eco.py $(ECO_LEFS) --fill $(FILL_CELLS) --tap $(TAP_CELL) --prefix $(B1_PREFIX)

eco_b1_check: $(B1_OUTPUT)/6_final.odb
	$(ECO_B1_CHECK) $(B1_INPUT)/6_final.def $(B1_OUTPUT)/6_final.def --cones $(B1_PATCH)

# A B1 whose cell outside the cones moved and whose clock net gained a
# load must fail
eco_b1_bad:
	@mkdir -p $(BUILD)/checks; status=0; $(ECO_B1_CHECK) tests/cases/eco_b1_b0.def tests/cases/eco_b1_bad.def \
	  --cones tests/cases/eco_b1_cones.txt > $(BUILD)/checks/eco_b1_bad.out 2>&1 || status=$$?; \
	cat $(BUILD)/checks/eco_b1_bad.out; \
	if [ $$status -ne 0 ] && grep -q "FAIL  moved_outside_cones" $(BUILD)/checks/eco_b1_bad.out \
	   && grep -q "FAIL  clock_nets" $(BUILD)/checks/eco_b1_bad.out; then \
	  echo "eco_b1_bad: the moved cell and the changed clock net were found"; \
	else echo "eco_b1_bad: expected the planted faults to fail"; exit 1; fi

# ==================================================================
# Proofs
# ==================================================================

# B1's routed netlist against the patched RTL, with B1's synthesis hints
equiv_b1: $(B1_OUTPUT)/6_final.odb
	BUILD=$(B1_SYNTH) RTL_FILES="$(B1_RTL)" $(EQUIV_RUN) $(B1_OUTPUT)/6_final.v $(B1_OUTPUT)/equiv

# B1 against B0 must differ, and only at the bubble-request registers
B1_REGISTERS = u_commit.bubble_req* u_commit.in_flight* u_refill.bubble_req* u_refill.in_flight* \
               u_refill.wait_cycles*

B1_DIFFERENCE = $(EQUIV_DIFFERENCE)

equiv_b1_b0: $(B1_OUTPUT)/6_final.odb
	@mkdir -p $(B1_OUTPUT)/reports; status=0; \
	EQUIV_DIFFERENCES=64 $(EQUIV_NETLISTS_RUN) $(B1_INPUT)/6_final.v $(B1_OUTPUT)/6_final.v $(B1_OUTPUT)/equiv_b0 || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "equiv_b1_b0: expected a counterexample (exit 1) between B0 and B1, got exit $$status"; exit 1; fi; \
	$(B1_DIFFERENCE) $(B1_OUTPUT)/equiv_b0/report.json --allowed $(B1_REGISTERS) \
	  --out $(B1_OUTPUT)/reports/b1_b0_difference.txt

# A counterexample that also names a counter of the CSR unit must fail
equiv_b1_b0_bad:
	@mkdir -p $(BUILD)/checks; status=0; $(B1_DIFFERENCE) tests/cases/eco_b1_difference_outside.json \
	  --allowed $(B1_REGISTERS) --out $(BUILD)/checks/eco_b1_difference_outside.txt \
	  > $(BUILD)/checks/equiv_b1_b0_bad.out 2>&1 || status=$$?; \
	cat $(BUILD)/checks/equiv_b1_b0_bad.out; \
	if [ $$status -ne 0 ] && grep -q "FAIL  1 points differ outside" $(BUILD)/checks/equiv_b1_b0_bad.out; then \
	  echo "equiv_b1_b0_bad: the point outside the bubble-request registers was found"; \
	else echo "equiv_b1_b0_bad: expected the planted point to fail"; exit 1; fi
