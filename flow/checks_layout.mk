# ============================================================================
# checks_layout.mk: flat timing, flat clock and routed layout checks
# ============================================================================

.PHONY: check-flat-timing check-flat-timing-bad check-clock-flat check-clock-flat-bad
.PHONY: check-layout check-layout-bad help-checks-layout
.PHONY: check-views check-views-bad

LAYOUT_CHECKS    := $(BUILD)/checks_layout
LAYOUT_THREADS   := 2

# Routed views of both levels
CHECK_TILE_FINAL  ?= $(BUILD)/mlse_tile/final
CHECK_TOP_FINAL   ?= $(BUILD)/portree_mlse/final
FLAT_TILE_NETLIST ?= $(CHECK_TILE_FINAL)/mlse_tile.v
FLAT_TILE_SPEF    ?= $(CHECK_TILE_FINAL)/mlse_tile.spef
FLAT_TOP_NETLIST  ?= $(CHECK_TOP_FINAL)/portree_mlse.v
FLAT_TOP_SPEF     ?= $(CHECK_TOP_FINAL)/portree_mlse.spef
FLAT_TILE_SDC     ?= constraints/mlse_tile.sdc
FLAT_TOP_SDC      ?= constraints/portree_mlse.sdc
LAYOUT_TILE_DB    ?= $(CHECK_TILE_FINAL)/mlse_tile.odb
LAYOUT_TOP_DB     ?= $(CHECK_TOP_FINAL)/portree_mlse.odb
LAYOUT_SLICES     ?= $(BUILD)/mlse_tile/slices/slice_sites.txt

FLAT_SETTINGS := flow/settings/mlse_tile.tcl flow/settings/portree_mlse.tcl

help: help-checks-layout
help-checks-layout:
	@echo "own checks:   check-flat-timing check-clock-flat check-layout check-views, each with -bad"
	@echo "              (VIEWS_LEVELS=tile or top picks the levels of check-views)"
	@echo "              (CHECK_TILE_FINAL=... CHECK_TOP_FINAL=... pick the routed views)"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# A session writes its result files and exits 1 when a check in them failed.
# The wrapper fails only when the results are missing, so that a stamped
# session serves both the timing and the clock target, which judge them.
#
# $(call flat_session,FOLDER,LEVEL,CORNER,MODE,RESULTS,TOP_SDC,TILE_SPEF)
define flat_session
	@$(STAMP) --stage $(1) \
	  --inputs $(sort flow/checks/flat_timing.tcl flow/checks/level_libraries.tcl $(FLAT_SETTINGS) $(FLAT_TILE_NETLIST) $(7) $(FLAT_TILE_SDC) \
	    $(if $(filter flat,$(2)),$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(6) $(FLAT_TOP_SDC))) \
	  --values FLOW_HOME=$(FLOW_HOME) THREADS=$(LAYOUT_THREADS) \
	  --outputs $(addprefix $(1)/,$(5)) -- \
	  env CHECK_LEVEL=$(2) CHECK_CORNER=$(3) CHECK_MODE=$(4) REPORT_DIR=$(1) \
	      TILE_SETTINGS=flow/settings/mlse_tile.tcl TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	      TILE_SPEF=$(strip $(7)) TILE_SDC=$(FLAT_TILE_SDC) \
	      $(if $(filter flat,$(2)),TOP_SETTINGS=flow/settings/portree_mlse.tcl TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	        TOP_SPEF=$(FLAT_TOP_SPEF) TOP_SDC=$(strip $(6))) \
	  bash -c "rm -f $(addprefix $(1)/,$(5)); \
	    sta -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/checks/flat_timing.tcl \
	      > $(1)/session.log 2>&1; \
	    test -f $(1)/$(firstword $(5)) || { tail -5 $(1)/session.log; exit 1; }"
endef

FLAT_REPORTS   := $(LAYOUT_CHECKS)/flat
FLAT_SESSIONS  := SS_func SS_shift FF_func FF_shift
FLAT_TARGETS   := $(addprefix flat-session-,$(FLAT_SESSIONS))

.PHONY: $(FLAT_TARGETS) tile-clock-session

# The slow functional session also measures the clocks
$(FLAT_TARGETS): flat-session-%:
	$(call flat_session,$(FLAT_REPORTS)/$*,flat,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),\
	  timing.txt $(if $(filter SS_func,$*),clock.txt),$(FLAT_TOP_SDC),$(FLAT_TILE_SPEF))

tile-clock-session:
	$(call flat_session,$(FLAT_REPORTS)/tile,tile,SS,func,clock_tile.txt,,$(FLAT_TILE_SPEF))

# ----------------------------------------------------------------------------
# Flat timing and clock
# ----------------------------------------------------------------------------

FLAT_TIMING_RESULTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_REPORTS)/$(session)/timing.txt)
FLAT_CLOCK_RESULTS  := $(FLAT_REPORTS)/SS_func/clock.txt $(FLAT_REPORTS)/tile/clock_tile.txt

check-flat-timing: $(FLAT_TARGETS)
	@cat $(FLAT_TIMING_RESULTS)
	@if grep -q "^FAIL" $(FLAT_TIMING_RESULTS); then \
	  echo "flat timing failed"; exit 1; \
	fi; \
	echo "flat timing passed at SS and FF in func and shift"

check-clock-flat: flat-session-SS_func tile-clock-session
	@cat $(FLAT_CLOCK_RESULTS)
	@if grep -q "^FAIL" $(FLAT_CLOCK_RESULTS); then \
	  echo "flat clock check failed"; exit 1; \
	fi; \
	echo "flat clock check passed"

# ----------------------------------------------------------------------------
# Flat checks on bad inputs
# ----------------------------------------------------------------------------

BAD_REPORTS := $(LAYOUT_CHECKS)/bad

# A tile SPEF that annotates one net, and constraints that no path meets. The
# check must run to its end and fail on each.
check-flat-timing-bad:
	$(call flat_session,$(BAD_REPORTS)/partial_spef,flat,SS,func,timing.txt clock.txt,\
	  $(FLAT_TOP_SDC),tests/cases/flat_tile_partial.spef)
	$(call flat_session,$(BAD_REPORTS)/tight_sdc,flat,SS,func,timing.txt clock.txt,\
	  tests/cases/flat_timing_tight.sdc,$(FLAT_TILE_SPEF))
	@grep -E "^(FAIL|ok) +parasitics" $(BAD_REPORTS)/partial_spef/timing.txt
	@grep -E "^(FAIL|ok) +(setup|hold) worst" $(BAD_REPORTS)/tight_sdc/timing.txt
	@if grep -q "^FAIL *parasitics: every driven net" $(BAD_REPORTS)/partial_spef/timing.txt && \
	    grep -q "^FAIL *setup worst slack" $(BAD_REPORTS)/tight_sdc/timing.txt && \
	    grep -q "^FAIL *hold worst slack" $(BAD_REPORTS)/tight_sdc/timing.txt; then \
	  echo "flat timing failed on the partial SPEF and on the tight constraints, as it must"; \
	else \
	  echo "flat timing did not fail on its bad inputs"; exit 1; \
	fi

# Constraints that hold back the clock of tile 3 by 200 ps
check-clock-flat-bad:
	$(call flat_session,$(BAD_REPORTS)/late_tile_clock,flat,SS,func,timing.txt clock.txt,\
	  tests/cases/clock_late_tile.sdc,$(FLAT_TILE_SPEF))
	@grep -E "^(FAIL|ok) +(core_clk|u_tile_3)" $(BAD_REPORTS)/late_tile_clock/clock.txt
	@if grep -q "^FAIL *core_clk skew" $(BAD_REPORTS)/late_tile_clock/clock.txt && \
	    grep -q "^FAIL *u_tile_3 clock pin" $(BAD_REPORTS)/late_tile_clock/clock.txt; then \
	  echo "flat clock check failed on the late tile clock, as it must"; \
	else \
	  echo "flat clock check did not fail on the late tile clock"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_REPORTS := $(LAYOUT_CHECKS)/layout

check-layout:
	@mkdir -p $(LAYOUT_REPORTS)
	@openroad -python -exit -no_init -no_splash flow/checks/layout_check.py \
	  --tile $(LAYOUT_TILE_DB) --slices $(LAYOUT_SLICES) --top $(LAYOUT_TOP_DB) \
	  --power signoff/portree_mlse.toml 2>&1 | tee $(LAYOUT_REPORTS)/layout_check.txt; exit $${PIPESTATUS[0]}

# Slice sites with a moved, a turned and a missing register, and too few
# lines, and power sources with a VDD bump moved off its strap and no VSS
# bumps. The check must run to its end and fail on them.
check-layout-bad:
	@mkdir -p $(LAYOUT_REPORTS)
	@openroad -python -exit -no_init -no_splash flow/checks/layout_check.py \
	  --tile $(LAYOUT_TILE_DB) --slices tests/cases/slice_sites_bad.txt \
	  --top $(LAYOUT_TOP_DB) --power tests/cases/power_sources_bad.toml \
	  > $(LAYOUT_REPORTS)/layout_check_bad.txt 2>&1; \
	grep -E "^(FAIL|ok) " $(LAYOUT_REPORTS)/layout_check_bad.txt; \
	if grep -qE "^layout check: [0-9]+ failed" $(LAYOUT_REPORTS)/layout_check_bad.txt && \
	   grep -q "^FAIL .*at their scripted location" $(LAYOUT_REPORTS)/layout_check_bad.txt && \
	   grep -q "^FAIL  VDD: every source on a M9 strap" $(LAYOUT_REPORTS)/layout_check_bad.txt && \
	   grep -q "^FAIL  VSS: 0 power sources" $(LAYOUT_REPORTS)/layout_check_bad.txt; then \
	  echo "layout check failed on the bad slice sites and power sources, as it must"; \
	else \
	  echo "layout check did not fail on the bad slice sites and power sources"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# Each level and corner is compared twice, with the constraints' drivers and
# loads and with ideal ports
VIEWS_LEVELS  ?= tile top
VIEWS_CORNERS := SS FF
VIEWS_DRIVES  := sdc ideal
VIEWS_REPORTS ?= $(LAYOUT_CHECKS)/views

# With the constraints' drivers and loads, the tile's model of run r24's
# database differs from its layout by up to 3.0 ps at SS, from the slew
# tables' interpolation and the port nets' resistance; written at one ideal
# slew it differed by 8.6 ps. The limit leaves room for the top's longer
# port nets.
VIEWS_LIMIT   ?= 10

views_liberty = $(if $(filter top,$(1)),$(TOP_VIEWS)/$(TOP_NAME)_$(2).lib,$(TILE_VIEWS)/$(TILE_NAME)_$(2).lib)
views_liberty_min = $(basename $(call views_liberty,$(1),$(2)))_min.lib

# A session writes views.txt and exits 1 when a check in it failed. The
# wrapper fails only when the result is missing, as for the flat sessions.
# The model session reads the late model for max and the early one for min.
#
# $(call views_session,FOLDER,LEVEL,CORNER,DRIVE,LIBERTY,LIBERTY_MIN)
define views_session
	@mkdir -p $(1) && rm -f $(1)/views.txt
	@for file in $(5) $(6) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF) \
	    $(if $(filter top,$(2)),$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)); do \
	  test -f $$file || { echo "views $(2) $(3): $$file is missing, so the check cannot run"; exit 1; }; \
	done
	@env VIEWS_LEVEL=$(2) VIEWS_CORNER=$(3) VIEWS_DRIVE=$(4) VIEWS_LIBERTY=$(5) VIEWS_LIBERTY_MIN=$(6) \
	    VIEWS_LIMIT=$(VIEWS_LIMIT) VIEWS_THREADS=$(LAYOUT_THREADS) REPORT_DIR=$(1) \
	    VIEWS_SDC=$(if $(filter top,$(2)),$(FLAT_TOP_SDC),$(FLAT_TILE_SDC)) \
	    TILE_SETTINGS=flow/settings/mlse_tile.tcl TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) \
	    $(if $(filter top,$(2)),TOP_SETTINGS=flow/settings/portree_mlse.tcl \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF)) \
	  sta -no_init -no_splash -threads $(LAYOUT_THREADS) -exit flow/checks/views_check.tcl \
	    > $(1)/session.log 2>&1; \
	grep -q "^views " $(1)/views.txt 2>/dev/null || { tail -5 $(1)/session.log; exit 1; }
endef

views_names   := $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),\
                   $(foreach drive,$(VIEWS_DRIVES),$(level)_$(corner)_$(drive))))
VIEWS_TARGETS := $(addprefix views-session-,$(views_names))
VIEWS_RESULTS := $(foreach name,$(views_names),$(VIEWS_REPORTS)/$(name)/views.txt)

.PHONY: $(VIEWS_TARGETS)

$(VIEWS_TARGETS): views-session-%:
	$(call views_session,$(VIEWS_REPORTS)/$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(strip \
	  $(word 3,$(subst _, ,$*))),$(call views_liberty,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))),$(strip \
	  $(call views_liberty_min,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))))

check-views: $(VIEWS_TARGETS)
	@cat $(VIEWS_RESULTS)
	@if grep -q "^FAIL" $(VIEWS_RESULTS); then \
	  echo "views check failed"; exit 1; \
	fi; \
	echo "views check passed for $(VIEWS_LEVELS) at SS and FF"

# The tile's slow models with the rise of rs_valid 10% slower, in the late
# model for the first session and in the early one for the second. Each
# check must run to its end and fail on that port and arc alone.
VIEWS_BAD := $(VIEWS_REPORTS)/bad

views_slower_rs_valid = awk '/pin\("rs_valid"\)/ { port = 1 } \
	  port && /cell_rise/ { table = 1 } \
	  table && /values\(/ { \
	    rest = $$0; scaled = ""; \
	    while (match(rest, /[0-9]+\.[0-9]+/)) { \
	      scaled = scaled substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) * 1.1); \
	      rest = substr(rest, RSTART + RLENGTH) } \
	    $$0 = scaled rest; \
	    port = 0; table = 0; changed++ } \
	  { print } \
	  END { exit changed == 1 ? 0 : 1 }' $(1) > $(2)

check-views-bad:
	@mkdir -p $(VIEWS_BAD)/late $(VIEWS_BAD)/early
	@for file in $(call views_liberty,tile,SS) $(call views_liberty_min,tile,SS); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	@$(call views_slower_rs_valid,$(call views_liberty,tile,SS),$(VIEWS_BAD)/late/$(TILE_NAME)_SS.lib)
	@$(call views_slower_rs_valid,$(call views_liberty_min,tile,SS),$(VIEWS_BAD)/early/$(TILE_NAME)_SS_min.lib)
	$(call views_session,$(VIEWS_BAD)/late/tile_SS_sdc,tile,SS,sdc,$(VIEWS_BAD)/late/$(TILE_NAME)_SS.lib,$(call views_liberty_min,tile,SS))
	$(call views_session,$(VIEWS_BAD)/early/tile_SS_sdc,tile,SS,sdc,$(call views_liberty,tile,SS),$(VIEWS_BAD)/early/$(TILE_NAME)_SS_min.lib)
	@grep -E "^FAIL" $(VIEWS_BAD)/late/tile_SS_sdc/views.txt $(VIEWS_BAD)/early/tile_SS_sdc/views.txt || true
	@if grep -q "^FAIL  rs_valid  *output max" $(VIEWS_BAD)/late/tile_SS_sdc/views.txt && \
	    ! grep "^FAIL" $(VIEWS_BAD)/late/tile_SS_sdc/views.txt | grep -vq "^FAIL  rs_valid  *output max" && \
	    grep -q "^FAIL  rs_valid  *output min" $(VIEWS_BAD)/early/tile_SS_sdc/views.txt && \
	    ! grep "^FAIL" $(VIEWS_BAD)/early/tile_SS_sdc/views.txt | grep -vq "^FAIL  rs_valid  *output min"; then \
	  echo "views check failed on the slower rs_valid of each model, and on that arc alone, as it must"; \
	else \
	  echo "views check did not fail on the slower rs_valid of each model, or failed elsewhere"; exit 1; \
	fi
