# ============================================================================
# top.mk: top-level stages of the implementation flow
# ============================================================================

.PHONY: top top-abstract top-synth top-floorplan top-pdn top-scan top-place
.PHONY: top-cts top-grt top-route top-eco top-final top-gds top-views handoff
.PHONY: top-power-sources top-report top-image top-early top-early-netlist top-runtimes clean-top help-top

TOP_NAME     := portree_mlse
TOP          ?= $(BUILD)/$(TOP_NAME)
TOP_SETTINGS := flow/settings/portree_mlse.tcl
TOP_SDC      := constraints/portree_mlse.sdc
TOP_NETLIST  := $(TOP)/synth/portree_mlse.v

# The tile is read as a hardened macro, so its own RTL stays out
TOP_RTL      := $(filter-out rtl/mlse_tile.sv,$(shell $(PYTHON) flow/tools/design_files.py design.json))

# Tile database that the views are written from: the routed tile. Another
# database serves with TILE_DB set to it and TILE_DB_TARGET left empty.
TILE_DB        ?= $(TILE)/final/$(TILE_NAME).odb
TILE_DB_TARGET ?= tile-final
TILE_VIEWS     := $(TOP)/abstract
TILE_CORNERS   := SS TT FF
TILE_LEF       := $(TILE_VIEWS)/mlse_tile.lef
TILE_LIBS      := $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/mlse_tile_$(corner).lib \
                    $(TILE_VIEWS)/mlse_tile_$(corner)_min.lib)
TILE_CLOCK     := $(TILE_VIEWS)/mlse_tile_SS_clock.txt

TOP_VALUES      = $(TOP_TOOL_VALUES) TILE_DB=$(TILE_DB)

help: help-top
help-top:
	@echo "top stages:   top-abstract top-synth top-floorplan top-pdn top-scan top-place top-report top-image"
	@echo "              top-cts top-grt top-route top-eco top-final top-gds top-views handoff"
	@echo "top checks:   top-early"
	@echo "other:        top-runtimes clean-top (TILE_DB=... TILE_DB_TARGET= picks a tile database)"

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# One session per corner, since a session with several corners gives every
# view the slow clock-to-output. Each writes the late and the early model of
# its corner, and the slow session also writes the LEF.
top-abstract: $(TILE_DB_TARGET)
	@for corner in $(TILE_CORNERS); do \
	  $(STAMP) --stage $(TILE_VIEWS)/$$corner \
	    --inputs $(TILE_DB) flow/scripts/abstract.tcl $(TILE_SETTINGS) $(TILE_SDC) \
	    --values $(TOP_TOOL_VALUES) \
	    --outputs $(TILE_VIEWS)/mlse_tile_$$corner.lib $(TILE_VIEWS)/mlse_tile_$${corner}_min.lib \
	      $(TILE_VIEWS)/mlse_tile_$${corner}_clock.txt $(TILE_LEF) -- \
	    env FLOW_SETTINGS=$(TILE_SETTINGS) FLOW_SDC=$(TILE_SDC) STAGE_DIR=$(TILE_VIEWS) ABSTRACT_CORNER=$$corner \
	        ABSTRACT_DB=$(TILE_DB) \
	    $(TOP_OPENROAD) -log $(TILE_VIEWS)/$$corner/abstract.log flow/scripts/abstract.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------

# $(call top_stage,STAGE,SCRIPT,INPUT_DB,OUTPUT,MORE_INPUTS,MORE_ENVIRONMENT)
define top_stage
	@$(STAMP) --stage $(TOP)/$(1) \
	  --inputs flow/scripts/load.tcl flow/scripts/$(2) $(TOP_SETTINGS) $(TILE_LEF) $(TILE_LIBS) $(3) $(5) \
	  --values $(TOP_VALUES) \
	  --outputs $(TOP)/$(1)/$(4) -- \
	  env $(6) FLOW_SETTINGS=$(TOP_SETTINGS) FLOW_SDC=$(TOP_SDC) STAGE_DIR=$(TOP)/$(1) \
	      STAGE_INPUT_DB=$(3) SYNTH_NETLIST=$(TOP_NETLIST) TILE_VIEWS=$(TILE_VIEWS) \
	      TILE_GDS=$(TILE)/final/$(TILE_NAME).gds \
	      QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) -log $(TOP)/$(1)/$(1).log flow/scripts/$(2)
endef

top: top-gds

top-synth: top-abstract
	@$(STAMP) --stage $(TOP)/synth \
	  --inputs $(TOP_RTL) flow/scripts/synth.tcl flow/tools/cell_count.py $(TOP_SETTINGS) $(TILE_LIBS) \
	  --values $(TOP_VALUES) \
	  --outputs $(TOP_NETLIST) -- \
	  env RTL_FILES="$(TOP_RTL)" FLOW_SETTINGS=$(TOP_SETTINGS) STAGE_DIR=$(TOP)/synth \
	      TILE_VIEWS=$(TILE_VIEWS) YOSYS_MAX_THREADS=$(TOP_THREADS) \
	  bash -c "yosys -q -l $(TOP)/synth/synth.log -c flow/scripts/synth.tcl && \
	    $(PYTHON) flow/tools/cell_count.py $(TOP)/synth/reports/stat.json $(TOP)/synth/reports/cells.txt"

top-floorplan: top-synth
	$(call top_stage,floorplan,top_floorplan.tcl,,floorplan.odb,$(TOP_NETLIST))

top-pdn: top-floorplan
	$(call top_stage,pdn,top_pdn.tcl,$(TOP)/floorplan/floorplan.odb,pdn.odb)

top-scan: top-pdn
	$(call top_stage,scan,scan_insert.tcl,$(TOP)/pdn/pdn.odb,scan.odb)

top-place: top-scan
	$(call top_stage,place,global_place.tcl,$(TOP)/scan/scan.odb,placed.odb,flow/scripts/scan_stitch.tcl flow/scripts/region_place.tcl $(TOP_SDC))

top-cts: top-place
	$(call top_stage,cts,top_clock_tree.tcl,$(TOP)/place/placed.odb,clock_tree.odb,$(TOP_SDC) $(TILE_CLOCK) flow/scripts/clock_repair.tcl flow/scripts/clock_groups.tcl)

top-grt: top-cts
	$(call top_stage,grt,global_route.tcl,$(TOP)/cts/clock_tree.odb,global_route.odb,$(TOP_SDC) $(TILE_CLOCK) flow/scripts/clock_groups.tcl)

top-route: top-grt
	$(call top_stage,route,detail_route.tcl,$(TOP)/grt/global_route.odb,routed.odb,$(TOP_SDC))

top-eco: top-route
	$(call top_stage,eco,eco.tcl,$(TOP)/route/routed.odb,eco.odb,$(TOP_SDC) $(TILE_CLOCK) $(ECO_SCRIPTS))

top-final: top-eco
	$(call top_stage,final,finish.tcl,$(TOP)/eco/eco.odb,$(TOP_NAME).odb,$(TOP_SDC) flow/scripts/net_names.tcl)

top-gds: top-final tile-gds
	$(call stream_gds,$(TOP),$(TOP_NAME),$(TILE)/final/$(TILE_NAME).gds)

# The sign-off configuration's power sources follow the die: after a change
# of the floorplan, this writes the power grid stage's bumps into it
top-power-sources: top-pdn
	$(PYTHON) flow/tools/power_sources.py $(TOP)/pdn/reports/bumps.toml signoff/portree_mlse.toml

top-report: top-place
	$(call top_stage,report,top_report.tcl,$(TOP)/place/placed.odb,reports/summary.txt,$(TOP_SDC))
	@$(PYTHON) flow/tools/log_check.py $(TOP)/report/report.log
	@cat $(TOP)/report/reports/summary.txt

# Placed top with each unit's cells in a colour of their own
top-image: top-report
	@$(STAMP) --stage $(TOP)/image \
	  --inputs flow/tools/layout_image.py $(TOP)/report/instances.tsv \
	  --outputs $(TOP)/image/$(TOP_NAME).png -- \
	  $(KLAYOUT) -zz -rd instances=$(TOP)/report/instances.tsv -rd image=$(TOP)/image/$(TOP_NAME).png \
	    -r flow/tools/layout_image.py

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

TOP_VIEWS := $(TOP)/views

# The top's own layout view and timing models, one corner per session as for
# the tile
top-views: top-final
	@for corner in $(TILE_CORNERS); do \
	  $(STAMP) --stage $(TOP_VIEWS)/$$corner \
	    --inputs $(TOP)/final/$(TOP_NAME).odb $(TOP)/final/$(TOP_NAME).spef flow/scripts/abstract.tcl \
	      $(TOP_SETTINGS) $(TILE_LIBS) \
	    --values $(TOP_TOOL_VALUES) \
	    --outputs $(TOP_VIEWS)/$(TOP_NAME)_$$corner.lib $(TOP_VIEWS)/$(TOP_NAME)_$${corner}_min.lib -- \
	    env FLOW_SETTINGS=$(TOP_SETTINGS) STAGE_DIR=$(TOP_VIEWS) ABSTRACT_CORNER=$$corner \
	        ABSTRACT_DB=$(TOP)/final/$(TOP_NAME).odb TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE)/final/$(TILE_NAME).gds \
	    $(TOP_OPENROAD) -log $(TOP_VIEWS)/$$corner/abstract.log flow/scripts/abstract.tcl || exit 1; \
	done

# Every file that chip integration takes, for both levels
HANDOFF := $(BUILD)/handoff

# The SDC is the constraints file of both modes, since the final stage's
# copy, of the same name, holds the functional mode alone
handoff: top-gds top-views
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/$(TILE_NAME) $(HANDOFF)/$(TOP_NAME)
	cp $(TILE)/final/$(TILE_NAME).{gds,v,spef,def} $(TILE_LEF) $(TILE_LIBS) $(TILE_SDC) $(HANDOFF)/$(TILE_NAME)/
	cp $(TOP)/final/$(TOP_NAME).{gds,v,spef,def} $(TOP_VIEWS)/$(TOP_NAME).lef \
	  $(foreach corner,$(TILE_CORNERS),$(TOP_VIEWS)/$(TOP_NAME)_$(corner).lib $(TOP_VIEWS)/$(TOP_NAME)_$(corner)_min.lib) \
	  $(TOP_SDC) $(HANDOFF)/$(TOP_NAME)/
	@ls -l $(HANDOFF)/*

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

top-early: top-place
	$(SIGNOFF) run signoff/portree_mlse.toml --early $(TOP)/place/placed.odb -D views=$(TILE_VIEWS)

# The same judgement on the synthesized netlist, which CI reaches in minutes
top-early-netlist: top-synth
	$(SIGNOFF) run signoff/portree_mlse.toml --early $(TOP_NETLIST) -D views=$(TILE_VIEWS) \
	  --out $(BUILD)/signoff/portree_mlse.early_netlist

top-runtimes:
	@cat $(TILE_VIEWS)/*/runtime.txt $(TOP)/*/runtime.txt

clean-top:
	rm -rf $(TOP)
