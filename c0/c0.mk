# ------------------------------------------------------------------
# c0.mk    C0 source copy, flow and checks
# ------------------------------------------------------------------

# ==================================================================
# Source
# ==================================================================

# C0's RTL and testbench are A0's with B1's patches and C0's own applied,
# in a copy under the build folder, so A0, B0 and B1 build from
# unchanged files
C0_BUILD    ?= $(BUILD)/c0
C0_SRC      ?= $(C0_BUILD)/src
C0_PATCHES   = $(sort $(wildcard eco/b1_*.patch c0/c0_*.patch))
C0_RTL       = $(addprefix $(C0_SRC)/,$(RTL_FILES))
C0_SETTINGS  = c0/config.mk

.PHONY: c0_src c0_synth c0_place c0_route

c0_src: $(C0_SRC)/rtl/rxe.sv

$(C0_BUILD)/stamps/src: FORCE
	@$(stamp) scripts/c0_src.sh $(C0_PATCHES) $(B1_COPIED) --

$(C0_SRC)/rtl/rxe.sv: $(C0_BUILD)/stamps/src
	bash scripts/c0_src.sh $(C0_SRC)

# ==================================================================
# Flow
# ==================================================================

# The flow's own stages on C0's copy, with C0's settings over A0's
C0_MAKE = $(MAKE) --no-print-directory BUILD=$(C0_BUILD) RTL_FILES="$(C0_RTL)" OVERRIDES=$(C0_SETTINGS)

c0_synth: c0_src
	$(C0_MAKE) synth

c0_place: c0_src
	$(C0_MAKE) place

# The closing ECO is the last stage of C0's flow
c0_route: c0_src
	$(C0_MAKE) place route
	$(MAKE) --no-print-directory c0_eco c0_eco_summary

# ==================================================================
# Benches
# ==================================================================

# Every run of B1's bench list and B1's directed runs on C0's copy, the
# held flush beat ahead of two header beats and of one-beat frames, a
# dropped packet behind stalled ports, accesses withdrawn by a control
# reset, and the beats that admission control must not hold
C0_PORT_RUNS = +test=ctl_withdraw +seed=1;+test=split_rate +seed=1;+test=pause_last +seed=1
C0_NEW_RUNS  = $(B1_NEW_RUNS);+test=held_flush +seed=1;+test=held_flush_one +seed=1;+test=drop_stall +seed=1;$(C0_PORT_RUNS)
C0_BENCH     = BENCH_TB=$(C0_SRC)/tb BENCH_COPY=C0 BENCH_NEW_RUNS="$(C0_NEW_RUNS)" $(B1_BENCH)
C0_TARGETS   = bench_c0 commit_guard_c0 refill_wait_c0 held_flush held_flush_bad lanes_c0 seeds_refill_c0

.PHONY: $(C0_TARGETS)

$(C0_TARGETS): export B1_BENCH_SCRIPT := $(B1_BENCH_SCRIPT)

bench_c0: c0_src
	@$(C0_BENCH) bench $(C0_BUILD)/bench $(C0_SRC)/rtl

commit_guard_c0: c0_src
	@$(C0_BENCH) guard $(C0_BUILD)/commit_guard $(C0_SRC)/rtl/rxe_commit.sv

refill_wait_c0: c0_src
	@bash tb/refill_wait.sh pass $(C0_BUILD)/refill_wait $(C0_SRC)/rtl

# The held flush beat ahead of a split packet's first item with two
# header beats must pass on C0 and show a header in cycle 19 on A0's and
# on B1's RTL, each run with C0's testbench
held_flush: c0_src
	@bash c0/held_flush.sh pass $(C0_BUILD)/held_flush $(C0_SRC)/rtl $(C0_SRC)/tb held_flush
	@bash c0/held_flush.sh pass $(C0_BUILD)/held_flush_one $(C0_SRC)/rtl $(C0_SRC)/tb held_flush_one

held_flush_bad: c0_src b1_src
	@bash c0/held_flush.sh fail $(C0_BUILD)/held_flush_a0 rtl $(C0_SRC)/tb held_flush
	@bash c0/held_flush.sh fail $(C0_BUILD)/held_flush_b1 $(B1_SRC)/rtl $(C0_SRC)/tb held_flush

# Every bench run at three and four lanes on C0's copy, outside CI: the
# header limit is missed there, because the back end is sized for two
# lanes
lanes_c0: c0_src
	-bash tb/lanes.sh --lanes 3 --src $(C0_SRC) --design c0/c0_design.json --out $(C0_BUILD)/lanes3
	-bash tb/lanes.sh --lanes 4 --src $(C0_SRC) --design c0/c0_design.json --out $(C0_BUILD)/lanes4

# The refill run over 400 seeds on C0, outside CI for its length
C0_SEEDS ?= 1:400

seeds_refill_c0: c0_src b1_src
	bash tb/seeds.sh --test refill --seeds $(C0_SEEDS) --b1-src $(B1_SRC) --c0-src $(C0_SRC) --steps c0 \
	  --out $(C0_BUILD)/seeds --jobs 4
	python3 scripts/check_pending.py --seeds $(C0_BUILD)/seeds/summary.txt --pending signoff/pending --clean-only

# ==================================================================
# Checks of the layout
# ==================================================================

.PHONY: early_c0 equiv_c0 check_routed_c0 check_placed_c0

# Constraints against the limits on C0's placed design
early_c0:
	signoff run signoff/$(DESIGN)_c0.toml --early $(C0_BUILD)/3_2_detail_place.def --out build/signoff/$(DESIGN)_c0_early

# C0's routed netlist against C0's RTL, with C0's synthesis hints
equiv_c0:
	BUILD=$(C0_BUILD) RTL_FILES="$(C0_RTL)" $(EQUIV_RUN) $(C0_FINAL)/6_final.v $(C0_FINAL)/equiv

# The placed design against the floorplan and scan targets, and the
# routed one against A0's memories and bump pads, the routed targets and
# the scan chains
check_placed_c0:
	python3 scripts/check_floorplan.py $(C0_BUILD)/3_2_detail_place.def $(FLOORPLAN_LEFS)
	python3 scripts/check_chains.py $(C0_BUILD)/3_2_detail_place.def $(FLOORPLAN_LEFS) --chains $(SCAN_CHAINS)

check_routed_c0:
	python3 scripts/check_floorplan.py $(C0_FINAL)/6_final.def $(FLOORPLAN_LEFS) --routed --pending signoff/pending \
	  --key-prefix c0_ --reference $(BUILD)/6_final.def
	python3 scripts/check_chains.py $(C0_FINAL)/6_final.def $(FLOORPLAN_LEFS) --chains $(SCAN_CHAINS)
	python3 scripts/check_targets.py --summary $(C0_FINAL)/reports/6_final_summary.json \
	  --units $(C0_BUILD)/reports/3_3_place_units.txt --pending signoff/pending --key-prefix c0_
	python3 scripts/check_pending.py --report $(C0_BUILD)/reports/3_3_place_timing.txt \
	  --routed $(C0_FINAL)/reports/c0_eco.txt --pending signoff/pending --key-prefix c0_
	python3 scripts/bump_sources.py $(C0_FINAL)/6_final.def --check signoff/$(DESIGN)_c0.toml

# ==================================================================
# Dropped packet behind stalled ports
# ==================================================================

# A dropped packet passes the stream while both ports are stalled, so the
# placed packet behind it writes within three cycles of the ports coming
# back; the same run on a copy whose stream waits for a slot with every
# item must fail
.PHONY: drop_stall drop_stall_bad

C0_DROP_CASE = tests/cases/staging_data_one_stuck.patch

drop_stall: c0_src
	@bash c0/held_flush.sh pass $(C0_BUILD)/drop_stall $(C0_SRC)/rtl $(C0_SRC)/tb drop_stall

drop_stall_bad: c0_src
	@rm -rf $(C0_BUILD)/drop_stall_bad && mkdir -p $(C0_BUILD)/drop_stall_bad
	@cp -r $(C0_SRC)/rtl $(C0_BUILD)/drop_stall_bad/rtl
	@patch -s -d $(C0_BUILD)/drop_stall_bad/rtl -p1 --no-backup-if-mismatch --reject-file=- < $(C0_DROP_CASE)
	@status=0; bash c0/held_flush.sh pass $(C0_BUILD)/drop_stall_bad/run $(C0_BUILD)/drop_stall_bad/rtl $(C0_SRC)/tb \
	  drop_stall > $(C0_BUILD)/drop_stall_bad/verdict.txt 2>&1 || status=$$?; cat $(C0_BUILD)/drop_stall_bad/verdict.txt; \
	if [ $$status -ne 0 ] && grep -q "^BENCH FAIL: drop_stall: first beat of the placed frame" \
	     $(C0_BUILD)/drop_stall_bad/run/drop_stall.log; then \
	  echo "drop_stall_bad: the stream that waits for a slot with a dropped packet was found"; \
	else echo "drop_stall_bad: expected drop_stall to fail on its late first beat"; exit 1; fi


# Every scan chain shifted through C0's placed netlist
.PHONY: scan_shift_c0

scan_shift_c0:
	PNR_RUN="$(PNR_RUN)" bash scripts/scan_shift.sh --stage $(C0_BUILD)/3_2_detail_place --out $(C0_BUILD)/scan_shift

# ==================================================================
# Closing ECO
# ==================================================================

# The flow's routed C0 is closed by B0's hold and transition ECO on the
# flow's own extraction at both corners, into C0_FINAL, which is C0 as
# signed off: the flow's repair leaves a few hold ends a few picoseconds
# short. Only the ends under the margin are padded, because B0's repair
# keeps slack in hand at every end it touches, and took 2,947 buffers
# (217 um2) for 27 short ends of R14. Hold buffers placed on estimated
# wires that the extraction shows are not needed come out first, while
# the slack through each stays 4 ps above its own delay: half of the
# flow's hold buffers stand on paths with over 20 ps in hand.
C0_FINAL                 = $(C0_BUILD)/eco
C0_ECO_SPEF              = $(C0_BUILD)/eco_spef
C0_ECO_HOLD_MARGIN       = 1.0
C0_ECO_SLEW_MARGIN       = 0
C0_ECO_HOLD_MISSED_ONLY  = 1
C0_ECO_HOLD_REMOVE_SLACK = 4

.PHONY: c0_eco c0_eco_summary

c0_eco:
	@mkdir -p $(C0_ECO_SPEF)
	@for corner in $(ECO_SPEF_CORNERS); do ln -sfn ../6_final.spef $(C0_ECO_SPEF)/$$corner.spef; done
	$(MAKE) --no-print-directory eco ECO_INPUT=$(C0_BUILD) ECO_OUTPUT=$(C0_FINAL) ECO_SPEF_DIR=$(C0_ECO_SPEF) \
	  ECO_BEFORE=flow ECO_AFTER=C0 ECO_HOLD_MARGIN=$(C0_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(C0_ECO_SLEW_MARGIN) \
	  ECO_HOLD_MISSED_ONLY=$(C0_ECO_HOLD_MISSED_ONLY) ECO_HOLD_REMOVE_SLACK=$(C0_ECO_HOLD_REMOVE_SLACK) \
	  OVERRIDES=$(C0_SETTINGS)

# Utilization, clock and flavour figures of the closed design, with the
# placed reports of the flow
c0_eco_summary:
	@mkdir -p $(C0_FINAL)/reports $(C0_FINAL)/logs
	@cp $(C0_BUILD)/reports/3_3_place_units.txt $(C0_BUILD)/reports/3_3_place_timing.txt $(C0_FINAL)/reports/
	SUMMARY_STAGE=6_final BUILD=$(C0_FINAL) SDC_FILE=constraints/rxe_b0.sdc $(PNR_RUN) flow/summary.tcl \
	  > $(C0_FINAL)/logs/6_summary.log 2>&1
	@grep -A12 '^Stage' $(C0_FINAL)/logs/6_summary.log

# ==================================================================
# Withdrawn accesses and admission holds
# ==================================================================

# Accesses withdrawn by the reset master before their handshake, 256-byte
# split frames at one beat a cycle, and a last beat after a pause while
# every place in flight is taken must pass on C0. A0's and B1's RTL, run
# with C0's testbench, must fail on these checks alone.
.PHONY: ctl_withdraw ctl_withdraw_bad split_rate split_rate_bad pause_last pause_last_bad

C0_WITHDRAW_TEXT = ctl_withdraw: withdrawn access
C0_RATE_TEXT     = split_rate: beat rate below one a cycle
C0_PAUSE_TEXT    = pause_last: last beat held after a pause

ctl_withdraw: c0_src
	@bash c0/held_flush.sh pass $(C0_BUILD)/ctl_withdraw $(C0_SRC)/rtl $(C0_SRC)/tb ctl_withdraw

ctl_withdraw_bad: c0_src b1_src
	@bash c0/held_flush.sh fail $(C0_BUILD)/ctl_withdraw_a0 rtl $(C0_SRC)/tb ctl_withdraw "$(C0_WITHDRAW_TEXT)"
	@bash c0/held_flush.sh fail $(C0_BUILD)/ctl_withdraw_b1 $(B1_SRC)/rtl $(C0_SRC)/tb ctl_withdraw "$(C0_WITHDRAW_TEXT)"

split_rate: c0_src
	@bash c0/held_flush.sh pass $(C0_BUILD)/split_rate $(C0_SRC)/rtl $(C0_SRC)/tb split_rate

split_rate_bad: c0_src b1_src
	@bash c0/held_flush.sh fail $(C0_BUILD)/split_rate_a0 rtl $(C0_SRC)/tb split_rate "$(C0_RATE_TEXT)"
	@bash c0/held_flush.sh fail $(C0_BUILD)/split_rate_b1 $(B1_SRC)/rtl $(C0_SRC)/tb split_rate "$(C0_RATE_TEXT)"

pause_last: c0_src
	@bash c0/held_flush.sh pass $(C0_BUILD)/pause_last $(C0_SRC)/rtl $(C0_SRC)/tb pause_last

pause_last_bad: c0_src b1_src
	@bash c0/held_flush.sh fail $(C0_BUILD)/pause_last_a0 rtl $(C0_SRC)/tb pause_last "$(C0_PAUSE_TEXT)"
	@bash c0/held_flush.sh fail $(C0_BUILD)/pause_last_b1 $(B1_SRC)/rtl $(C0_SRC)/tb pause_last "$(C0_PAUSE_TEXT)"
