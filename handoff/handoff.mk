# ------------------------------------------------------------------
# handoff.mk    hand-off views of one routed stepping
# ------------------------------------------------------------------

include flow/config.mk
include tools/tools.mk

STEP   ?= a0
SOURCE ?= $(BUILD)
OUT    ?= $(BUILD)/handoff/$(STEP)
SDC    ?= $(SDC_FILE)

export HANDOFF_STEP   = $(STEP)
export HANDOFF_SOURCE = $(SOURCE)
export HANDOFF_OUT    = $(OUT)
export HANDOFF_SDC    = $(SDC)

ROUTED  = $(SOURCE)/6_final.odb $(SOURCE)/6_final.def $(SOURCE)/6_final.v $(SOURCE)/6_final.gds
MODES   = func shift
SCRIPTS = handoff/load.tcl handoff/read_mode.tcl $(SDC) $(LIBS_SLOW) $(LIBS_FAST)

VIEWS = $(OUT)/$(DESIGN).gds $(OUT)/$(DESIGN).v $(OUT)/$(DESIGN).lef $(OUT)/pin_order.csv \
        $(foreach corner,$(CORNERS),$(OUT)/$(DESIGN)_$(corner).lib $(OUT)/$(DESIGN)_$(corner).spef) \
        $(foreach mode,$(MODES),$(OUT)/$(DESIGN)_$(mode).sdc)

.PHONY: views
.DELETE_ON_ERROR:

views: $(VIEWS)
	@cd $(OUT) && sha256sum $(notdir $(VIEWS)) > SHA256SUMS
	@echo "$(STEP) views from $(SOURCE):" && ls -l $(OUT)

$(ROUTED):
	@echo "handoff: $@ is missing; the $(STEP) stepping has not been routed into $(SOURCE)" >&2
	@exit 1

$(OUT)/logs:
	@mkdir -p $@

# ==================================================================
# Layout, netlist and pins
# ==================================================================

$(OUT)/$(DESIGN).gds: $(SOURCE)/6_final.gds | $(OUT)/logs
	cp $< $@

$(OUT)/$(DESIGN).v: $(SOURCE)/6_final.v | $(OUT)/logs
	cp $< $@

$(OUT)/$(DESIGN).lef: $(SOURCE)/6_final.odb handoff/abstract.tcl | $(OUT)/logs
	$(PNR_RUN) handoff/abstract.tcl > $(OUT)/logs/abstract.log 2>&1

# Pins are frozen across steppings, so each one's must equal the
# committed table
PIN_TABLE ?= doc/pin_order.csv

$(OUT)/pin_order.csv: $(SOURCE)/6_final.def scripts/pin_table.py $(PIN_TABLE) | $(OUT)/logs
	python3 scripts/pin_table.py $< --stepping $(STEP) -o $@ --check $(PIN_TABLE)

# ==================================================================
# Parasitics and timing models, one session a corner
# ==================================================================

# With several corners loaded, a fast model would take the slow corner's
# clock latency, so each corner gets a session of its own
define corner_rule
$(OUT)/$(DESIGN)_$(1).lib $(OUT)/$(DESIGN)_$(1).spef &: $(SOURCE)/6_final.odb handoff/corner.tcl $(SCRIPTS) | $(OUT)/logs
	HANDOFF_CORNER=$(1) $(PNR_RUN) handoff/corner.tcl > $(OUT)/logs/corner_$(1).log 2>&1
endef
$(foreach corner,$(CORNERS),$(eval $(call corner_rule,$(corner))))

# ==================================================================
# Constraints of each mode
# ==================================================================

$(OUT)/$(DESIGN)_%.sdc: $(SOURCE)/6_final.odb handoff/modes.tcl $(SCRIPTS) \
                        $(foreach corner,$(CORNERS),$(OUT)/$(DESIGN)_$(corner).spef) | $(OUT)/logs
	HANDOFF_MODE=$* $(PNR_RUN) handoff/modes.tcl > $(OUT)/logs/mode_$*.log 2>&1
