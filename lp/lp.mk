# Gislaved-BTF low-power implementation (btf-lp) flow targets
# Included by the top Makefile; also runs on its own as make -f lp/lp.mk TARGET. The implementation builds in build/lp
# with flow variant lp, at its own pinned thread count, so that it can run beside the other parts' builds.

LP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
LP_CORES ?= 4
LP_BUILD ?= $(LP_ROOT)/build/lp
LP_RTL = $(LP_BUILD)/rtl
LP_VARIANT = lp
LP_RESULTS = $(LP_BUILD)/results/ihp-sg13g2/btf/$(LP_VARIANT)
LP_REPORTS = $(LP_BUILD)/reports/ihp-sg13g2/btf/$(LP_VARIANT)
LP_LOGS = $(LP_BUILD)/logs/ihp-sg13g2/btf/$(LP_VARIANT)
LP_OBJECTS = $(LP_BUILD)/objects/ihp-sg13g2/btf/$(LP_VARIANT)
LP_ECO_RESULTS = $(LP_BUILD)/results/ihp-sg13g2/btf/lp_eco
LP_FLOW = $(LP_ROOT)/lp/flow
LP_RELEASED = $(LP_ROOT)/flow
LP_STAGE = python3 $(LP_ROOT)/scripts/flow/stage.py --stamps $(LP_BUILD)/stamps
LP_PYTHON = openroad -python -exit -threads $(LP_CORES)
LP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LP_FLOW)/config.mk \
  WORK_HOME=$(LP_BUILD) FLOW_VARIANT=$(LP_VARIANT) NUM_CORES=$(LP_CORES) BTF_RTL=$(LP_RTL)
LP_UNIT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Inputs of each stage: the released files that the stage reads and the implementation's own
LP_SETTINGS = $(LP_FLOW)/config.mk $(addprefix $(LP_RELEASED)/,synth.mk floorplan.mk place.mk cts.mk route.mk)
LP_SYNTH_INPUTS = $(LP_SETTINGS) $(addprefix $(LP_ROOT)/,constraints/btf_flow.sdc constraints/btf_func.sdc \
  flow/synth.tcl scripts/flow/unit_report.py)
LP_FLOORPLAN_INPUTS = $(addprefix $(LP_RELEASED)/,outline.tcl scan_replace.tcl tracks.tcl fastroute.tcl macros.tcl \
  pins.tcl tapcell.tcl pdn.tcl pdn_check.tcl ties.tcl)
LP_GPL_INPUTS = $(addprefix $(LP_ROOT)/,flow/scan_stitch.tcl flow/slices.tcl flow/port_buffers.tcl scripts/flow/slices.py \
  flow/spares.tcl flow/spares.tsv)
LP_PLACE_INPUTS = $(addprefix $(LP_ROOT)/,flow/place_report.tcl scripts/flow/check_slices.py)
LP_CTS_INPUTS = $(addprefix $(LP_FLOW)/,clock_trunk.tcl cts_repair.tcl) $(addprefix $(LP_RELEASED)/,cts_repair.tcl clock_lift.tcl)
LP_GRT_INPUTS = $(LP_FLOW)/route_layers.tcl $(LP_ROOT)/4l/flow/antennas.tcl $(addprefix $(LP_RELEASED)/,route_layers.tcl \
  sram_diodes.tcl clock_balance.tcl clock_lift.tcl)
LP_ROUTE_INPUTS = $(LP_ROOT)/4l/flow/route_fanout.tcl $(LP_RELEASED)/reroute.tcl

.PHONY: lp-rtl lp-synth lp-synth-stage lp-floorplan lp-gpl lp-place lp-cts lp-grt lp-route lp-final

# The implementation's RTL: revision A1's RTL with lp/rtl.patch, in the build folder
lp-rtl:
	bash $(LP_ROOT)/lp/make_rtl.sh $(LP_RTL)

# Synthesis with the released script and settings, and the count by unit
# The stage runs in a second make, so that it hashes the RTL files that lp-rtl has just written.
lp-synth: lp-rtl
	$(MAKE) --no-print-directory -f $(LP_ROOT)/lp/lp.mk lp-synth-stage LP_CORES=$(LP_CORES)

lp-synth-stage:
	$(LP_STAGE) synth --inputs $(sort $(wildcard $(LP_RTL)/*.sv)) $(LP_SYNTH_INPUTS) \
	  --outputs $(LP_RESULTS)/1_synth.odb $(LP_REPORTS)/synth_units.txt \
	  --command "$(LP_ORFS) clean_synth && $(LP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  python3 $(LP_ROOT)/scripts/flow/unit_report.py $(LP_REPORTS)/synth_units_stat.json $(LP_REPORTS)/synth_units.txt $(LP_UNIT_LIBS)"

# Outline, scan replacement, SRAMs, pins and power grid, all as released
lp-floorplan: lp-synth
	$(LP_STAGE) floorplan --after synth --inputs $(LP_FLOORPLAN_INPUTS) --outputs $(LP_RESULTS)/2_floorplan.odb \
	  --command "$(LP_ORFS) clean_floorplan && $(LP_ORFS) do-floorplan"

# Bit slices, global placement and scan stitching
# The implementation's own stitch hook is named here, for this stage alone, so that the settings that synthesis
# hashes stay as they are.
lp-gpl: lp-floorplan
	$(LP_STAGE) gpl --after floorplan --inputs $(LP_GPL_INPUTS) \
	  --outputs $(LP_RESULTS)/3_3_place_gp.odb $(LP_BUILD)/gpl/3_3_place_gp.odb \
	  --command "rm -f $(LP_RESULTS)/3_*.odb && \
	  $(LP_ORFS) POST_GLOBAL_PLACE_TCL=$(LP_ROOT)/flow/scan_stitch.tcl do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(LP_ORFS) vars && rm -rf $(LP_BUILD)/gpl && mkdir -p $(LP_BUILD)/gpl && \
	  cp $(LP_RESULTS)/2_floorplan.odb $(LP_RESULTS)/3_3_place_gp.odb $(LP_OBJECTS)/vars.sh $(LP_BUILD)/gpl/"

# Repair, detailed placement and the slice check
lp-place: lp-gpl
	$(LP_STAGE) place --after gpl --inputs $(LP_PLACE_INPUTS) --outputs $(LP_RESULTS)/3_place.odb $(LP_REPORTS)/slice_check.tsv \
	  --command "rm -f $(LP_RESULTS)/3_4_*.odb $(LP_RESULTS)/3_5_*.odb $(LP_RESULTS)/3_place.* && \
	  $(LP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(MAKE) --no-print-directory -f $(LP_ROOT)/lp/lp.mk lp-check-slices"

# Clock trunk and leaves, then repair with the tree's latencies
lp-cts: lp-place
	$(LP_STAGE) cts --after place --inputs $(LP_CTS_INPUTS) --outputs $(LP_RESULTS)/4_cts.odb \
	  --command "$(LP_ORFS) clean_cts && $(LP_ORFS) POST_CTS_TCL=$(LP_FLOW)/cts_repair.tcl do-4_1_cts do-4_cts"

# Global route with antenna repair and the clock balance
# As in global placement, the implementation's own hooks are named for this stage alone. The antenna hook is the
# four-lane derivative's, which fits this block unchanged.
lp-grt: lp-cts
	$(LP_STAGE) grt --after cts --inputs $(LP_GRT_INPUTS) --outputs $(LP_RESULTS)/5_1_grt.odb \
	  --command "rm -f $(LP_RESULTS)/5_*.odb && $(LP_ORFS) PRE_GLOBAL_ROUTE_TCL=$(LP_FLOW)/route_layers.tcl \
	  POST_GLOBAL_ROUTE_TCL=$(LP_ROOT)/4l/flow/antennas.tcl do-5_1_grt"

# Detailed route and fill
# The fanout split after the router's diodes is the four-lane derivative's, used as it is. The released one splits with
# repair_design, which stopped on the SRAM wrapper's held read-enable delay cell once the router had put diodes on that
# net (RSZ-3006 in the first layout of the accumulators' gated sums).
lp-route: lp-grt
	$(LP_STAGE) route --after grt --inputs $(LP_ROUTE_INPUTS) --outputs $(LP_RESULTS)/5_route.odb \
	  --command "rm -f $(LP_RESULTS)/5_2_*.odb $(LP_RESULTS)/5_3_*.odb $(LP_RESULTS)/5_route.* && \
	  $(LP_ORFS) POST_DETAIL_ROUTE_TCL=$(LP_ROOT)/4l/flow/route_fanout.tcl do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# Final database, netlist, parasitics and GDS
lp-final: lp-route
	$(LP_STAGE) final --after route --outputs $(LP_RESULTS)/6_final.odb $(LP_RESULTS)/6_final.gds \
	  --command "rm -f $(LP_RESULTS)/6_* && $(LP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && $(LP_ORFS) do-gds"

# Gates over the antenna limit in the routed GDS, with no credit for distant drivers
LP_ECO_ANTENNA = $(LP_BUILD)/eco_antenna
.PHONY: lp-eco-antenna lp-eco
lp-eco-antenna: lp-final
	$(LP_STAGE) eco-antenna --after final --inputs $(LP_ROOT)/scripts/checks/antenna_strict.py \
	  --outputs $(LP_ECO_ANTENNA)/items.tsv \
	  --command "rm -rf $(LP_ECO_ANTENNA) && python3 $(LP_ROOT)/scripts/checks/antenna_strict.py list $(LP_RESULTS)/6_final.gds \
	  --top btf --build $(LP_ECO_ANTENNA) --table $(LP_ECO_ANTENNA)/items.tsv"

# Metal and placement ECO on the routed database with the released script, in a variant of its own
LP_ECO_INPUTS = $(LP_RELEASED)/eco_source.py $(LP_FLOW)/eco_arrival.tcl $(LP_ROOT)/lp/clock_arrival_a1.tsv $(addprefix $(LP_RELEASED)/,eco.tcl port_buffers.tcl eco_clock.tcl clock_lift.tcl \
  reroute.tcl eco_electrical.tcl eco_verify.tcl)
# The ECO starts from a copy of the routed database in which the SRAM wrappers' delay cells are free (flow/eco_source.py)
LP_ECO_SOURCE = $(LP_BUILD)/eco_source
# As the balance after global routing (lp/flow/config.mk), wider than the released 0.40 ns for the mean arrival
LP_ECO_CLOCK_WINDOW = 0.48
# The bus clock's root stage chosen again on extracted parasitics after the ECO, against revision A1's mean arrival
LP_ARRIVAL_ORFS = $(LP_ORFS) FLOW_VARIANT=lp_eco BTF_LP_ARRIVAL_REFERENCE=$(LP_ROOT)/lp/clock_arrival_a1.tsv \
  RUN_SCRIPT=$(LP_FLOW)/eco_arrival.tcl RUN_LOG_NAME_STEM=6_0_eco_arrival run
LP_ECO_ORFS = $(LP_ORFS) FLOW_VARIANT=lp_eco BTF_ECO_SOURCE=$(LP_ECO_SOURCE) BTF_ECO_ANTENNA=$(LP_ECO_ANTENNA)/items.tsv \
  BTF_ECO_CLOCK_WINDOW=$(LP_ECO_CLOCK_WINDOW) RUN_SCRIPT=$(LP_RELEASED)/eco.tcl
lp-eco: lp-eco-antenna
	$(LP_STAGE) eco --after eco-antenna --inputs $(LP_ECO_INPUTS) --outputs $(LP_ECO_RESULTS)/6_final.odb $(LP_ECO_RESULTS)/6_final.gds \
	  --command "rm -rf $(LP_ECO_RESULTS) $(LP_ECO_SOURCE) && mkdir -p $(LP_ECO_RESULTS) && \
	  $(LP_PYTHON) $(LP_RELEASED)/eco_source.py $(LP_RESULTS) $(LP_ECO_SOURCE) && \
	  $(LP_ECO_ORFS) BTF_ECO_ROUND=1 RUN_LOG_NAME_STEM=6_0_eco_1 run && \
	  $(LP_ECO_ORFS) BTF_ECO_ROUND=2 RUN_LOG_NAME_STEM=6_0_eco_2 run && \
	  $(LP_ARRIVAL_ORFS) && \
	  $(LP_ORFS) FLOW_VARIANT=lp_eco do-6_report && \
	  $(LP_ORFS) FLOW_VARIANT=lp_eco RUN_SCRIPT=$(LP_RELEASED)/eco_verify.tcl RUN_LOG_NAME_STEM=6_2_eco_verify run && \
	  $(LP_ORFS) FLOW_VARIANT=lp_eco do-gds"

# Slice check on the placed database
LP_SLICE_DB ?= $(LP_RESULTS)/3_place.odb
LP_SLICE_REPORT ?= $(LP_REPORTS)/slice_check.tsv
.PHONY: lp-check-slices lp-check-floorplan
lp-check-slices:
	@mkdir -p $(dir $(LP_SLICE_REPORT))
	$(LP_PYTHON) $(LP_ROOT)/scripts/flow/check_slices.py measure $(LP_SLICE_DB) $(LP_SLICE_REPORT)
	python3 $(LP_ROOT)/scripts/flow/check_slices.py judge $(LP_SLICE_REPORT)

# Floorplan and scan check on the floorplan and global placement databases
lp-check-floorplan:
	python3 $(LP_ROOT)/scripts/flow/check_floorplan.py $(LP_BUILD)/gpl

# The locked testbench with revision A1's vectors, twelve runs at revision 1, on the implementation's RTL
LP_TB_RUNS = workload ring dwell256 drain abort coeff malformed bus reset_core reset_bus reset_both abort_flag
LP_TB_RTL = $(addprefix $(LP_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))'))
.PHONY: lp-bench lp-signoff-function
lp-bench: lp-rtl
	@$(MAKE) --no-print-directory -C $(LP_ROOT) -f tb/tb.mk bench TB_BUILD=build/tb_lp TB_RTL="$(LP_TB_RTL)" \
	  TB_RUNS="$(LP_TB_RUNS)" TB_REVISION=1

# Sign-off checks of the implementation that need only the sources
lp-signoff-function: lp-rtl
	cd $(LP_ROOT) && signoff run signoff/btf_lp.toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out build/signoff_function_lp

# Whole sign-off run of the implementation, its power in the dwell window and its own checks
# The frozen outline, pins and pin order are read from revision A0's ECO database, which make signoff builds beside this
# one: given LP_WAIT_FOR, the sign-off run waits until that file exists, which make signoff writes when A0's flow ends.
# The dwell-window check and the clock tree check judge against revision A1 of the same run: given LP_A1_FLOW_DONE, the
# dwell-window check waits for A1's flow, and given LP_A1_CHECKS_DONE, the own checks wait for A1's own checks, whose
# clock tree check writes A1's means (LP_A1_MEANS). The sign-off run's parasitics and IR folders feed the own checks,
# so they run after it. Every check runs, and the target fails if any of them failed.
LP_SIGNOFF_OUT ?= build/signoff/btf-lp
LP_SIGNOFF_DWELL_OUT ?= build/signoff/btf-lp-dwell
LP_SIGNOFF_A1_DWELL_OUT ?= build/signoff/btf-a1-dwell
LP_SIGNOFF_CORES ?= 6
LP_SIGNOFF_ARGS ?=
LP_SIGNOFF_LOCK ?=
LP_WAIT_FOR ?=
LP_A1_FLOW_DONE ?=
LP_A1_CHECKS_DONE ?=
# Revision A1's mean clock arrivals, written by its own clock tree check (make own-checks for A1 in make signoff)
LP_A1_MEANS ?= $(LP_ROOT)/build/checks_a1/clock_tree_means.tsv
# The build folder as sign-off's configuration names it, from the project's root
LP_SIGNOFF_BUILD = -D build=$(patsubst $(LP_ROOT)/%,%,$(LP_BUILD))
# Sign-off builds each planted fault with make in a copy of the project, so this make's variables are kept from it
# (a build folder given here would otherwise send the copy's build into this one). A variable given on the command
# line also reaches the environment, so LP_BUILD is dropped as well: with LP_BUILD=build/lp6 the copy's planted RTL was
# written into build/lp6/rtl.
LP_SIGNOFF_ENV = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u LP_BUILD
.PHONY: lp-signoff lp-power-dwell
lp-signoff:
	@failed=""; \
	run() { echo "lp-signoff: running $$1"; shift; if "$$@"; then echo "lp-signoff: passed"; \
	  else failed="$$failed $$name"; echo "lp-signoff: FAILED"; fi; }; \
	wait_for() { if [ -n "$$1" ]; then echo "lp-signoff: waiting for $$1"; while [ ! -e "$$1" ]; do sleep 30; done; fi; }; \
	name=flow; run "the implementation's flow to the ECO database and its views" \
	  $(MAKE) --no-print-directory -f $(LP_ROOT)/lp/lp.mk lp-views LP_CORES=$(LP_CORES); \
	wait_for "$(LP_WAIT_FOR)"; \
	name=signoff; run "signoff run of btf-lp" bash -c "cd $(LP_ROOT) && $(LP_SIGNOFF_LOCK) $(LP_SIGNOFF_ENV) signoff run signoff/btf_lp.toml \
	  $(LP_SIGNOFF_BUILD) -j $(LP_SIGNOFF_CORES) --out $(LP_SIGNOFF_OUT) $(LP_SIGNOFF_ARGS) > $(LP_BUILD)/signoff.log 2>&1; \
	  tail -n 3 $(LP_BUILD)/signoff.log; tail -n 1 $(LP_BUILD)/signoff.log | grep -q 'SIGNOFF PASS'"; \
	wait_for "$(LP_A1_FLOW_DONE)"; \
	name=dwell; run "power in the dwell window against revision A1's of this run" $(MAKE) --no-print-directory -f $(LP_ROOT)/lp/lp.mk \
	  lp-power-dwell; \
	wait_for "$(LP_A1_CHECKS_DONE)"; \
	name=checks; run "own checks of the implementation, slices and floorplan included" \
	  $(MAKE) --no-print-directory -f $(LP_ROOT)/lp/lp.mk lp-own-checks LP_OWN_SIGNOFF=$(LP_ROOT)/$(LP_SIGNOFF_OUT); \
	if [ -n "$$failed" ]; then echo "lp-signoff: FAILED:$$failed"; exit 1; fi; \
	echo "lp-signoff: every check passed"

# Sign-off's power checks of revision A1 and of the implementation over the dwell window, the implementation held 10%
# below A1's figure there
# A1's check runs here on A1's database of the same build, so that the figure is always that of the A1 that ships.
lp-power-dwell:
	cd $(LP_ROOT) && $(LP_SIGNOFF_ENV) signoff run signoff/btf_a1_dwell.toml --only power -j 4 --out $(LP_SIGNOFF_A1_DWELL_OUT) \
	  > $(LP_BUILD)/signoff_a1_dwell.log 2>&1; tail -n 4 $(LP_BUILD)/signoff_a1_dwell.log
	cd $(LP_ROOT) && $(LP_SIGNOFF_ENV) signoff run signoff/btf_lp_dwell.toml $(LP_SIGNOFF_BUILD) --only power -j 4 --out $(LP_SIGNOFF_DWELL_OUT) \
	  > $(LP_BUILD)/signoff_dwell.log 2>&1; tail -n 4 $(LP_BUILD)/signoff_dwell.log
	python3 $(LP_ROOT)/lp/scripts/power_window.py $(LP_ROOT)/$(LP_SIGNOFF_DWELL_OUT)/report.json \
	  $(LP_ROOT)/$(LP_SIGNOFF_A1_DWELL_OUT)/report.json --config $(LP_ROOT)/signoff/btf_lp_dwell.toml \
	  --a1-config $(LP_ROOT)/signoff/btf_a1_dwell.toml

# Views, own checks, power breakdown and the side-by-side check of A1's and the implementation's RTL
-include $(LP_ROOT)/lp/checks.mk
-include $(LP_ROOT)/lp/power.mk
-include $(LP_ROOT)/lp/equiv/equiv.mk

# Show that the window check fails on a figure 9.2% below revision A1's, short of the 10% cut
.PHONY: lp-power-window-bad
lp-power-window-bad:
	@mkdir -p $(LP_BUILD)
	@python3 $(LP_ROOT)/lp/scripts/power_window.py $(LP_ROOT)/tests/cases/lp/power_window_high.json \
	  $(LP_ROOT)/tests/cases/lp/power_window_a1.json --config $(LP_ROOT)/signoff/btf_lp_dwell.toml \
	  --a1-config $(LP_ROOT)/signoff/btf_a1_dwell.toml > $(LP_BUILD)/power_window_bad.log 2>&1; \
	status=$$?; cat $(LP_BUILD)/power_window_bad.log; \
	if [ $$status -ne 0 ] && grep -q "more than the 83.218 mW allowed" $(LP_BUILD)/power_window_bad.log; then \
	  echo "lp-power-window-bad: the figure failed, as it must"; \
	else echo "lp-power-window-bad: the figure did not fail as expected"; exit 1; fi

# Revision A1's means that steer the ECO's arrival step, written from A1's own clock tree check
# LP_A1_RUN names the run that measured them, in the file.
LP_A1_RUN ?=
.PHONY: lp-arrival-reference lp-arrival-reference-bad
lp-arrival-reference:
	@test -n "$(LP_A1_RUN)" || { echo "lp-arrival-reference: give LP_A1_RUN, the run that measured $(LP_A1_MEANS)"; exit 1; }
	python3 $(LP_ROOT)/lp/scripts/arrival_reference.py write $(LP_A1_MEANS) $(LP_ROOT)/lp/clock_arrival_a1.tsv \
	  --source "revision A1 of run $(LP_A1_RUN)"

# Show that the reference check fails on the reference of release 1.5.2, measured on release 1.5.1's A1, against
# release 1.5.2's A1
lp-arrival-reference-bad:
	@mkdir -p $(LP_BUILD)
	@python3 $(LP_ROOT)/lp/scripts/arrival_reference.py compare $(LP_ROOT)/tests/cases/lp/clock_arrival_a1_stale.tsv \
	  $(LP_ROOT)/tests/cases/lp/clock_means_a1.tsv > $(LP_BUILD)/arrival_reference_bad.log 2>&1; \
	status=$$?; cat $(LP_BUILD)/arrival_reference_bad.log; \
	if [ $$status -ne 0 ] && grep -q "was not measured on the revision A1 of this run" $(LP_BUILD)/arrival_reference_bad.log; then \
	  echo "lp-arrival-reference-bad: the stale reference failed, as it must"; \
	else echo "lp-arrival-reference-bad: the stale reference did not fail as expected"; exit 1; fi

# Power estimate of a stage's database with the workload's activity, whole run and dwell window
# Sign-off's power check needs a routed layout, so a stage before it is judged by lp/scripts/power_estimate.tcl: the
# typical corner, the specification's port drivers and loads, wires estimated from placement or global routes, and the activity of sign-off's
# own simulation of that stage's netlist, which its power check writes before it stops on the unrouted database. The
# reference is revision A1's function on revision A0's database of the same stage (A1 changes only spares on metal).
LP_ESTIMATE_STAGE ?= 4_cts
LP_ESTIMATE_PARASITICS = $(if $(findstring 5_1_grt,$(LP_ESTIMATE_STAGE)),global_routing,placement)
LP_ESTIMATE_OUT = $(LP_BUILD)/estimate/$(LP_ESTIMATE_STAGE)
.PHONY: lp-power-estimate
lp-power-estimate:
	@rm -rf $(LP_ESTIMATE_OUT) && mkdir -p $(LP_ESTIMATE_OUT)
	@cd $(LP_ROOT) && for part in lp a1; do \
	  if [ $$part = lp ]; then config=signoff/btf_lp.toml; db=$(LP_RESULTS)/$(LP_ESTIMATE_STAGE).odb; \
	  else config=signoff/btf_a1.toml; db=build/flow/results/ihp-sg13g2/btf/base/$(LP_ESTIMATE_STAGE).odb; fi; \
	  test -s $$db || { echo "lp-power-estimate: $$db is missing"; exit 1; }; \
	  for window in whole dwell; do \
	    probe=$(LP_ESTIMATE_OUT)/$${part}_$${window}; \
	    sed -e "s#^odb = .*#odb = \"$$db\"#" $$config > $$probe.toml; \
	    if [ $$window = dwell ]; then sed -i 's#^\[power\]#[power]\nfrom_ns = 26300\nto_ns = 33700#' $$probe.toml; fi; \
	    echo "lp-power-estimate: $$part, $$window, simulating $$db"; \
	    signoff run $$probe.toml --only power -j 2 --out $$probe.signoff > $$probe.signoff.log 2>&1; \
	    test -s $$probe.signoff/activity/activity.tcl || { echo "lp-power-estimate: no activity in $$probe.signoff"; exit 1; }; \
	    POWER_DB=$$db POWER_ACTIVITY=$$probe.signoff/activity/activity.tcl POWER_PARASITICS=$(LP_ESTIMATE_PARASITICS) POWER_TABLE=$$probe.tsv PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	      openroad -no_init -no_splash -exit -threads 4 $(LP_ROOT)/lp/scripts/power_estimate.tcl > $$probe.log 2>&1 || \
	      { tail -n 5 $$probe.log; exit 1; }; \
	    grep -A9 "^Group" $$probe.log | sed "s/^/lp-power-estimate: $$part $$window: /"; \
	  done; \
	done
