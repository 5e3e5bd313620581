# Gislaved-BTF own checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHECKS_SCRIPTS = $(CHECKS_ROOT)/scripts/checks
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/btf/base
CHECKS_THREADS ?= 4
CHECKS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Top cell of the design under check: btf, or btf_4l for the four-lane derivative
CHECKS_TOP ?= btf
FOUR_STATE_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
FOUR_STATE_DESIGN ?= design.json
SCAN_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CLOCK_TREE_DB ?= $(CHECKS_RESULTS)/4_cts.odb
CLOCK_TREE_SPEF ?=
CLOCK_TREE_SPEF_SLOW ?=
CLOCK_TREE_SPEF_FAST ?=
CLOCK_TREE_SRAMS ?=
CLOCK_TREE_ARRIVAL_REFERENCE ?=
CLOCK_TREE_MEANS ?=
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
SRAM_EDGES_LAYOUT ?= $(CHECKS_RESULTS)/6_final.gds
SRAM_EDGES_COUNT ?= 6
MASKS_A0 ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/btf/eco/6_final.gds
MASKS_A1 ?= $(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/btf/a1/6_final.gds
MASKS_TABLE ?= $(CHECKS_ROOT)/build/checks/masks/masks_changed.rst
MASKS_BUILD ?= $(CHECKS_BUILD)/masks

.PHONY: check-four-state check-scan check-clock-tree check-current check-tm2 check-antenna check-bad-inputs \
  check-scan-enable check-masks check-masks-bad check-masks-same check-released check-released-bad check-sram-edges \
  check-sram-edges-apart

# Reset behaviour in four states, RTL then netlist
check-four-state:
	FOUR_STATE_DESIGN=$(FOUR_STATE_DESIGN) FOUR_STATE_TOP=$(CHECKS_TOP) FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state \
	  bash $(CHECKS_SCRIPTS)/four_state.sh
	FOUR_STATE_TOP=$(CHECKS_TOP) FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state bash $(CHECKS_SCRIPTS)/four_state.sh \
	  $(FOUR_STATE_NETLIST)

# Scan shift through every chain
check-scan:
	python3 $(CHECKS_SCRIPTS)/scan_flush.py $(SCAN_NETLIST) --top $(CHECKS_TOP) --threads $(CHECKS_THREADS) \
	  --build $(CHECKS_BUILD)/scan

# Insertion delay and skew at the slow and fast corners
# A CLOCK_TREE_SRAMS count also holds the sinks to both clock pins of that many SRAMs. A CLOCK_TREE_ARRIVAL_REFERENCE
# file holds each clock's mean arrival to that of another part, and CLOCK_TREE_MEANS names a file for this part's means.
check-clock-tree:
	@rm -f $(CLOCK_TREE_MEANS)
	CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_SPEF_SLOW=$(CLOCK_TREE_SPEF_SLOW) \
	  CLOCK_TREE_SPEF_FAST=$(CLOCK_TREE_SPEF_FAST) CLOCK_TREE_SRAMS=$(CLOCK_TREE_SRAMS) CLOCK_TREE_OUT=$(CHECKS_BUILD)/clock_tree \
	  CLOCK_TREE_ARRIVAL_REFERENCE=$(CLOCK_TREE_ARRIVAL_REFERENCE) CLOCK_TREE_MEANS=$(CLOCK_TREE_MEANS) \
	  CLOCK_TREE_THREADS=$(CHECKS_THREADS) \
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
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/no_topmetal2.py $(TM2_LAYOUT) --top $(CHECKS_TOP)

# Antenna ratios with no credit for a driver that only a higher metal joins
check-antenna:
	python3 $(CHECKS_SCRIPTS)/antenna_strict.py run $(ANTENNA_LAYOUT) --top $(CHECKS_TOP) --build $(CHECKS_BUILD)/antenna

# The kit's main and maximal DRC decks on the frame around every SRAM, which sign-off's DRC takes as black boxes
check-sram-edges:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/sram_edges.py run $(SRAM_EDGES_LAYOUT) --top $(CHECKS_TOP) \
	  --expect $(SRAM_EDGES_COUNT) --threads $(CHECKS_THREADS) --build $(CHECKS_BUILD)/sram_edges

# Two SRAMs whose top edges face across the floorplan's 4 um gap must pass, on the part of the frame that the bad
# input with touching edges fails on
check-sram-edges-apart:
	@mkdir -p $(CHECKS_BUILD)/sram_edges_apart
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/cases/checks/make_sram_pair_gds.py $(CHECKS_BUILD)/sram_edges_apart/pair.gds 4
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/sram_edges.py run $(CHECKS_BUILD)/sram_edges_apart/pair.gds --top btf --expect 2 \
	  --threads 2 --box -20 200 150 254 --build $(CHECKS_BUILD)/sram_edges_apart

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

# Released inputs of A0 and A1 as at release 1.2
RELEASED_LIST ?= $(CHECKS_ROOT)/signoff/released_inputs.sha256
RELEASED_BUILD ?= $(CHECKS_BUILD)/released
check-released:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/released_inputs.py check --list $(RELEASED_LIST)

# Run the check on one bad input and expect its own failure line
define released_expect
$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/released_inputs.py check $(2) > $(RELEASED_BUILD)/$(1).log 2>&1; \
status=$$?; cat $(RELEASED_BUILD)/$(1).log; \
if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(RELEASED_BUILD)/$(1).log)" = "released_inputs: FAIL" ] && \
  grep -q -E "^released_inputs: $(3)$$" $(RELEASED_BUILD)/$(1).log; then \
  echo "check-released-bad: $(1) failed, as it must"; \
else echo "check-released-bad: $(1) did not fail as expected"; failed=1; fi;
endef

# Altered, missing and new files, an altered hash, an unparsed line and a list with no entry
check-released-bad:
	@mkdir -p $(RELEASED_BUILD)
	@$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/cases/checks/make_released_cases.py $(RELEASED_BUILD) --list $(RELEASED_LIST) \
	  || exit 1; \
	failed=0; \
	$(call released_expect,changed_file,--root $(RELEASED_BUILD)/changed_file,changed: rtl/btf_seq.sv) \
	$(call released_expect,missing_file,--root $(RELEASED_BUILD)/missing_file,missing: constraints/btf_shift.sdc) \
	$(call released_expect,new_file,--root $(RELEASED_BUILD)/new_file,new: flow/extra_hook.tcl) \
	$(call released_expect,altered_hash,--list $(RELEASED_BUILD)/altered_hash.sha256,changed: 4l/checks.mk) \
	$(call released_expect,unparsed,--list $(RELEASED_BUILD)/unparsed.sha256,.* line [0-9]+ is not parsed: .*) \
	$(call released_expect,empty,--list $(RELEASED_BUILD)/empty.sha256,.* lists no file) \
	test $$failed -eq 0
