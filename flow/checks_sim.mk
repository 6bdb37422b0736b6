# ============================================================================
# checks_sim.mk: scan shift and four-state reset simulations
# ============================================================================

.PHONY: check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad help-checks-sim

CHECKS_SIM   := $(BUILD)/checks_sim
SIM_THREADS  := 3
SIM_MODELS   := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_64x64.sv

# Kit cells of the three threshold voltages that the routed netlists may hold
SIM_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIM_LIBERTY  := $(foreach group,AO OA SIMPLE,$(foreach vt,LVT SLVT RVT,$(SIM_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
                $(foreach vt,LVT SLVT RVT,$(SIM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
                $(foreach vt,LVT SLVT RVT,$(SIM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

help: help-checks-sim
help-checks-sim:
	@echo "sim checks:   check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad"

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_TILE_NETLIST ?= $(BUILD)/mlse_tile/final/mlse_tile.v
SCAN_TOP_NETLIST  ?= $(BUILD)/portree_mlse/final/portree_mlse.v
SCAN_TILE_CHAINS  ?= $(BUILD)/mlse_tile/place/scan_chains.txt
SCAN_TOP_CHAINS   ?= $(BUILD)/portree_mlse/place/scan_chains.txt
SCAN_SHIFT        := $(PYTHON) flow/checks/scan_shift_sim.py --liberty $(SIM_LIBERTY) --models $(SIM_MODELS) \
                     --threads $(SIM_THREADS)

# Both levels run even when the tile fails
check-scan-shift:
	@status=0; \
	$(SCAN_SHIFT) --design mlse_tile --work $(CHECKS_SIM)/scan_tile \
	  --netlist $(SCAN_TILE_NETLIST) --chains $(SCAN_TILE_CHAINS) || status=1; \
	$(SCAN_SHIFT) --design portree_mlse --work $(CHECKS_SIM)/scan_top \
	  --netlist $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --chains $(SCAN_TOP_CHAINS) $(SCAN_TILE_CHAINS) || status=1; \
	exit $$status

# The check must run to its end and find both crossed chains broken
SCAN_BAD := $(CHECKS_SIM)/scan_bad

check-scan-shift-bad:
	@$(PYTHON) tests/cases/scan_swap.py $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS) $(SCAN_BAD)/mlse_tile.v \
	  --first 0 --second 1 --position 600
	@$(SCAN_SHIFT) --design mlse_tile --work $(SCAN_BAD)/work \
	  --netlist $(SCAN_BAD)/mlse_tile.v --chains $(SCAN_TILE_CHAINS) > $(SCAN_BAD)/check.txt 2>&1; \
	grep -E "^(FAIL|chain| +[0-9]+ )" $(SCAN_BAD)/check.txt; \
	if grep -qE "^FAIL  chain 0: broken" $(SCAN_BAD)/check.txt && \
	   grep -qE "^FAIL  chain 1: broken" $(SCAN_BAD)/check.txt && \
	   grep -qE "^scan shift mlse_tile: [0-9]+ failed" $(SCAN_BAD)/check.txt; then \
	  echo "scan shift check failed on the crossed chains, as it must"; \
	else \
	  echo "scan shift check did not fail on the crossed chains"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

RESET_RTL      := $(shell $(PYTHON) flow/tools/design_files.py design.json)
RESET_X        := $(PYTHON) flow/checks/reset_four_state.py --models $(SIM_MODELS)
RESET_BAD      := $(CHECKS_SIM)/reset_x_bad
RESET_BAD_FILE := rtl/output_reorder.sv

check-reset-x:
	@$(RESET_X) --work $(CHECKS_SIM)/reset_x --rtl $(RESET_RTL)

# The edited copy leaves the reorder's read word counter without a reset,
# which must show as an unknown dec_valid
check-reset-x-bad:
	@mkdir -p $(RESET_BAD)/rtl
	@sed -f tests/cases/reset_x_bad.sed $(RESET_BAD_FILE) > $(RESET_BAD)/rtl/$(notdir $(RESET_BAD_FILE))
	@if cmp -s $(RESET_BAD_FILE) $(RESET_BAD)/rtl/$(notdir $(RESET_BAD_FILE)); then \
	  echo "the edit in tests/cases/reset_x_bad.sed did not apply to $(RESET_BAD_FILE)"; exit 1; \
	fi
	@$(RESET_X) --work $(RESET_BAD)/work \
	  --rtl $(patsubst $(RESET_BAD_FILE),$(RESET_BAD)/rtl/$(notdir $(RESET_BAD_FILE)),$(RESET_RTL)) \
	  > $(RESET_BAD)/check.txt 2>&1; \
	grep -m 6 -E "^FAIL" $(RESET_BAD)/check.txt; \
	grep -E "^(bench|reset four-state)" $(RESET_BAD)/check.txt; \
	if grep -qE "^FAIL  dec_valid unknown" $(RESET_BAD)/check.txt && \
	   grep -qE "^reset four-state: [0-9]+ failed" $(RESET_BAD)/check.txt; then \
	  echo "four-state reset check failed on the edited reorder, as it must"; \
	else \
	  echo "four-state reset check did not fail on the edited reorder"; exit 1; \
	fi
