# Gislaved-BTF hand-off views

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BTF_ROOT ?= $(VIEWS_ROOT)
FLOW_HOME ?= /opt/orfs/flow

VIEWS_DESIGN ?= btf
VIEWS_TARGET ?= views
VIEWS_RESULTS ?= $(BTF_ROOT)/build/flow/results/ihp-sg13g2/btf/eco
VIEWS_BUILD ?= $(BTF_ROOT)/build/views
VIEWS_COMMITTED ?= $(VIEWS_ROOT)/views
VIEWS_THREADS ?= 4
VIEWS_SCRIPTS = $(VIEWS_ROOT)/scripts/views
VIEWS_DB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# Pick the kit views of each corner
# The SRAM has no -40 C view, so its -55 C view stands beside the cells' -40 C one at the fast corner.
VIEWS_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
VIEWS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(VIEWS_SRAM)
VIEWS_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
VIEWS_LIBS_SLOW = $(VIEWS_CELL_LIB)_slow_1p08V_125C.lib $(VIEWS_SRAM_LIB)_slow_1p08V_125C.lib
VIEWS_LIBS_TYP = $(VIEWS_CELL_LIB)_typ_1p20V_25C.lib $(VIEWS_SRAM_LIB)_typ_1p20V_25C.lib
VIEWS_LIBS_FAST = $(VIEWS_CELL_LIB)_fast_1p32V_m40C.lib $(VIEWS_SRAM_LIB)_fast_1p32V_m55C.lib
VIEWS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(VIEWS_SRAM).lef
VIEWS_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export VIEWS_DESIGN VIEWS_TARGET VIEWS_RESULTS VIEWS_BUILD VIEWS_RCX_RULES VIEWS_FILL_CELLS VIEWS_LIBS_SLOW VIEWS_LIBS_TYP \
  VIEWS_LIBS_FAST

# Every file is named after the design (btf, or btf_4l for the four-lane derivative)
VIEWS_NAME = $(VIEWS_BUILD)/$(VIEWS_DESIGN)
VIEWS_SPEFS = $(VIEWS_NAME)_slow.spef $(VIEWS_NAME)_typ.spef $(VIEWS_NAME)_fast.spef
VIEWS_LIBERTY = $(VIEWS_NAME)_slow.lib $(VIEWS_NAME)_typ.lib $(VIEWS_NAME)_fast.lib \
  $(VIEWS_NAME)_shift_slow.lib $(VIEWS_NAME)_shift_typ.lib $(VIEWS_NAME)_shift_fast.lib
VIEWS_SDCS = $(VIEWS_NAME)_func.sdc $(VIEWS_NAME)_shift.sdc
VIEWS_HASHED = $(VIEWS_NAME).gds $(VIEWS_NAME).v $(VIEWS_NAME)_pg.v $(VIEWS_SPEFS) $(VIEWS_SDCS)

.PHONY: views-build views-commit check-manifest check-views-bad views-source check-views-agree check-views-agree-bad \
  integration-pins

# Every view from the ECO database; make views in flow/flow.mk runs this when its inputs' content changes
views-build: $(VIEWS_NAME).sha256 $(VIEWS_NAME).lef $(VIEWS_LIBERTY)
	@echo "views: every view is in $(VIEWS_BUILD)"

# Note the source folder
# A database from another folder can be older than the views, so the folder's name is a prerequisite too.
VIEWS_SOURCE = $(VIEWS_BUILD)/work/source
$(VIEWS_SOURCE): views-source
	@mkdir -p $(@D)
	@echo "$(VIEWS_RESULTS)" | cmp -s - $@ || echo "$(VIEWS_RESULTS)" > $@

# Copy the GDS as signed off
$(VIEWS_NAME).gds: $(VIEWS_RESULTS)/6_final.gds $(VIEWS_SOURCE)
	@mkdir -p $(@D)
	@echo "views: copying $<"
	@cp $< $@

# Write the netlists and parasitics
$(VIEWS_NAME).v $(VIEWS_NAME)_pg.v $(VIEWS_SPEFS) &: $(VIEWS_DB) $(VIEWS_SOURCE) $(VIEWS_SCRIPTS)/extract.tcl
	@mkdir -p $(VIEWS_BUILD)
	$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/extract.tcl

# Write the abstract LEF
$(VIEWS_NAME).lef: $(VIEWS_DB) $(VIEWS_SOURCE) $(VIEWS_SCRIPTS)/abstract_lef.py
	@mkdir -p $(@D)
	openroad -python -exit -threads $(VIEWS_THREADS) $(VIEWS_SCRIPTS)/abstract_lef.py $(VIEWS_DB) $@ \
	  $(addprefix --lef ,$(VIEWS_LEFS)) --target $(VIEWS_TARGET)

# Resolve the SDC of each mode
$(VIEWS_NAME)_%.sdc: $(VIEWS_ROOT)/constraints/btf_%.sdc $(VIEWS_SPEFS) $(VIEWS_SCRIPTS)/mode_sdc.tcl
	VIEWS_MODE_SDC=$< VIEWS_OUTPUT=$@ $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/mode_sdc.tcl

# Write each timing view in a session of its own
# Make takes the rule with the shorter stem, so btf_shift_slow.lib comes from the second rule.
# The timing groups of a pin that relates to both clocks are then put in a fixed order (scripts/views/liberty_order.py).
$(VIEWS_NAME)_%.lib: $(VIEWS_NAME)_%.spef $(VIEWS_NAME)_func.sdc $(VIEWS_SCRIPTS)/timing_model.tcl $(VIEWS_SCRIPTS)/liberty_order.py
	VIEWS_MODE=func VIEWS_CORNER=$* $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/timing_model.tcl
	python3 $(VIEWS_SCRIPTS)/liberty_order.py $@
$(VIEWS_NAME)_shift_%.lib: $(VIEWS_NAME)_%.spef $(VIEWS_NAME)_shift.sdc $(VIEWS_SCRIPTS)/timing_model.tcl $(VIEWS_SCRIPTS)/liberty_order.py
	VIEWS_MODE=shift VIEWS_CORNER=$* $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/timing_model.tcl
	python3 $(VIEWS_SCRIPTS)/liberty_order.py $@

# Hash the delivered files
$(VIEWS_NAME).sha256: $(VIEWS_HASHED) $(VIEWS_SCRIPTS)/manifest.py
	python3 $(VIEWS_SCRIPTS)/manifest.py $(VIEWS_BUILD) --design $(VIEWS_DESIGN) --target $(VIEWS_TARGET)

# Copy the committed views
views-commit: $(VIEWS_NAME).lef $(VIEWS_LIBERTY) $(VIEWS_NAME).sha256
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# Compare the fresh manifest with the committed one
check-manifest: $(VIEWS_NAME).sha256
	python3 $(VIEWS_SCRIPTS)/manifest_check.py $(VIEWS_COMMITTED)/$(VIEWS_DESIGN).sha256 $< --built $(VIEWS_BUILD) \
	  --design $(VIEWS_DESIGN)

# Run the manifest check on a manifest with one altered hash
# The committed manifest stands in for the fresh one, so that no build is needed.
VIEWS_BAD_MANIFEST ?= $(VIEWS_ROOT)/tests/cases/checks/views_manifest_bad.sha256
check-views-bad:
	@mkdir -p $(VIEWS_BUILD)/work
	@python3 $(VIEWS_SCRIPTS)/manifest_check.py $(VIEWS_BAD_MANIFEST) $(VIEWS_COMMITTED)/btf.sha256 > $(VIEWS_BUILD)/work/manifest_bad.log 2>&1; \
	status=$$?; cat $(VIEWS_BUILD)/work/manifest_bad.log; \
	if [ $$status -ne 0 ] && tail -n 1 $(VIEWS_BUILD)/work/manifest_bad.log | grep -qx "manifest: FAIL" && \
	  grep -q "btf.gds differs" $(VIEWS_BUILD)/work/manifest_bad.log; then \
	  echo "check-views-bad: the altered manifest failed, as it must"; \
	else echo "check-views-bad: the altered manifest did not fail as expected"; exit 1; fi

# Pins, outline, pin edges and slow arcs of the hand-off views
# An empty VIEWS_LANES takes LANES from the interface table and an empty VIEWS_OUTLINE (die WIDTH,HEIGHT in um) the
# block's frozen outline, so the derivative gives both.
VIEWS_AGREE_DB ?= $(VIEWS_DB)
VIEWS_AGREE_BUILD ?= $(BTF_ROOT)/build/checks/views_agree
VIEWS_LIMITS ?= $(VIEWS_ROOT)/signoff/btf.limits.toml
VIEWS_LANES ?=
VIEWS_OUTLINE ?=
VIEWS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
VIEWS_AGREE_ARGS = --top $(VIEWS_DESIGN) --limits $(VIEWS_LIMITS) $(if $(VIEWS_LANES),--lanes $(VIEWS_LANES)) \
  $(if $(VIEWS_OUTLINE),--outline $(VIEWS_OUTLINE))
check-views-agree:
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/views_agree.py $(VIEWS_BUILD) --db $(VIEWS_AGREE_DB) --threads $(VIEWS_THREADS) \
	  $(VIEWS_AGREE_ARGS) --build $(VIEWS_AGREE_BUILD)

# Show that the view check fails on a pin on the wrong edge, on a missing Liberty pin and on a shift model without arcs
VIEWS_AGREE_BAD_BUILD ?= $(BTF_ROOT)/build/checks/views_agree_bad
check-views-agree-bad:
	@mkdir -p $(VIEWS_AGREE_BAD_BUILD)
	@$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/views_agree.py $(VIEWS_BUILD) --db $(VIEWS_AGREE_DB) --threads $(VIEWS_THREADS) \
	  --lef $(VIEWS_ROOT)/tests/cases/checks/views_pin_wrong_edge.lef \
	  --liberty fast=$(VIEWS_ROOT)/tests/cases/checks/views_pin_missing.lib \
	  --liberty shift_slow=$(VIEWS_ROOT)/tests/cases/checks/views_shift_no_arcs.lib \
	  --build $(VIEWS_AGREE_BAD_BUILD) > $(VIEWS_AGREE_BAD_BUILD)/check.log 2>&1; \
	status=$$?; cat $(VIEWS_AGREE_BAD_BUILD)/check.log; \
	if [ $$status -ne 0 ] && grep -q "LEF pin drn_valid lies on the top edge" $(VIEWS_AGREE_BAD_BUILD)/check.log && \
	  grep -q "Liberty fast lacks the port s_axi_bready" $(VIEWS_AGREE_BAD_BUILD)/check.log && \
	  grep -qF "scan_in[0] has 0 setup_rising arcs from clk" $(VIEWS_AGREE_BAD_BUILD)/check.log; then \
	  echo "check-views-agree-bad: the three bad views failed, as they must"; \
	else echo "check-views-agree-bad: the bad views did not fail as expected"; exit 1; fi

# Pin table of the integration guide, from the abstract
VIEWS_PINS_DOC ?= $(VIEWS_ROOT)/doc/integration_pins.rst
VIEWS_PINS_TITLE ?=
integration-pins:
	python3 $(VIEWS_SCRIPTS)/pin_table.py $(VIEWS_NAME).lef $(VIEWS_PINS_DOC) --design $(VIEWS_DESIGN) \
	  $(if $(VIEWS_PINS_TITLE),--title "$(VIEWS_PINS_TITLE)")
