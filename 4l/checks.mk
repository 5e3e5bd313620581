# Gislaved-BTF four-lane derivative views and own checks

D4L_CHECK_THREADS ?= 4
D4L_VIEWS = $(D4L_ROOT)/build/views_4l
D4L_VIEWS_COMMITTED = $(D4L_ROOT)/views/4l
D4L_LIMITS = $(D4L_ROOT)/signoff/btf_4l.limits.toml
D4L_DESIGN = $(D4L_ROOT)/4l/design.json
# Die frozen at the derivative's RTL freeze, in um (Gislaved-BTF floorplan, section Four-lane derivative)
D4L_OUTLINE = 2475.84,1557.36
D4L_VIEWS_MAKE = $(MAKE) --no-print-directory -f $(D4L_ROOT)/scripts/views/views.mk VIEWS_DESIGN=btf_4l \
  VIEWS_TARGET=4l-views VIEWS_RESULTS=$(D4L_ECO_RESULTS) VIEWS_BUILD=$(D4L_VIEWS) \
  VIEWS_COMMITTED=$(D4L_VIEWS_COMMITTED) VIEWS_THREADS=$(D4L_CHECK_THREADS)

.PHONY: 4l-views 4l-views-stage 4l-views-commit 4l-own-checks 4l-check-views-agree-bad 4l-integration-pins

# Hand-off views from the ECO database, redone when the content of the database or the scripts changes
D4L_VIEWS_INPUTS = $(D4L_ECO_RESULTS)/6_final.odb $(D4L_ECO_RESULTS)/6_final.gds \
  $(sort $(wildcard $(D4L_ROOT)/scripts/views/*.tcl $(D4L_ROOT)/scripts/views/*.py)) $(D4L_ROOT)/scripts/views/views.mk \
  $(D4L_ROOT)/constraints/btf_func.sdc $(D4L_ROOT)/constraints/btf_shift.sdc
D4L_VIEWS_OUTPUTS = $(addprefix $(D4L_VIEWS)/btf_4l,.sha256 .lef _slow.lib _typ.lib _fast.lib _shift_slow.lib _shift_typ.lib \
  _shift_fast.lib)
D4L_VIEWS_STAGE = $(D4L_STAGE) views --after eco --inputs $(D4L_VIEWS_INPUTS) --outputs $(D4L_VIEWS_OUTPUTS) \
  --command "rm -rf $(D4L_VIEWS) && $(D4L_VIEWS_MAKE) views-build"
4l-views: 4l-eco
	$(D4L_VIEWS_STAGE)

# The views stage alone, which stops at once on a missing ECO stamp or database instead of running the flow
4l-views-stage:
	$(D4L_VIEWS_STAGE)

# Copy the abstract, the six timing views and the manifest to views/4l
4l-views-commit:
	$(D4L_VIEWS_MAKE) views-commit

# Pin table of the derivative's integration guide, from its abstract in build/views_4l
4l-integration-pins:
	$(D4L_VIEWS_MAKE) integration-pins VIEWS_PINS_DOC=$(D4L_ROOT)/doc/integration_pins_4l.rst \
	  VIEWS_PINS_TITLE="Gislaved-BTF four-lane integration pins"

# The project's own checks on the derivative's final database and views
# The slice and floorplan checks are the derivative's own targets in 4l/4l.mk.
D4L_OWN_RESULTS ?= $(D4L_ECO_RESULTS)
D4L_OWN_SIGNOFF ?= $(D4L_ROOT)/build/signoff/btf-4l
D4L_OWN_BUILD ?= $(D4L_ROOT)/build/checks_4l
4l-own-checks:
	@failed=""; \
	run() { echo "4l-own-checks: running $$1"; shift; if "$$@"; then echo "4l-own-checks: passed"; \
	  else failed="$$failed $$name"; echo "4l-own-checks: FAILED"; fi; }; \
	checks="$(MAKE) --no-print-directory -f $(D4L_ROOT)/scripts/checks/checks.mk CHECKS_BUILD=$(D4L_OWN_BUILD) \
	  CHECKS_TOP=btf_4l CHECKS_THREADS=$(D4L_CHECK_THREADS)"; \
	name=scan; run "scan flush on the final netlist" $$checks check-scan SCAN_NETLIST=$(D4L_OWN_RESULTS)/6_final.v; \
	name=rtl; run "the derivative's RTL for the four-state check" $(MAKE) --no-print-directory -f $(D4L_ROOT)/4l/4l.mk 4l-rtl; \
	name=four-state; run "four-state reset on RTL and final netlist" $$checks check-four-state \
	  FOUR_STATE_DESIGN=$(D4L_DESIGN) FOUR_STATE_NETLIST=$(D4L_OWN_RESULTS)/6_final.v; \
	name=clock-tree; run "clock tree at slow and fast on sign-off's parasitics of each corner" $$checks check-clock-tree \
	  CLOCK_TREE_DB=$(D4L_OWN_RESULTS)/6_final.odb CLOCK_TREE_SRAMS=8 \
	  CLOCK_TREE_SPEF_SLOW=$(D4L_OWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_TREE_SPEF_FAST=$(D4L_OWN_SIGNOFF)/parasitics/fast_1p32V_m40C.spef; \
	name=current; run "current density" $$checks check-current \
	  CURRENT_DB=$(D4L_OWN_RESULTS)/6_final.odb CURRENT_DIR=$(D4L_OWN_SIGNOFF)/ir; \
	name=scan-enable; run "scan enable and scan mode arrival in shift" $$checks check-scan-enable \
	  SCAN_ENABLE_DB=$(D4L_OWN_RESULTS)/6_final.odb SCAN_ENABLE_SPEF=$(D4L_OWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef; \
	name=tm2; run "no TopMetal2" $$checks check-tm2 TM2_LAYOUT=$(D4L_OWN_RESULTS)/6_final.gds; \
	name=antenna; run "antenna ratios with no credit for distant drivers" $$checks check-antenna \
	  ANTENNA_LAYOUT=$(D4L_OWN_RESULTS)/6_final.gds; \
	name=sram-edges; run "the kit's main and maximal DRC decks on the frame around every SRAM" $$checks check-sram-edges \
	  SRAM_EDGES_LAYOUT=$(D4L_OWN_RESULTS)/6_final.gds SRAM_EDGES_COUNT=8; \
	name=manifest; run "views against the committed manifest" $(D4L_VIEWS_MAKE) check-manifest \
	  VIEWS_RESULTS=$(D4L_OWN_RESULTS); \
	name=views-agree; run "agreement of the views" $(D4L_VIEWS_MAKE) check-views-agree VIEWS_RESULTS=$(D4L_OWN_RESULTS) \
	  VIEWS_LIMITS=$(D4L_LIMITS) VIEWS_LANES=4 VIEWS_OUTLINE=$(D4L_OUTLINE) VIEWS_AGREE_BUILD=$(D4L_OWN_BUILD)/views_agree; \
	name=slices; run "slice check" $(MAKE) --no-print-directory -f $(D4L_ROOT)/4l/4l.mk 4l-check-slices \
	  D4L_CORES=$(D4L_CHECK_THREADS); \
	name=floorplan; run "floorplan check" $(MAKE) --no-print-directory -f $(D4L_ROOT)/4l/4l.mk 4l-check-floorplan; \
	if [ -n "$$failed" ]; then echo "4l-own-checks: FAILED:$$failed"; exit 1; fi; \
	echo "4l-own-checks: every check passed on $(D4L_OWN_RESULTS)"

# Show that the view check holds the three-lane views, renamed btf_4l, to four lanes and the derivative's outline
D4L_VIEWS_BAD = $(D4L_OWN_BUILD)/views_agree_bad
4l-check-views-agree-bad:
	@mkdir -p $(D4L_VIEWS_BAD)
	@python3 $(D4L_ROOT)/tests/cases/checks/make_views_4l_case.py $(D4L_ROOT)/views $(D4L_VIEWS_BAD)/views || exit 1; \
	$(D4L_VIEWS_MAKE) check-views-agree VIEWS_BUILD=$(D4L_VIEWS_BAD)/views VIEWS_AGREE_DB=$(D4L_VIEWS_BAD)/no_database.odb \
	  VIEWS_LIMITS=$(D4L_LIMITS) VIEWS_LANES=4 VIEWS_OUTLINE=$(D4L_OUTLINE) VIEWS_AGREE_BUILD=$(D4L_VIEWS_BAD)/check \
	  > $(D4L_VIEWS_BAD)/check.log 2>&1; \
	status=$$?; grep -E "^views_agree: (FAIL|LANES|specification)" $(D4L_VIEWS_BAD)/check.log; \
	if [ $$status -ne 0 ] && grep -q "LANES is 4 as given, the interface table gives 3" $(D4L_VIEWS_BAD)/check.log && \
	  grep -q "FAIL LEF gives adc_data 48 bits, the table 64" $(D4L_VIEWS_BAD)/check.log && \
	  grep -q "FAIL Liberty shift_fast gives exc_data 48 bits, the table 64" $(D4L_VIEWS_BAD)/check.log && \
	  grep -q "FAIL LEF SIZE 2179.2 x 1372.14 um differs from the outline 2475.84 x 1557.36 um" $(D4L_VIEWS_BAD)/check.log && \
	  grep -qx "views_agree: FAIL" $(D4L_VIEWS_BAD)/check.log; then \
	  echo "4l-check-views-agree-bad: the three-lane views failed at four lanes, as they must"; \
	else echo "4l-check-views-agree-bad: the three-lane views did not fail as expected"; exit 1; fi
