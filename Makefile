# ============================================================================
# Makefile: implementation flow of portree-mlse
# ============================================================================

SHELL      := /bin/bash
PYTHON     ?= python3
PYTHON_EXE ?= python3
KLAYOUT    ?= klayout
SIGNOFF    ?= signoff
STAMP      := $(PYTHON) flow/tools/stamp.py
BUILD      := build

# Each level's thread count is fixed, since the placer and router repeat a
# run exactly only at the same count, and every stage's stamp holds it.
# Together with the tile's sign-off (3 jobs) beside the top's build, the
# two fill the machine's 15 cores.
TILE_THREADS := 8
TOP_THREADS  := 12

TILE_OPENROAD := openroad -threads $(TILE_THREADS) -exit -no_init
TOP_OPENROAD  := openroad -threads $(TOP_THREADS) -exit -no_init
TILE_VALUES    = FLOW_HOME=$(FLOW_HOME) THREADS=$(TILE_THREADS)
TOP_TOOL_VALUES = FLOW_HOME=$(FLOW_HOME) THREADS=$(TOP_THREADS)

export FLOW_SCRIPTS := flow/scripts

.PHONY: help ci-flow clean-tile
.PHONY: tile tile-synth tile-floorplan tile-pdn tile-scan tile-slices tile-place
.PHONY: tile-cts tile-grt tile-route tile-eco tile-final tile-gds
.PHONY: tile-report tile-image tile-early tile-check tile-check-bad tile-runtimes

help:
	@echo "tile stages:  tile-synth tile-floorplan tile-pdn tile-scan tile-slices tile-place tile-report"
	@echo "              tile-cts tile-grt tile-route tile-eco tile-final tile-gds"
	@echo "tile checks:  tile-early tile-check tile-check-bad"
	@echo "other:        tile-image tile-runtimes ci-flow clean-tile"

# ----------------------------------------------------------------------------
# Detector tile
# ----------------------------------------------------------------------------

TILE_NAME     := mlse_tile
TILE          := $(BUILD)/$(TILE_NAME)
TILE_DESIGN   := designs/mlse_tile.json
TILE_SETTINGS := flow/settings/mlse_tile.tcl
TILE_SDC      := constraints/mlse_tile.sdc
TILE_RTL      := $(shell $(PYTHON) flow/tools/design_files.py $(TILE_DESIGN))
TILE_NETLIST  := $(TILE)/synth/mlse_tile.v
ECO_SCRIPTS   := flow/scripts/extract.tcl flow/scripts/net_names.tcl flow/scripts/clock_groups.tcl

# $(call tile_stage,STAGE,SCRIPT,INPUT_DB,OUTPUT,MORE_INPUTS)
define tile_stage
	@$(STAMP) --stage $(TILE)/$(1) \
	  --inputs flow/scripts/load.tcl flow/scripts/$(2) $(TILE_SETTINGS) $(3) $(5) \
	  --values $(TILE_VALUES) \
	  --outputs $(TILE)/$(1)/$(4) -- \
	  env FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_SDC=$(TILE_SDC) STAGE_DIR=$(TILE)/$(1) \
	      STAGE_INPUT_DB=$(3) SYNTH_NETLIST=$(TILE_NETLIST) SLICE_SITES=$(TILE)/slices/slice_sites.txt \
	  $(TILE_OPENROAD) -log $(TILE)/$(1)/$(1).log flow/scripts/$(2)
endef

tile: tile-gds

# $(call stream_gds,FOLDER,NAME,MORE_INPUTS): cell layouts merged into the
# routed DEF by KLayout. The final stage lists the LEF and GDS files.
define stream_gds
	@$(STAMP) --stage $(1)/gds \
	  --inputs flow/tools/stream_gds.py $(1)/final/$(2).def $(1)/final/gds_inputs.txt $(3) \
	  --values $(TILE_VALUES) \
	  --outputs $(1)/final/$(2).gds -- \
	  $(PYTHON_EXE) flow/tools/stream_gds.py $(1)/final/gds_inputs.txt $(1)/final/$(2).def $(2) \
	    $(1)/final/$(2).gds
endef

tile-synth:
	@$(STAMP) --stage $(TILE)/synth \
	  --inputs $(TILE_RTL) flow/scripts/synth.tcl flow/tools/cell_count.py $(TILE_SETTINGS) \
	  --values $(TILE_VALUES) \
	  --outputs $(TILE_NETLIST) -- \
	  env RTL_FILES="$(TILE_RTL)" FLOW_SETTINGS=$(TILE_SETTINGS) STAGE_DIR=$(TILE)/synth \
	      YOSYS_MAX_THREADS=$(TILE_THREADS) \
	  bash -c "yosys -q -l $(TILE)/synth/synth.log -c flow/scripts/synth.tcl && \
	    $(PYTHON) flow/tools/cell_count.py $(TILE)/synth/reports/stat.json $(TILE)/synth/reports/cells.txt"

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,floorplan.tcl,,floorplan.odb,$(TILE_NETLIST))

tile-pdn: tile-floorplan
	$(call tile_stage,pdn,pdn.tcl,$(TILE)/floorplan/floorplan.odb,pdn.odb)

tile-scan: tile-pdn
	$(call tile_stage,scan,scan_insert.tcl,$(TILE)/pdn/pdn.odb,scan.odb)

tile-slices: tile-scan
	$(call tile_stage,slices,slices.tcl,$(TILE)/scan/scan.odb,slices.odb)

tile-place: tile-slices
	$(call tile_stage,place,global_place.tcl,$(TILE)/slices/slices.odb,placed.odb,flow/scripts/scan_stitch.tcl flow/scripts/region_place.tcl $(TILE_SDC))

tile-cts: tile-place
	$(call tile_stage,cts,clock_tree.tcl,$(TILE)/place/placed.odb,clock_tree.odb,$(TILE_SDC) flow/scripts/clock_repair.tcl flow/scripts/clock_groups.tcl)

tile-grt: tile-cts
	$(call tile_stage,grt,global_route.tcl,$(TILE)/cts/clock_tree.odb,global_route.odb,$(TILE_SDC) flow/scripts/clock_groups.tcl)

tile-route: tile-grt
	$(call tile_stage,route,detail_route.tcl,$(TILE)/grt/global_route.odb,routed.odb,$(TILE_SDC))

tile-eco: tile-route
	$(call tile_stage,eco,eco.tcl,$(TILE)/route/routed.odb,eco.odb,$(TILE_SDC) $(ECO_SCRIPTS))

tile-final: tile-eco
	$(call tile_stage,final,finish.tcl,$(TILE)/eco/eco.odb,$(TILE_NAME).odb,$(TILE_SDC) flow/scripts/net_names.tcl)

tile-gds: tile-final
	$(call stream_gds,$(TILE),$(TILE_NAME))

tile-report: tile-place
	$(call tile_stage,report,report.tcl,$(TILE)/place/placed.odb,reports/summary.txt,$(TILE_SDC) $(TILE)/slices/slice_sites.txt)
	@$(PYTHON) flow/tools/log_check.py $(TILE)/report/report.log
	@cat $(TILE)/report/reports/summary.txt

tile-image: tile-report
	@$(STAMP) --stage $(TILE)/image \
	  --inputs flow/tools/layout_image.py $(TILE)/report/instances.tsv \
	  --outputs $(TILE)/image/mlse_tile.png -- \
	  $(KLAYOUT) -zz -rd instances=$(TILE)/report/instances.tsv -rd image=$(TILE)/image/mlse_tile.png \
	    -r flow/tools/layout_image.py

tile-early: tile-place
	$(SIGNOFF) run signoff/mlse_tile.toml --early $(TILE)/place/placed.odb

tile-check: tile-place
	openroad -python -exit -no_init flow/checks/floorplan_check.py $(TILE)/place/placed.odb $(TILE_SETTINGS)

# The check must run to its end and fail on this settings file, whose
# targets the placed tile misses
tile-check-bad: tile-place
	@openroad -python -exit -no_init flow/checks/floorplan_check.py \
	  $(TILE)/place/placed.odb tests/cases/floorplan_bad_settings.tcl > $(TILE)/check_bad.txt 2>&1; \
	grep -E "^(FAIL|ok) " $(TILE)/check_bad.txt; \
	if grep -qE "^floorplan check: [0-9]+ failed" $(TILE)/check_bad.txt; then \
	  echo "floorplan check failed on the bad settings, as it must"; \
	else \
	  echo "floorplan check did not fail on the bad settings"; exit 1; \
	fi

tile-runtimes:
	@cat $(TILE)/*/runtime.txt

clean-tile:
	rm -rf $(TILE)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci-flow: tile-report tile-check tile-check-bad tile-early

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# Function checks on both levels; the tile is tested where it stands, by the
# top's bench. Each run gets its own folder, since a run empties it.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CHECK_CORES     ?= 4

# Each test target leaves a mark when its last step has passed, so that CI
# counts the targets that ran and passed
TEST_TARGETS := test-model test-function-top test-function-tile test-flow test-top-netlist
TEST_MARKS   := $(BUILD)/tests
PASSED        = @mkdir -p $(TEST_MARKS) && touch $(TEST_MARKS)/$@.passed
UNMARK        = @rm -f $(TEST_MARKS)/$@.passed

.PHONY: test test-targets $(TEST_TARGETS)

test: $(TEST_TARGETS)

test-targets:
	@echo $(TEST_TARGETS)

# CI judges the top's netlist against views of the placed tile, so that it
# needs no routing
test-top-netlist: tile-place
	$(UNMARK)
	$(MAKE) top-early-netlist TILE_DB=$(TILE)/place/placed.odb TILE_DB_TARGET= TOP=$(BUILD)/portree_mlse_ci
	$(PASSED)

test-model:
	$(UNMARK)
	$(PYTHON) -m pytest -q tests
	$(PASSED)

test-function-top:
	$(UNMARK)
	$(SIGNOFF) run signoff/portree_mlse.toml --only $(FUNCTION_CHECKS) -j $(CHECK_CORES) \
	  --out $(BUILD)/signoff/function_top
	$(PASSED)

test-function-tile:
	$(UNMARK)
	$(SIGNOFF) run signoff/mlse_tile.toml --only $(FUNCTION_CHECKS) -j $(CHECK_CORES) \
	  --out $(BUILD)/signoff/function_tile
	$(PASSED)

test-flow: ci-flow
	$(PASSED)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

-include flow/top.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

-include flow/checks_sim.mk
-include flow/checks_layout.mk

# Every level rebuilt to GDS, the sign-off command on each, and the
# project's own checks. Under make -j 3 the tile's sign-off runs beside the
# top's build, and the own checks beside the top's sign-off, each on its own
# share of the cores. Each step runs even when an earlier one failed, and
# the target fails at the end if any did.
OWN_CHECKS     := check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad \
                  check-flat-timing check-flat-timing-bad check-clock-flat check-clock-flat-bad \
                  check-layout check-layout-bad check-views check-views-bad
TILE_SIGNOFF_CORES := 3
TOP_SIGNOFF_CORES  := 6

.PHONY: signoff signoff-tile signoff-top signoff-top-after-tile own-checks

# $(call signoff_level,NAME,CORES): the run, whose log the summary reads,
# and its verdict line
define signoff_level
	@mkdir -p $(BUILD)/signoff; \
	$(SIGNOFF) run signoff/$(1).toml -j $(2) --record --out $(BUILD)/signoff/$(1) \
	  > $(BUILD)/signoff/$(1).log 2>&1; \
	tail -1 $(BUILD)/signoff/$(1).log
endef

signoff-tile: tile-gds
	$(call signoff_level,mlse_tile,$(TILE_SIGNOFF_CORES))

signoff-top: handoff
	$(call signoff_level,portree_mlse,$(TOP_SIGNOFF_CORES))

# The top's check of its levels reads the tile's run, so within make
# signoff the top's sign-off waits for it.
signoff-top-after-tile: signoff-tile handoff
	$(call signoff_level,portree_mlse,$(TOP_SIGNOFF_CORES))

# own checks in turn, the failed ones listed in own_checks.failed
own-checks: handoff
	@mkdir -p $(BUILD)/signoff; \
	rm -f $(BUILD)/signoff/own_checks.failed; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1 \
	    && echo "$$check: pass" || { echo "$$check: FAIL"; failed="$$failed $$check"; }; \
	done; \
	echo "$$failed" > $(BUILD)/signoff/own_checks.failed

# A level passes on its verdict line alone. signoff run exits with 0 on
# SIGNOFF OPEN too, which leaves items open under pending rows.
signoff: signoff-top-after-tile own-checks
	@failed="$$(cat $(BUILD)/signoff/own_checks.failed || echo own-checks)"; \
	for level in mlse_tile portree_mlse; do \
	  verdict="$$(grep -E '^SIGNOFF [A-Z]+ ' $(BUILD)/signoff/$$level.log | tail -1)"; \
	  case "$$verdict" in \
	    "SIGNOFF PASS $$level:"*) ;; \
	    *) echo "make signoff: $$level: $${verdict:-no verdict line}"; failed="$$failed $$level";; \
	  esac; \
	done; \
	if [ -n "$${failed// /}" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level gave SIGNOFF PASS and every own check passed"
