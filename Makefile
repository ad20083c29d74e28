include flow/config.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/$(DESIGN)
SIGNOFF_CFG ?= signoff/$(DESIGN).toml

export FLOW_HOME ?= /opt/orfs/flow
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
export LIB_DIR   := $(abspath $(BUILD_DIR))/lib
export FLOW_DIR  := $(abspath flow)
export TMPDIR    := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS    := yosys -q

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, never on dates alone.
# $(call stamp,FILE,INPUT FILES,VARIABLE NAMES)
define stamp
@mkdir -p $(dir $(1)); new=$$(mktemp $(1).XXXXXX); \
{ sha256sum $(2); $(foreach v,$(3),printf '%s=%s\n' $(v) '$($(v))';) } | sha256sum > $$new; \
if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

.PHONY: FORCE
FORCE:

VARS_SETUP = DESIGN PLATFORM_DIR VT_LIST FLOW_CORNERS MACROS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_LAYER

# LIBRARIES
# Run-time copies of the kit's compressed views, for Yosys and OpenSTA.
LIB_STAMP := $(BUILD_DIR)/lib/inputs.sha

$(LIB_STAMP): FORCE
	$(call stamp,$@,,PLATFORM_DIR VT_LIST)

$(BUILD_DIR)/lib/done: $(LIB_STAMP)
	@for vt in $(VT_LIST); do for view in SS FF TT; do \
	  for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$${vt}_$${view}_nldm_2*.lib*; do \
	    name=$$(basename $$lib .gz); \
	    case $$lib in *.gz) zcat $$lib > $(LIB_DIR)/$$name ;; *) cp $$lib $(LIB_DIR)/$$name ;; esac; \
	  done; done; done
	@touch $@

# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_OUT := $(SYNTH_DIR)/$(DESIGN).v
VARS_SYNTH = DESIGN VT_LIST MACROS CLOCK_PERIOD_PS DONT_USE_CELLS SYNTH_PARAMS RTL_FILES

$(SYNTH_DIR)/inputs.sha: $(BUILD_DIR)/lib/done FORCE
	$(call stamp,$@,flow/synth.tcl flow/sync_reset_map.v $(RTL_FILES),$(VARS_SYNTH))

$(SYNTH_OUT): $(SYNTH_DIR)/inputs.sha
	@echo "== synth"
	@start=$$(date +%s); \
	STAGE_DIR=$(abspath $(SYNTH_DIR)) $(YOSYS) -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl > /dev/null && \
	echo "synth took $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/runtime.txt
	@awk '/ cells$$/ {print "cells", $$1} /Chip area/ {print "area", $$NF}' $(SYNTH_DIR)/stat.rpt

# PHYSICAL STAGES
# Each stage reads the previous stage's database and writes its own.
STAGES := floorplan macros pins taps pdn place scan cts groute preroute route patch eco final

VARS_floorplan = CORE_ASPECT TARGET_UTIL ROUTED_GROWTH CORE_MARGIN CORE_WIDTH CORE_HEIGHT NORTH_STRIP WEST_REGION EAST_REGION CHANNEL_WIDTH MACRO_HALO
VARS_macros    = WEST_REGION EAST_REGION CHANNEL_WIDTH MACRO_HALO MACRO_PIN_KEEPOUT MACRO_STACK_GAP
VARS_pins      = PIN_LAYER_H PIN_LAYER_V
VARS_taps      = TAP_DISTANCE MACRO_HALO
VARS_pdn       = BUMP_PITCH BUMP_SIZE
VARS_place     = PLACE_DENSITY CLOCK_PERIOD_PS SPARE_SHARE SPARE_REACH MACRO_HALO MACRO_PIN_KEEPOUT

FILES_place    = flow/constraints/func.sdc flow/checks.tcl flow/spares.tcl
FILES_scan     = flow/constraints/func.sdc
FILES_cts      = flow/constraints/func.sdc flow/scan_chains.tcl flow/clock_tree.tcl
FILES_groute   = flow/constraints/func.sdc flow/hold.tcl flow/summary.tcl flow/keepouts.tcl
FILES_preroute = flow/constraints/func.sdc flow/hold.tcl flow/summary.tcl
FILES_route    = flow/constraints/func.sdc flow/summary.tcl
FILES_patch    = flow/constraints/func.sdc flow/routed.tcl
FILES_eco      = flow/constraints/func.sdc flow/routed.tcl
FILES_final    = flow/constraints/func.sdc flow/constraints/shift.sdc flow/keepouts.tcl

define physical_stage
$(BUILD_DIR)/$(1)/inputs.sha: $(2) FORCE
	$$(call stamp,$$@,$(2) flow/setup.tcl flow/$(1).tcl $(FILES_$(1)),$(VARS_SETUP) $(VARS_$(1)))

$(BUILD_DIR)/$(1)/$(DESIGN).odb: $(BUILD_DIR)/$(1)/inputs.sha
	@echo "== $(1)"
	@start=$$$$(date +%s); \
	STAGE_DIR=$(abspath $(BUILD_DIR)/$(1)) INPUT=$(abspath $(2)) \
	  $(OPENROAD) flow/$(1).tcl > $(BUILD_DIR)/$(1)/$(1).log 2>&1 \
	  || { tail -25 $(BUILD_DIR)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD_DIR)/$(1)/runtime.txt

$(1): $(BUILD_DIR)/$(1)/$(DESIGN).odb
endef

# Each stage's input is the database of the stage before it.
define chain
$(eval $(call physical_stage,$(firstword $(2)),$(1)))
$(if $(word 2,$(2)),$(call chain,$(BUILD_DIR)/$(firstword $(2))/$(DESIGN).odb,$(wordlist 2,$(words $(2)),$(2))))
endef
$(call chain,$(SYNTH_OUT),$(STAGES))

PLACED := $(BUILD_DIR)/place/$(DESIGN).odb
# The spare clusters that the placement stage planned, for the floorplan check
export SPARE_PLAN := $(abspath $(BUILD_DIR))/place/spares.rpt

.PHONY: synth $(STAGES) handoff check-views check-views-cases slvt-final check-routed check-routed-cases ci-flow early check-floorplan check-floorplan-cases check-flow-cases slvt bump-sources model bench model-test xcheck check-cases ir-maps scan-shift layout-picture clock-skew-final signoff ci clean
synth: $(SYNTH_OUT)
floorplan: pdn

# CHECKS
check-floorplan: $(PLACED)
	@STAGE_DIR=$(abspath $(BUILD_DIR)/place) INPUT=$(abspath $(PLACED)) \
	  $(OPENROAD) -log $(BUILD_DIR)/place/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-cases: $(PLACED)
	@scripts/check_floorplan_cases.sh $(PLACED) $(BUILD_DIR)/cases

check-flow-cases: $(PLACED)
	@scripts/check_flow_cases.sh $(PLACED) $(BUILD_DIR)/cases

slvt: $(SYNTH_OUT) $(PLACED)
	@python3 scripts/vt_share.py --max $(SLVT_MAX_PCT) $(SYNTH_OUT) $(BUILD_DIR)/place/$(DESIGN).v

bump-sources: $(BUILD_DIR)/pdn/$(DESIGN).odb
	@python3 scripts/bump_sources.py --check $(SIGNOFF_CFG) $(BUILD_DIR)/pdn/sources.txt

ci-flow: place check-floorplan slvt bump-sources

early: $(PLACED)
	signoff run $(SIGNOFF_CFG) --early $(PLACED) 2>&1 | tee $(BUILD_DIR)/place/early.log
	@tail -1 $(BUILD_DIR)/place/early.log | grep -q "SIGNOFF PARTIAL"

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own scripts. It runs for hours, outside CI.
FINAL := $(BUILD_DIR)/final/$(DESIGN).odb
# --record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=
SIGNOFF_OWN = check-floorplan check-routed check-routed-cases slvt slvt-final xcheck scan-shift clock-skew-final ir-maps handoff check-views

slvt-final: $(FINAL)
	@python3 scripts/vt_share.py --max $(SLVT_MAX_PCT) $(BUILD_DIR)/final/$(DESIGN).v

# The floorplan and scan targets again on the routed design, where the
# utilization target applies and the chains are stitched.
check-routed: $(FINAL)
	@mkdir -p $(CHECKS_DIR)
	@STAGE_DIR=$(abspath $(CHECKS_DIR)) INPUT=$(abspath $(FINAL)) \
	  $(OPENROAD) -log $(CHECKS_DIR)/check_routed.log scripts/check_floorplan.tcl

check-routed-cases: $(FINAL)
	@scripts/check_floorplan_cases.sh $(FINAL) $(CHECKS_DIR)/cases routed

clock-skew-final: $(FINAL)
	@mkdir -p $(CHECKS_DIR)
	@INPUT=$(abspath $(FINAL)) STAGE_DIR=$(abspath $(CHECKS_DIR))/clock_skew \
	  $(OPENROAD) scripts/clock_skew.tcl > $(CHECKS_DIR)/clock_skew.log 2>&1; status=$$?; \
	  grep -e '^slow' -e '^fast' -e '^typical' -e '^skew_ps' -e '^PASS' -e '^FAIL' $(CHECKS_DIR)/clock_skew.log; exit $$status

signoff: $(FINAL)
	@passed=0; failed=0; \
	signoff run $(SIGNOFF_CFG) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_DIR)/signoff.log; \
	if tail -1 $(BUILD_DIR)/signoff.log | grep -q "SIGNOFF PASS"; then passed=1; else failed=1; fi; \
	for target in $(SIGNOFF_OWN); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: make $$target"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# HAND-OFF
# Everything chip integration receives, in one folder: the final database and
# GDS, the views written from them, the power-virus activity and IR maps of a
# sign-off run with the workload, and a manifest. The final database is read
# as it is and never rebuilt from here, so run 'make final' first.
HANDOFF_DIR    := $(BUILD_DIR)/handoff
HANDOFF_LOGS   := $(HANDOFF_DIR)/logs
VIEW_CORNERS   := slow typical fast
VIEW_MODES     := func shift
# The sign-off run whose workload activity and drop are handed over
POWER_RUN      ?= build/signoff/$(DESIGN)
# The commit that built the final database, when it is not this checkout's
DATABASE_COMMIT ?= $(shell git rev-parse --short HEAD)

PYTHON_EXE     ?= python3

# $(call view_session,LOG NAME,SETTINGS)
view_session = STAGE_DIR=$(abspath $(HANDOFF_DIR)) INPUT=$(abspath $(FINAL)) $(2) \
  $(OPENROAD) flow/views.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

handoff:
	@for file in $(FINAL) $(BUILD_DIR)/final/$(DESIGN).gds $(BUILD_DIR)/pdn/bumps.txt $(POWER_RUN)/report.json $(POWER_RUN)/activity/activity.tcl \
	  $(POWER_RUN)/ir/VDD.voltage.csv $(POWER_RUN)/ir/VSS.voltage.csv; do \
	  [ -f $$file ] || { echo "handoff: no $$file"; exit 1; }; done
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_LOGS)
	@cp $(FINAL) $(BUILD_DIR)/final/$(DESIGN).gds $(HANDOFF_DIR)/
	@$(call view_session,physical,VIEW=physical VIEW_MODE=func)
	@for corner in $(VIEW_CORNERS); do \
	  $(call view_session,timing_$$corner,VIEW=timing VIEW_MODE=func FLOW_CORNERS=$$corner); done
	@for mode in $(VIEW_MODES); do \
	  $(call view_session,constraints_$$mode,VIEW=constraints VIEW_MODE=$$mode); done
	@mv $(HANDOFF_DIR)/func.no_driver.sdc $(HANDOFF_LOGS)/
	@cp $(POWER_RUN)/activity/activity.tcl $(HANDOFF_DIR)/$(DESIGN)_workload_activity.tcl
	@python3 scripts/ir_maps.py --bumps $(BUILD_DIR)/pdn/bumps.txt --out $(HANDOFF_DIR)/ir $(POWER_RUN)/ir > $(HANDOFF_LOGS)/ir_maps.log \
	  || { cat $(HANDOFF_LOGS)/ir_maps.log; exit 1; }
	@python3 scripts/manifest.py --database-commit $(DATABASE_COMMIT) --power-report $(POWER_RUN)/report.json $(HANDOFF_DIR)

check-views:
	@$(PYTHON_EXE) scripts/check_views.py --limits signoff/$(DESIGN).limits.toml --interface doc/interface.rst $(HANDOFF_DIR)

check-views-cases:
	@scripts/check_views_cases.sh $(HANDOFF_DIR) $(CHECKS_DIR)/views_cases

# VERIFICATION
model:
	$(MAKE) -C model

bench:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants

model-test:
	python3 -m pytest -q tests/test_model.py

# OWN CHECKS
CHECKS_DIR := $(BUILD_DIR)/checks

xcheck:
	@CHECKS_DIR=$(CHECKS_DIR) scripts/xcheck/run.sh

check-cases:
	@CHECKS_DIR=$(CHECKS_DIR) scripts/xcheck/cases.sh
	@CHECKS_DIR=$(CHECKS_DIR) scripts/ir_maps_cases.sh
	@CHECKS_DIR=$(CHECKS_DIR) scripts/scan_shift/cases.sh

ir-maps:
	@python3 scripts/ir_maps.py --bumps $(BUILD_DIR)/pdn/bumps.txt --out $(CHECKS_DIR)/ir_maps build/signoff/$(DESIGN)/ir

# The committed picture runs/layout.png comes from this target.
PICTURE_DB ?= $(FINAL)
layout-picture: $(PICTURE_DB)
	@mkdir -p $(CHECKS_DIR)
	@DB=$(abspath $(PICTURE_DB)) OUT=$(abspath $(CHECKS_DIR))/insts.txt $(OPENROAD) scripts/layout_dump.tcl \
	  > $(CHECKS_DIR)/layout_dump.log 2>&1 || { tail -5 $(CHECKS_DIR)/layout_dump.log; exit 1; }
	@python3 scripts/layout_picture.py $(CHECKS_DIR)/insts.txt runs/layout.png "$(DESIGN), $(notdir $(patsubst %/,%,$(dir $(PICTURE_DB)))) stage"

# The chains are stitched with the clock tree and checked on the final netlist.
scan-shift: $(FINAL)
	@CHECKS_DIR=$(CHECKS_DIR) scripts/scan_shift/run.sh $(BUILD_DIR)/final/$(DESIGN).v $(BUILD_DIR)/cts/chains.txt

# Every part runs even after a failure, so that one run shows all misses.
CI_TARGETS = bench model-test xcheck check-cases ci-flow early check-floorplan-cases check-flow-cases

ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: make $$target"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD_DIR)
