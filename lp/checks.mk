# Gislaved-BTF low-power implementation views and own checks

LP_CHECK_THREADS ?= 4
LP_VIEWS = $(LP_ROOT)/build/views_lp
LP_VIEWS_COMMITTED = $(LP_ROOT)/views/lp
LP_LIMITS = $(LP_ROOT)/signoff/btf.limits.toml
LP_DESIGN = $(LP_ROOT)/lp/design.json
# Revision A0's outline, which the implementation keeps, in um
LP_OUTLINE = 2179.20,1372.14
LP_VIEWS_MAKE = $(MAKE) --no-print-directory -f $(LP_ROOT)/scripts/views/views.mk VIEWS_DESIGN=btf \
  VIEWS_TARGET=lp-views VIEWS_RESULTS=$(LP_ECO_RESULTS) VIEWS_BUILD=$(LP_VIEWS) \
  VIEWS_COMMITTED=$(LP_VIEWS_COMMITTED) VIEWS_THREADS=$(LP_CHECK_THREADS)

.PHONY: lp-views lp-views-stage lp-views-commit lp-own-checks lp-integration-pins

# Hand-off views from the ECO database, redone when the content of the database or the scripts changes
LP_VIEWS_INPUTS = $(LP_ECO_RESULTS)/6_final.odb $(LP_ECO_RESULTS)/6_final.gds \
  $(sort $(wildcard $(LP_ROOT)/scripts/views/*.tcl $(LP_ROOT)/scripts/views/*.py)) $(LP_ROOT)/scripts/views/views.mk \
  $(LP_ROOT)/constraints/btf_func.sdc $(LP_ROOT)/constraints/btf_shift.sdc
LP_VIEWS_OUTPUTS = $(addprefix $(LP_VIEWS)/btf,.sha256 .lef _slow.lib _typ.lib _fast.lib _shift_slow.lib _shift_typ.lib \
  _shift_fast.lib)
LP_VIEWS_STAGE = $(LP_STAGE) views --after eco --inputs $(LP_VIEWS_INPUTS) --outputs $(LP_VIEWS_OUTPUTS) \
  --command "rm -rf $(LP_VIEWS) && $(LP_VIEWS_MAKE) views-build"
lp-views: lp-eco
	$(LP_VIEWS_STAGE)

# The views stage alone, which stops at once on a missing ECO stamp or database instead of running the flow
lp-views-stage:
	$(LP_VIEWS_STAGE)

# Copy the abstract, the six timing views and the manifest to views/lp
lp-views-commit:
	$(LP_VIEWS_MAKE) views-commit

# Pin table of the implementation from its abstract in build/views_lp
lp-integration-pins:
	$(LP_VIEWS_MAKE) integration-pins VIEWS_PINS_DOC=$(LP_ROOT)/build/lp/integration_pins_lp.rst \
	  VIEWS_PINS_TITLE="Gislaved-BTF low-power integration pins"

# The project's own checks on the implementation's final database and views
# The clock tree check also holds each clock's mean arrival within 0.10 ns of revision A1's at both corners, as A1's
# own clock tree check measured them in the same make signoff (LP_A1_MEANS), and the reference check holds the means
# that steered the ECO (lp/clock_arrival_a1.tsv) equal to them.
LP_OWN_RESULTS ?= $(LP_ECO_RESULTS)
LP_OWN_SIGNOFF ?= $(LP_ROOT)/build/signoff/btf-lp
LP_OWN_BUILD ?= $(LP_ROOT)/build/checks_lp
lp-own-checks:
	@failed=""; \
	run() { echo "lp-own-checks: running $$1"; shift; if "$$@"; then echo "lp-own-checks: passed"; \
	  else failed="$$failed $$name"; echo "lp-own-checks: FAILED"; fi; }; \
	checks="$(MAKE) --no-print-directory -f $(LP_ROOT)/scripts/checks/checks.mk CHECKS_BUILD=$(LP_OWN_BUILD) \
	  CHECKS_THREADS=$(LP_CHECK_THREADS)"; \
	name=scan; run "scan flush on the final netlist" $$checks check-scan SCAN_NETLIST=$(LP_OWN_RESULTS)/6_final.v; \
	name=rtl; run "the implementation's RTL for the four-state check" $(MAKE) --no-print-directory -f $(LP_ROOT)/lp/lp.mk lp-rtl; \
	name=four-state; run "four-state reset on RTL and final netlist" $$checks check-four-state \
	  FOUR_STATE_DESIGN=$(LP_DESIGN) FOUR_STATE_NETLIST=$(LP_OWN_RESULTS)/6_final.v; \
	name=clock-tree; run "clock tree and mean arrival at slow and fast on sign-off's parasitics" $$checks check-clock-tree \
	  CLOCK_TREE_DB=$(LP_OWN_RESULTS)/6_final.odb CLOCK_TREE_SRAMS=6 \
	  CLOCK_TREE_ARRIVAL_REFERENCE=$(LP_A1_MEANS) \
	  CLOCK_TREE_SPEF_SLOW=$(LP_OWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_TREE_SPEF_FAST=$(LP_OWN_SIGNOFF)/parasitics/fast_1p32V_m40C.spef; \
	name=arrival-reference; run "the ECO's arrival reference against revision A1's means of this run" \
	  python3 $(LP_ROOT)/lp/scripts/arrival_reference.py compare $(LP_ROOT)/lp/clock_arrival_a1.tsv $(LP_A1_MEANS); \
	name=current; run "current density" $$checks check-current \
	  CURRENT_DB=$(LP_OWN_RESULTS)/6_final.odb CURRENT_DIR=$(LP_OWN_SIGNOFF)/ir; \
	name=scan-enable; run "scan enable and scan mode arrival in shift" $$checks check-scan-enable \
	  SCAN_ENABLE_DB=$(LP_OWN_RESULTS)/6_final.odb SCAN_ENABLE_SPEF=$(LP_OWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef; \
	name=tm2; run "no TopMetal2" $$checks check-tm2 TM2_LAYOUT=$(LP_OWN_RESULTS)/6_final.gds; \
	name=antenna; run "antenna ratios with no credit for distant drivers" $$checks check-antenna \
	  ANTENNA_LAYOUT=$(LP_OWN_RESULTS)/6_final.gds; \
	name=sram-edges; run "the kit's main and maximal DRC decks on the frame around every SRAM" $$checks check-sram-edges \
	  SRAM_EDGES_LAYOUT=$(LP_OWN_RESULTS)/6_final.gds SRAM_EDGES_COUNT=6; \
	name=manifest; run "views against the committed manifest" $(LP_VIEWS_MAKE) check-manifest \
	  VIEWS_RESULTS=$(LP_OWN_RESULTS); \
	name=views-agree; run "agreement of the views" $(LP_VIEWS_MAKE) check-views-agree VIEWS_RESULTS=$(LP_OWN_RESULTS) \
	  VIEWS_LIMITS=$(LP_LIMITS) VIEWS_LANES=3 VIEWS_OUTLINE=$(LP_OUTLINE) VIEWS_AGREE_BUILD=$(LP_OWN_BUILD)/views_agree; \
	name=slices; run "slice check" $(MAKE) --no-print-directory -f $(LP_ROOT)/lp/lp.mk lp-check-slices \
	  LP_CORES=$(LP_CHECK_THREADS); \
	name=floorplan; run "floorplan check" $(MAKE) --no-print-directory -f $(LP_ROOT)/lp/lp.mk lp-check-floorplan; \
	if [ -n "$$failed" ]; then echo "lp-own-checks: FAILED:$$failed"; exit 1; fi; \
	echo "lp-own-checks: every check passed on $(LP_OWN_RESULTS)"

# Table of the timing figures of the implementation's Liberty views that differ from revision A1's by more than 50 ps
# It is generated into doc/integration_lp_liberty.rst, which the integration guide includes.
LP_LIBERTY_DOC = $(LP_ROOT)/doc/integration_lp_liberty.rst
LP_LIBERTY_VIEWS = slow typ fast shift_slow shift_typ shift_fast
.PHONY: lp-liberty-diff
lp-liberty-diff:
	@printf '%s\n' ".. Generated by make lp-liberty-diff (lp/scripts/liberty_diff.py) from views/a1 and views/lp; do not edit." "" \
	  > $(LP_LIBERTY_DOC).new
	python3 $(LP_ROOT)/lp/scripts/liberty_diff.py --rst $(LP_LIBERTY_DOC).new \
	  --title "Timing arcs of btf-lp that differ from revision A1's by more than 50 ps, worst entry of each view" \
	  $(foreach view,$(LP_LIBERTY_VIEWS),--view $(view) $(LP_ROOT)/views/a1/btf_$(view).lib $(LP_VIEWS_COMMITTED)/btf_$(view).lib) \
	  || { rm -f $(LP_LIBERTY_DOC).new; exit 1; }
	@mv $(LP_LIBERTY_DOC).new $(LP_LIBERTY_DOC)

# Show that the comparison fails on a file with no timing table
.PHONY: lp-liberty-diff-bad
lp-liberty-diff-bad:
	@python3 $(LP_ROOT)/lp/scripts/liberty_diff.py --view slow $(LP_ROOT)/views/a1/btf_slow.lib $(LP_ROOT)/tests/cases/lp/clock_arrival_moved.tsv \
	  > $(LP_ROOT)/build/lp_liberty_diff_bad.log 2>&1; status=$$?; cat $(LP_ROOT)/build/lp_liberty_diff_bad.log; \
	if [ $$status -ne 0 ] && grep -q "holds no timing table" $(LP_ROOT)/build/lp_liberty_diff_bad.log; then \
	  echo "lp-liberty-diff-bad: the file failed, as it must"; \
	else echo "lp-liberty-diff-bad: the file did not fail as expected"; exit 1; fi

# Routed layout picture of the implementation, with its spare clusters framed
# The spare table is written into the build folder only, since the implementation keeps A0's clusters.
LP_LAYOUT_GDS ?= $(LP_ECO_RESULTS)/6_final.gds
.PHONY: lp-layout-image
lp-layout-image:
	$(LP_PYTHON) $(LP_ROOT)/scripts/flow/spare_table.py $(LP_ECO_RESULTS)/6_final.odb $(LP_BUILD)/spare_cells_lp.rst \
	  $(LP_BUILD)/spare_clusters.tsv
	python3 $(LP_ROOT)/scripts/flow/layout_image.py $(LP_LAYOUT_GDS) $(LP_ROOT)/doc/layout_lp.png $(LP_BUILD)/spare_clusters.tsv
