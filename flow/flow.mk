# Gislaved-BTF flow targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BTF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(BTF_ROOT)/build/flow
FLOW_RTL ?= $(BTF_ROOT)/rtl
FLOW_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/btf/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/btf/base
FLOW_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/btf/base
FLOW_OBJECTS = $(FLOW_BUILD)/objects/ihp-sg13g2/btf/base
FLOW_SCRIPTS = $(BTF_ROOT)/scripts/flow
OPENROAD_PYTHON = openroad -python -exit -threads $(NUM_CORES)

# One ORFS stage at a time, with the thread count pinned
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(BTF_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) BTF_RTL=$(FLOW_RTL)
UNIT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
STAGE = python3 $(FLOW_SCRIPTS)/stage.py --stamps $(FLOW_BUILD)/stamps

SYNTH_INPUTS = $(sort $(wildcard $(FLOW_RTL)/*.sv)) \
  $(addprefix $(BTF_ROOT)/,constraints/btf_flow.sdc constraints/btf_func.sdc flow/config.mk flow/synth.mk flow/synth.tcl \
  scripts/flow/unit_report.py)
FLOORPLAN_INPUTS = $(addprefix $(BTF_ROOT)/flow/,floorplan.mk outline.tcl scan_replace.tcl tracks.tcl fastroute.tcl \
  macros.tcl pins.tcl tapcell.tcl pdn.tcl pdn_check.tcl ties.tcl)
GPL_INPUTS = $(addprefix $(BTF_ROOT)/,flow/place.mk flow/slices.tcl flow/scan_stitch.tcl flow/port_buffers.tcl scripts/flow/slices.py \
  flow/spares.tcl flow/spares.tsv)
PLACE_INPUTS = $(addprefix $(BTF_ROOT)/,flow/place_report.tcl scripts/flow/check_slices.py \
  scripts/flow/place_image.py)
CTS_INPUTS = $(addprefix $(BTF_ROOT)/flow/,cts.mk clock_trunk.tcl cts_repair.tcl clock_lift.tcl)
GRT_INPUTS = $(addprefix $(BTF_ROOT)/flow/,route.mk route_layers.tcl sram_diodes.tcl antennas.tcl clock_balance.tcl \
  clock_lift.tcl cts.mk)
ROUTE_INPUTS = $(addprefix $(BTF_ROOT)/flow/,route_fanout.tcl reroute.tcl)
ECO_INPUTS = $(addprefix $(BTF_ROOT)/,flow/eco.tcl flow/eco_source.py flow/port_buffers.tcl flow/eco_clock.tcl flow/clock_lift.tcl \
  flow/reroute.tcl flow/eco_electrical.tcl flow/eco_verify.tcl)
# Window of the ECO's clock balance on extracted parasitics, below the latest clk sink at slow
# The specification's skew limit is 0.6 ns. A lift ends within 0.03 ns of its floor, and sign-off's extraction reads
# the sinks within about 0.05 ns of the flow's, so 0.40 ns leaves the aim of 0.50 ns at sign-off with margin.
BTF_ECO_CLOCK_WINDOW = 0.40
ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/btf/eco
SIGNOFF_OUT ?= build/signoff/btf
# Extra arguments of signoff run, such as --record to write runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: synth floorplan gpl place cts grt route final eco-antenna eco views signoff own-checks check-slices check-slices-bad \
  check-floorplan check-floorplan-a1 \
  check-floorplan-bad place-image layout-image spare-table early \
  check-route-fanout-bad check-eco-electrical-bad

# Synthesis and the count by unit
synth:
	$(STAGE) synth --inputs $(SYNTH_INPUTS) --outputs $(FLOW_RESULTS)/1_synth.odb $(FLOW_REPORTS)/synth_units.txt \
	  --command "$(ORFS) clean_synth && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  python3 $(FLOW_SCRIPTS)/unit_report.py $(FLOW_REPORTS)/synth_units_stat.json $(FLOW_REPORTS)/synth_units.txt $(UNIT_LIBS)"

# Outline, scan replacement, SRAMs, pins and power grid
floorplan: synth
	$(STAGE) floorplan --after synth --inputs $(FLOORPLAN_INPUTS) --outputs $(FLOW_RESULTS)/2_floorplan.odb \
	  --command "$(ORFS) clean_floorplan && $(ORFS) do-floorplan"

# Bit slices, global placement and scan stitching
gpl: floorplan
	$(STAGE) gpl --after floorplan --inputs $(GPL_INPUTS) --outputs $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_BUILD)/gpl/3_3_place_gp.odb \
	  --command "rm -f $(FLOW_RESULTS)/3_*.odb && $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(ORFS) vars && rm -rf $(FLOW_BUILD)/gpl && mkdir -p $(FLOW_BUILD)/gpl && \
	  cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_OBJECTS)/vars.sh $(FLOW_BUILD)/gpl/"

# Repair, detailed placement and its checks
place: gpl
	$(STAGE) place --after gpl --inputs $(PLACE_INPUTS) --outputs $(FLOW_RESULTS)/3_place.odb $(FLOW_REPORTS)/slice_check.tsv \
	  --command "rm -f $(FLOW_RESULTS)/3_4_*.odb $(FLOW_RESULTS)/3_5_*.odb $(FLOW_RESULTS)/3_place.* && \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(MAKE) -f $(BTF_ROOT)/flow/flow.mk check-slices place-image"

# Clock trunk and leaves, then repair with the tree's latencies
cts: place
	$(STAGE) cts --after place --inputs $(CTS_INPUTS) --outputs $(FLOW_RESULTS)/4_cts.odb \
	  --command "$(ORFS) clean_cts && $(ORFS) do-4_1_cts do-4_cts"

# Global route with antenna repair
grt: cts
	$(STAGE) grt --after cts --inputs $(GRT_INPUTS) --outputs $(FLOW_RESULTS)/5_1_grt.odb \
	  --command "rm -f $(FLOW_RESULTS)/5_*.odb && $(ORFS) do-5_1_grt"

# Detailed route and fill
route: grt
	$(STAGE) route --after grt --inputs $(ROUTE_INPUTS) --outputs $(FLOW_RESULTS)/5_route.odb \
	  --command "rm -f $(FLOW_RESULTS)/5_2_*.odb $(FLOW_RESULTS)/5_3_*.odb $(FLOW_RESULTS)/5_route.* && \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# Final database, netlist, parasitics and GDS
final: route
	$(STAGE) final --after route --outputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
	  --command "rm -f $(FLOW_RESULTS)/6_* && $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && $(ORFS) do-gds"

# Gates over the antenna limit in the routed GDS, with no credit for distant drivers
ECO_ANTENNA = $(FLOW_BUILD)/eco_antenna
eco-antenna: final
	$(STAGE) eco-antenna --after final --inputs $(BTF_ROOT)/scripts/checks/antenna_strict.py --outputs $(ECO_ANTENNA)/items.tsv \
	  --command "rm -rf $(ECO_ANTENNA) && python3 $(BTF_ROOT)/scripts/checks/antenna_strict.py list $(FLOW_RESULTS)/6_final.gds \
	  --top btf --build $(ECO_ANTENNA) --table $(ECO_ANTENNA)/items.tsv"

# Metal and placement ECO on the routed database, in a variant of its own
# The ECO puts diodes at the gates that the strict antenna deck reports. It starts from a copy of the routed database
# in which the SRAM wrappers' delay cells are free (flow/eco_source.py).
ECO_SOURCE = $(FLOW_BUILD)/eco_source
eco: eco-antenna
	$(STAGE) eco --after eco-antenna --inputs $(ECO_INPUTS) --outputs $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds \
	  --command "rm -rf $(ECO_RESULTS) $(ECO_SOURCE) && mkdir -p $(ECO_RESULTS) && \
	  $(OPENROAD_PYTHON) $(BTF_ROOT)/flow/eco_source.py $(FLOW_RESULTS) $(ECO_SOURCE) && \
	  $(ORFS) FLOW_VARIANT=eco BTF_ECO_SOURCE=$(ECO_SOURCE) BTF_ECO_ANTENNA=$(ECO_ANTENNA)/items.tsv BTF_ECO_ROUND=1 BTF_ECO_CLOCK_WINDOW=$(BTF_ECO_CLOCK_WINDOW) \
	    RUN_SCRIPT=$(BTF_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_1 run && \
	  $(ORFS) FLOW_VARIANT=eco BTF_ECO_SOURCE=$(ECO_SOURCE) BTF_ECO_ANTENNA=$(ECO_ANTENNA)/items.tsv BTF_ECO_ROUND=2 BTF_ECO_CLOCK_WINDOW=$(BTF_ECO_CLOCK_WINDOW) \
	    RUN_SCRIPT=$(BTF_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_2 run && \
	  $(ORFS) FLOW_VARIANT=eco do-6_report && \
	  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(BTF_ROOT)/flow/eco_verify.tcl RUN_LOG_NAME_STEM=6_2_eco_verify run && \
	  $(ORFS) FLOW_VARIANT=eco do-gds"

# Hand-off views from the ECO database, redone when the content of the database or the scripts changes
VIEWS_OUT = $(BTF_ROOT)/build/views
VIEWS_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(sort $(wildcard $(BTF_ROOT)/scripts/views/*.tcl \
  $(BTF_ROOT)/scripts/views/*.py)) $(BTF_ROOT)/scripts/views/views.mk $(BTF_ROOT)/constraints/btf_func.sdc \
  $(BTF_ROOT)/constraints/btf_shift.sdc
views: eco
	$(STAGE) views --after eco --inputs $(VIEWS_INPUTS) --outputs $(VIEWS_OUT)/btf.sha256 \
	  --command "rm -rf $(VIEWS_OUT) && $(MAKE) -f $(BTF_ROOT)/scripts/views/views.mk views-build VIEWS_BUILD=$(VIEWS_OUT) \
	  VIEWS_RESULTS=$(ECO_RESULTS)"

# Whole sign-off run and the project's own checks, from a clean checkout
# Revision A0 (the ECO database) is built first, then revision A1 from it. Each sign-off run goes in the background
# beside the next build or check, and writes its log to the build folder. The four-lane derivative and the low-power
# implementation build beside them from the start, each at its own thread count (6, 5 and 4 threads fill the 15 cores
# of the build machine). The low-power implementation's sign-off waits for A0's flow to end, since its frozen check
# reads A0's outline and pins in A0's ECO database; its dwell-window check waits for A1's flow, and its own checks for
# A1's own checks, since both judge it against this run's A1. With --record the sign-off runs take a lock in
# turn, so that only one writes runs/signoff.csv at a time. Every check runs, and the target fails if any of them
# failed.
SIGNOFF_A1_OUT ?= build/signoff/btf-a1
SIGNOFF_CORES ?= 6
SIGNOFF_LOGS = $(BTF_ROOT)/build/signoff_logs
SIGNOFF_LOCK = $(if $(findstring --record,$(SIGNOFF_ARGS)),flock $(SIGNOFF_LOGS)/signoff.lock)
D4L_CORES ?= 5
LP_CORES ?= 4
# Revision A0's flow, revision A1's flow and A1's own checks mark their ends here, for the low-power implementation
SIGNOFF_A0_DONE = $(SIGNOFF_LOGS)/a0-flow.done
SIGNOFF_A1_DONE = $(SIGNOFF_LOGS)/a1-flow.done
SIGNOFF_A1_CHECKS_DONE = $(SIGNOFF_LOGS)/a1-checks.done
signoff:
	@failed=""; mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_A0_DONE) $(SIGNOFF_A1_DONE) $(SIGNOFF_A1_CHECKS_DONE); \
	$(MAKE) --no-print-directory -f $(BTF_ROOT)/4l/4l.mk 4l-signoff D4L_CORES=$(D4L_CORES) \
	  D4L_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" D4L_SIGNOFF_LOCK="$(SIGNOFF_LOCK)" > $(SIGNOFF_LOGS)/btf-4l-all.log 2>&1 & d4l=$$!; \
	echo "signoff: started the four-lane derivative's flow, sign-off and own checks in the background"; \
	run() { echo "signoff: running $$1"; shift; if "$$@"; then echo "signoff: passed"; else failed="$$failed $$name"; echo "signoff: FAILED"; fi; }; \
	started() { echo "signoff: started $$1 in the background"; }; \
	collect() { wait $$2; status=$$?; tail -n 3 $$3; \
	  if [ $$status -eq 0 ] && tail -n 1 $$3 | grep -q "SIGNOFF PASS"; then echo "signoff: $$1 passed"; \
	  else failed="$$failed $$1"; echo "signoff: $$1 FAILED (exit $$status, log $$3)"; fi; }; \
	$(MAKE) --no-print-directory -f $(BTF_ROOT)/lp/lp.mk lp-signoff LP_CORES=$(LP_CORES) LP_WAIT_FOR=$(SIGNOFF_A0_DONE) \
	  LP_A1_FLOW_DONE=$(SIGNOFF_A1_DONE) LP_A1_CHECKS_DONE=$(SIGNOFF_A1_CHECKS_DONE) \
	  LP_SIGNOFF_ARGS="$(SIGNOFF_ARGS)" LP_SIGNOFF_LOCK="$(SIGNOFF_LOCK)" > $(SIGNOFF_LOGS)/btf-lp-all.log 2>&1 & lp=$$!; \
	echo "signoff: started the low-power implementation's flow, sign-off and own checks in the background"; \
	name=flow; run "the flow to the ECO database and the hand-off views" $(MAKE) -f $(BTF_ROOT)/flow/flow.mk views \
	  NUM_CORES=$(NUM_CORES); \
	touch $(SIGNOFF_A0_DONE); \
	(cd $(BTF_ROOT) && $(SIGNOFF_LOCK) signoff run signoff/btf.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)) \
	  > $(SIGNOFF_LOGS)/btf.log 2>&1 & a0=$$!; started "signoff run of revision A0"; \
	name=flow-a1; run "revision A1: synthesis of the patched RTL, metal-only route and views" \
	  $(MAKE) -f $(BTF_ROOT)/flow/flow.mk a1-synth views-a1 NUM_CORES=$(NUM_CORES); \
	touch $(SIGNOFF_A1_DONE); \
	collect signoff $$a0 $(SIGNOFF_LOGS)/btf.log; \
	(cd $(BTF_ROOT) && $(SIGNOFF_LOCK) signoff run signoff/btf_a1.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_A1_OUT) $(SIGNOFF_ARGS)) \
	  > $(SIGNOFF_LOGS)/btf-a1.log 2>&1 & a1=$$!; started "signoff run of revision A1"; \
	name=checks; run "own checks of revision A0" $(MAKE) -f $(BTF_ROOT)/flow/flow.mk own-checks; \
	name=route-fanout; run "route stage's fanout guard on a net loaded to 9" $(MAKE) -f $(BTF_ROOT)/flow/flow.mk \
	  check-route-fanout-bad; \
	name=eco-electrical-bad; run "ECO's electrical guard on a weakened driver" $(MAKE) -f $(BTF_ROOT)/flow/flow.mk \
	  check-eco-electrical-bad; \
	name=masks; run "layer XOR of revisions A0 and A1" $(MAKE) -f $(BTF_ROOT)/scripts/checks/checks.mk check-masks \
	  MASKS_TABLE=$(BTF_ROOT)/build/checks_a1/masks/masks_changed.rst; \
	name=masks-bad; run "layer XOR on a GDS with a moved cell" $(MAKE) -f $(BTF_ROOT)/scripts/checks/checks.mk check-masks-bad; \
	name=a1-map-bad; run "A1 map on a used spare and a missing join pin" $(MAKE) -f $(BTF_ROOT)/flow/flow.mk check-a1-map-bad; \
	collect signoff-a1 $$a1 $(SIGNOFF_LOGS)/btf-a1.log; \
	name=checks-a1; run "own checks of revision A1" $(MAKE) -f $(BTF_ROOT)/flow/flow.mk own-checks OWN_RESULTS=$(A1_RESULTS) \
	  OWN_SIGNOFF=$(SIGNOFF_A1_OUT) OWN_BUILD=$(BTF_ROOT)/build/checks_a1 OWN_DESIGN=eco/a1/design.json \
	  OWN_VIEWS=$(VIEWS_A1_OUT) OWN_VIEWS_COMMITTED=$(BTF_ROOT)/views/a1 OWN_PLACED=$(A1_RESULTS)/6_final.odb \
	  OWN_SLICE_REPORT=$(BTF_ROOT)/build/checks_a1/slice_check.tsv OWN_FLOORPLAN=check-floorplan-a1; \
	touch $(SIGNOFF_A1_CHECKS_DONE); \
	echo "signoff: waiting for the four-lane derivative"; wait $$d4l; status=$$?; \
	grep "^4l-signoff:" $(SIGNOFF_LOGS)/btf-4l-all.log | tail -n 12; \
	if [ $$status -eq 0 ]; then echo "signoff: btf-4l passed"; \
	else failed="$$failed btf-4l"; echo "signoff: btf-4l FAILED (exit $$status, log $(SIGNOFF_LOGS)/btf-4l-all.log)"; fi; \
	echo "signoff: waiting for the low-power implementation"; wait $$lp; status=$$?; \
	grep "^lp-signoff:" $(SIGNOFF_LOGS)/btf-lp-all.log | tail -n 12; \
	if [ $$status -eq 0 ]; then echo "signoff: btf-lp passed"; \
	else failed="$$failed btf-lp"; echo "signoff: btf-lp FAILED (exit $$status, log $(SIGNOFF_LOGS)/btf-lp-all.log)"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# The project's own checks on one revision's final database and views
OWN_RESULTS ?= $(ECO_RESULTS)
OWN_SIGNOFF ?= $(SIGNOFF_OUT)
OWN_BUILD ?= $(BTF_ROOT)/build/checks
OWN_DESIGN ?= design.json
OWN_VIEWS ?= $(VIEWS_OUT)
OWN_VIEWS_COMMITTED ?= $(BTF_ROOT)/views
OWN_PLACED ?= $(FLOW_RESULTS)/3_place.odb
OWN_SLICE_REPORT ?= $(FLOW_REPORTS)/slice_check.tsv
OWN_FLOORPLAN ?= check-floorplan
own-checks:
	@failed=""; \
	run() { echo "own-checks: running $$1"; shift; if "$$@"; then echo "own-checks: passed"; else failed="$$failed $$name"; echo "own-checks: FAILED"; fi; }; \
	checks="$(MAKE) -f $(BTF_ROOT)/scripts/checks/checks.mk CHECKS_BUILD=$(OWN_BUILD)"; \
	name=scan; run "scan flush on the final netlist" $$checks check-scan SCAN_NETLIST=$(OWN_RESULTS)/6_final.v; \
	name=four-state; run "four-state reset on RTL and final netlist" $$checks check-four-state \
	  FOUR_STATE_DESIGN=$(OWN_DESIGN) FOUR_STATE_NETLIST=$(OWN_RESULTS)/6_final.v; \
	name=clock-tree; run "clock tree at slow and fast on sign-off's parasitics of each corner" $$checks check-clock-tree \
	  CLOCK_TREE_DB=$(OWN_RESULTS)/6_final.odb CLOCK_TREE_SRAMS=6 CLOCK_TREE_MEANS=$(OWN_BUILD)/clock_tree_means.tsv \
	  CLOCK_TREE_SPEF_SLOW=$(BTF_ROOT)/$(OWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  CLOCK_TREE_SPEF_FAST=$(BTF_ROOT)/$(OWN_SIGNOFF)/parasitics/fast_1p32V_m40C.spef; \
	name=current; run "current density" $$checks check-current \
	  CURRENT_DB=$(OWN_RESULTS)/6_final.odb CURRENT_DIR=$(BTF_ROOT)/$(OWN_SIGNOFF)/ir; \
	name=scan-enable; run "scan enable and scan mode arrival in shift" $$checks check-scan-enable \
	  SCAN_ENABLE_DB=$(OWN_RESULTS)/6_final.odb SCAN_ENABLE_SPEF=$(BTF_ROOT)/$(OWN_SIGNOFF)/parasitics/slow_1p08V_125C.spef; \
	name=tm2; run "no TopMetal2" $$checks check-tm2 TM2_LAYOUT=$(OWN_RESULTS)/6_final.gds; \
	name=antenna; run "antenna ratios with no credit for distant drivers" $$checks check-antenna \
	  ANTENNA_LAYOUT=$(OWN_RESULTS)/6_final.gds; \
	name=sram-edges; run "the kit's main and maximal DRC decks on the frame around every SRAM" $$checks check-sram-edges \
	  SRAM_EDGES_LAYOUT=$(OWN_RESULTS)/6_final.gds SRAM_EDGES_COUNT=6; \
	name=manifest; run "views against the committed manifest" $(MAKE) -f $(BTF_ROOT)/scripts/views/views.mk check-manifest \
	  VIEWS_RESULTS=$(OWN_RESULTS) VIEWS_BUILD=$(OWN_VIEWS) VIEWS_COMMITTED=$(OWN_VIEWS_COMMITTED); \
	name=views-agree; run "agreement of the views" $(MAKE) -f $(BTF_ROOT)/scripts/views/views.mk check-views-agree \
	  VIEWS_BUILD=$(OWN_VIEWS) VIEWS_RESULTS=$(OWN_RESULTS); \
	name=slices; run "slice check" $(MAKE) -f $(BTF_ROOT)/flow/flow.mk check-slices SLICE_DB=$(OWN_PLACED) \
	  SLICE_REPORT=$(OWN_SLICE_REPORT); \
	name=floorplan; run "floorplan check" $(MAKE) -f $(BTF_ROOT)/flow/flow.mk $(OWN_FLOORPLAN); \
	if [ -n "$$failed" ]; then echo "own-checks: FAILED:$$failed"; exit 1; fi; \
	echo "own-checks: every check passed on $(OWN_RESULTS)"

# Clock tree limits on the tree stage's database
check-clock-tree-cts:
	$(MAKE) -f $(BTF_ROOT)/scripts/checks/checks.mk check-clock-tree CLOCK_TREE_DB=$(FLOW_RESULTS)/4_cts.odb

# The ECO's electrical guard (flow/eco_verify.tcl) against the ECO database with the driver of its most loaded
# buffer-driven net taken to sg13g2_buf_1. Passes when the guard stops and names that driver's pin, as it must.
ECO_VERIFY_BAD = $(FLOW_BUILD)/results/ihp-sg13g2/btf/eco_verify_bad
check-eco-electrical-bad:
	@rm -rf $(ECO_VERIFY_BAD) && mkdir -p $(ECO_VERIFY_BAD); \
	if $(ORFS) FLOW_VARIANT=eco_verify_bad BTF_ECO_VERIFY_DB_DIR=$(ECO_RESULTS) BTF_ECO_VERIFY_WEAKEN=1 \
	  RUN_SCRIPT=$(BTF_ROOT)/flow/eco_verify.tcl RUN_LOG_NAME_STEM=6_2_eco_verify_bad run > $(ECO_VERIFY_BAD)/verify.log 2>&1; then \
	  echo "check-eco-electrical-bad: the guard passed a weakened driver (log $(ECO_VERIFY_BAD)/verify.log)"; exit 1; fi; \
	driver=$$(sed -n 's/^eco_verify: bad input, \([^ ]*\) .*/\1/p' $(ECO_VERIFY_BAD)/verify.log); \
	if [ -z "$$driver" ] || ! grep -q "^eco_verify: FAIL$$" $(ECO_VERIFY_BAD)/verify.log || \
	  ! grep -F "eco_verify: over: " $(ECO_VERIFY_BAD)/verify.log | grep -q -F "$$driver/"; then \
	  echo "check-eco-electrical-bad: the guard did not stop on the weakened driver (log $(ECO_VERIFY_BAD)/verify.log)"; exit 1; fi; \
	grep "^eco_verify: \(bad input\|over\|FAIL\)" $(ECO_VERIFY_BAD)/verify.log | head -n 5; \
	echo "check-eco-electrical-bad: the guard stopped on $$driver, as it must"

# The route stage's fanout guard against the routed block with one net loaded to 9 by unplaced diodes
# Passes when the guard stops, as it must.
check-route-fanout-bad:
	ROUTE_FANOUT_LIBS="$(UNIT_LIBS)" ROUTE_FANOUT_DB=$(FLOW_RESULTS)/5_2_route.odb BTF_FLOW=$(BTF_ROOT)/flow \
	  DONT_USE_CELLS=sg13g2_lgcp_1 openroad -no_init -no_splash -exit -threads 2 $(FLOW_SCRIPTS)/route_fanout_bad.tcl

SLICE_DB ?= $(FLOW_RESULTS)/3_place.odb
SLICE_REPORT ?= $(FLOW_REPORTS)/slice_check.tsv
check-slices:
	@mkdir -p $(dir $(SLICE_REPORT))
	$(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/check_slices.py measure $(SLICE_DB) $(SLICE_REPORT)
	python3 $(FLOW_SCRIPTS)/check_slices.py judge $(SLICE_REPORT)

# Show that the slice check fails on a report with displaced registers
check-slices-bad:
	@mkdir -p $(FLOW_BUILD)
	@python3 $(FLOW_SCRIPTS)/check_slices.py judge $(BTF_ROOT)/tests/cases/slice_check_bad.tsv > $(FLOW_BUILD)/slice_check_bad.log 2>&1; \
	status=$$?; cat $(FLOW_BUILD)/slice_check_bad.log; \
	if [ $$status -ne 0 ] && grep -q "from its site" $(FLOW_BUILD)/slice_check_bad.log && \
	  grep -q "from its A_DOUT pin" $(FLOW_BUILD)/slice_check_bad.log; then \
	  echo "check-slices-bad: the bad report failed on both rules, as it must"; \
	else echo "check-slices-bad: the bad report did not fail as expected"; exit 1; fi

# Routed layout picture from the GDS
LAYOUT_GDS ?= $(ECO_RESULTS)/6_final.gds
layout-image: spare-table
	python3 $(FLOW_SCRIPTS)/layout_image.py $(LAYOUT_GDS) $(BTF_ROOT)/doc/layout.png $(FLOW_BUILD)/spare_clusters.tsv

# Routed layout picture of revision A1, with the spares that it uses filled in blue
.PHONY: layout-image-a1
LAYOUT_GDS_A1 ?= $(FLOW_BUILD)/results/ihp-sg13g2/btf/a1/6_final.gds
layout-image-a1: spare-table
	python3 $(FLOW_SCRIPTS)/layout_image.py $(LAYOUT_GDS_A1) $(BTF_ROOT)/doc/layout_a1.png $(FLOW_BUILD)/spare_clusters.tsv \
	  $(FLOW_BUILD)/spare_used_a1.tsv

# Spare cell table of the floorplan document and the boxes of the layout pictures, from the ECO database and A1's
# Set SPARE_DB_A1 empty for a table of revision A0 alone. The old box list of A1 is removed first, so that
# layout-image-a1 never marks spares from an earlier database.
SPARE_DB ?= $(ECO_RESULTS)/6_final.odb
SPARE_DB_A1 ?= $(FLOW_BUILD)/results/ihp-sg13g2/btf/a1/6_final.odb
spare-table:
	rm -f $(FLOW_BUILD)/spare_used_a1.tsv
	$(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/spare_table.py $(SPARE_DB) $(BTF_ROOT)/doc/spare_cells.rst $(FLOW_BUILD)/spare_clusters.tsv \
	  $(if $(SPARE_DB_A1),--a1 $(SPARE_DB_A1) --logic $(BTF_ROOT)/eco/a1/logic.tsv --used $(FLOW_BUILD)/spare_used_a1.tsv)

# Placement picture
place-image:
	$(OPENROAD_PYTHON) $(FLOW_SCRIPTS)/place_image.py $(FLOW_RESULTS)/3_place.odb $(FLOW_OBJECTS)/slice_sites.tsv $(FLOW_BUILD)/place.png

check-floorplan:
	python3 $(FLOW_SCRIPTS)/check_floorplan.py $(FLOW_BUILD)/gpl

# Floorplan check of revision A1, which has no floorplan or placement stage of its own
# The check measures the floorplan and global placement databases, and A1 keeps revision A0's: its sign-off run's
# frozen check holds the base layers, pins, pin order and outline to A0's final database. So the check runs on A0's
# databases and says so.
check-floorplan-a1:
	@echo "check-floorplan-a1: revision A1 has A0's floorplan and placement (frozen in signoff/btf_a1.toml); checking A0's"
	python3 $(FLOW_SCRIPTS)/check_floorplan.py $(FLOW_BUILD)/gpl

# Show that the floorplan check fails on a bad set of measurements
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)
	@python3 $(FLOW_SCRIPTS)/check_floorplan.py judge $(BTF_ROOT)/tests/cases/floorplan_check_bad.json > $(FLOW_BUILD)/floorplan_check_bad.log 2>&1; \
	status=$$?; grep -v ": ok " $(FLOW_BUILD)/floorplan_check_bad.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL utilization" $(FLOW_BUILD)/floorplan_check_bad.log && \
	  grep -q "FAIL .*chains, 8 expected" $(FLOW_BUILD)/floorplan_check_bad.log && \
	  grep -q "FAIL 1 pairs of SRAMs closer than" $(FLOW_BUILD)/floorplan_check_bad.log; then \
	  echo "check-floorplan-bad: the bad measurements failed, as they must"; \
	else echo "check-floorplan-bad: the bad measurements did not fail as expected"; exit 1; fi

early:
	cd $(BTF_ROOT) && signoff run signoff/btf.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff_early

# Revision A1, the metal-only change of release 1.2
include $(BTF_ROOT)/eco/a1/a1.mk
