# Gislaved-BTF own checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHECKS_SCRIPTS = $(CHECKS_ROOT)/scripts/checks
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/btf/base
CHECKS_THREADS ?= 4
CHECKS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

FOUR_STATE_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
FOUR_STATE_DESIGN ?= design.json
SCAN_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CLOCK_TREE_DB ?= $(CHECKS_RESULTS)/4_cts.odb
CLOCK_TREE_SPEF ?=
CLOCK_TREE_SPEF_SLOW ?=
CLOCK_TREE_SPEF_FAST ?=
CURRENT_DB ?= $(CHECKS_RESULTS)/6_final.odb
CURRENT_DIR ?= $(CHECKS_ROOT)/build/signoff/btf/ir
CURRENT_NETS ?= VDD VSS
CURRENT_REPORT ?= $(CURRENT_DIR)/../report.json
CURRENT_ACTIVITY ?= $(CURRENT_DIR)/../activity/activity.tcl
CURRENT_SPEF_TYP ?= $(CURRENT_DIR)/../parasitics/typ_1p20V_25C.spef
CURRENT_SPEF_FAST ?= $(CURRENT_DIR)/../parasitics/fast_1p32V_m40C.spef
SCAN_ENABLE_DB ?= $(CHECKS_RESULTS)/6_final.odb
SCAN_ENABLE_SPEF ?= $(CHECKS_ROOT)/build/signoff/btf/parasitics/slow_1p08V_125C.spef
SCAN_ENABLE_TIMEOUT ?= 1800
TM2_LAYOUT ?= $(CHECKS_RESULTS)/6_final.gds
ANTENNA_LAYOUT ?= $(CHECKS_RESULTS)/6_final.gds
MASKS_A0 ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/btf/eco/6_final.gds
MASKS_A1 ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/btf/a1/6_final.gds
MASKS_TABLE ?= $(CHECKS_ROOT)/build/checks/masks/masks_changed.rst
MASKS_BUILD ?= $(CHECKS_BUILD)/masks

.PHONY: check-four-state check-scan check-clock-tree check-current check-tm2 check-antenna check-bad-inputs \
  check-scan-enable check-masks check-masks-bad check-masks-same

# Reset behaviour in four states, RTL then netlist
check-four-state:
	FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state bash $(CHECKS_SCRIPTS)/four_state.sh
	FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state bash $(CHECKS_SCRIPTS)/four_state.sh $(FOUR_STATE_NETLIST)

# Scan shift through every chain
check-scan:
	python3 $(CHECKS_SCRIPTS)/scan_flush.py $(SCAN_NETLIST) --threads $(CHECKS_THREADS) --build $(CHECKS_BUILD)/scan

# Insertion delay and skew at the slow and fast corners
check-clock-tree:
	CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_SPEF_SLOW=$(CLOCK_TREE_SPEF_SLOW) \
	  CLOCK_TREE_SPEF_FAST=$(CLOCK_TREE_SPEF_FAST) CLOCK_TREE_OUT=$(CHECKS_BUILD)/clock_tree \
	  openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) $(CHECKS_SCRIPTS)/clock_tree.tcl

# DC current density of each supply net from the sign-off drop analysis, straps at the worst-case current
# The fast corner's current over the typical one comes from the same activity and the corners' own parasitics.
check-current:
	@mkdir -p $(CHECKS_BUILD)/current; \
	CURRENT_DB=$(CURRENT_DB) CURRENT_ACTIVITY=$(CURRENT_ACTIVITY) CURRENT_SPEF_TYP=$(CURRENT_SPEF_TYP) \
	  CURRENT_SPEF_FAST=$(CURRENT_SPEF_FAST) CURRENT_OUT=$(CHECKS_BUILD)/current/corner_factor.tsv \
	  openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) $(CHECKS_SCRIPTS)/corner_current.tcl || exit 1; \
	failed=0; \
	for net in $(CURRENT_NETS); do \
	  python3 $(CHECKS_SCRIPTS)/current_density.py $(CURRENT_DIR)/$$net.current.csv --net $$net --db $(CURRENT_DB) \
	    --straps $(CURRENT_REPORT) --corner-factor-file $(CHECKS_BUILD)/current/corner_factor.tsv \
	    --build $(CHECKS_BUILD)/current || failed=1; \
	done; \
	test $$failed -eq 0

# Scan enable and scan mode arrival in shift, slow corner with parasitics
check-scan-enable:
	@SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) SCAN_ENABLE_OUT=$(CHECKS_BUILD)/scan_enable \
	  timeout $(SCAN_ENABLE_TIMEOUT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) $(CHECKS_SCRIPTS)/scan_enable.tcl; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "scan_enable: timed out after $(SCAN_ENABLE_TIMEOUT) s"; echo "scan_enable: FAIL"; fi; \
	exit $$status

# Nothing on TopMetal2
check-tm2:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/no_topmetal2.py $(TM2_LAYOUT)

# Antenna ratios with no credit for a driver that only a higher metal joins
check-antenna:
	python3 $(CHECKS_SCRIPTS)/antenna_strict.py run $(ANTENNA_LAYOUT) --top btf --build $(CHECKS_BUILD)/antenna

# Layer XOR of A0 and A1 and the table of masks changed
check-masks:
	@mkdir -p $(dir $(MASKS_TABLE))
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/mask_xor.py $(MASKS_A0) $(MASKS_A1) btf $(MASKS_TABLE) \
	  $(basename $(MASKS_TABLE)).tsv --threads $(CHECKS_THREADS)

# Move one standard cell of A0 by a site and expect the XOR to fail on base layers
check-masks-bad:
	@mkdir -p $(MASKS_BUILD)
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/cases/checks/make_moved_cell_gds.py move $(MASKS_A0) \
	  $(MASKS_BUILD)/a0_moved_cell.gds --top btf || exit 1; \
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/mask_xor.py $(MASKS_A0) $(MASKS_BUILD)/a0_moved_cell.gds btf \
	  $(MASKS_BUILD)/a0_moved_cell.rst --threads $(CHECKS_THREADS) > $(MASKS_BUILD)/a0_moved_cell.log 2>&1; \
	status=$$?; cat $(MASKS_BUILD)/a0_moved_cell.log; \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(MASKS_BUILD)/a0_moved_cell.log)" = "mask_xor: FAIL" ] && \
	  grep -q "^mask_xor: base layers changed: " $(MASKS_BUILD)/a0_moved_cell.log; then \
	  echo "check-masks-bad: the moved cell failed on base layers, as it must"; \
	else echo "check-masks-bad: the moved cell did not fail as expected"; exit 1; fi

# Same shapes under other cell names must pass
check-masks-same:
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/cases/checks/make_moved_cell_gds.py row $(MASKS_BUILD)/row
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/mask_xor.py $(MASKS_BUILD)/row/cell_row.gds $(MASKS_BUILD)/row/cell_row_same.gds btf \
	  $(MASKS_BUILD)/row/masks_changed.rst --threads 2

# Every check must fail on its bad input
check-bad-inputs:
	bash $(CHECKS_SCRIPTS)/bad_inputs.sh
