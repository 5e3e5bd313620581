# Gislaved-BTF four-lane derivative (btf_4l) flow targets
# Included by the top Makefile; also runs on its own as make -f 4l/4l.mk TARGET. The derivative builds in build/4l
# with flow variant 4l, at its own pinned thread count, so that it can run beside the three-lane block's build.

D4L_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
D4L_CORES ?= 5
D4L_BUILD ?= $(D4L_ROOT)/build/4l
D4L_RTL = $(D4L_BUILD)/rtl
D4L_VARIANT = 4l
D4L_RESULTS = $(D4L_BUILD)/results/ihp-sg13g2/btf_4l/$(D4L_VARIANT)
D4L_REPORTS = $(D4L_BUILD)/reports/ihp-sg13g2/btf_4l/$(D4L_VARIANT)
D4L_LOGS = $(D4L_BUILD)/logs/ihp-sg13g2/btf_4l/$(D4L_VARIANT)
D4L_OBJECTS = $(D4L_BUILD)/objects/ihp-sg13g2/btf_4l/$(D4L_VARIANT)
D4L_ECO_RESULTS = $(D4L_BUILD)/results/ihp-sg13g2/btf_4l/4l_eco
D4L_SCRIPTS = $(D4L_ROOT)/4l/scripts
D4L_FLOW = $(D4L_ROOT)/4l/flow
D4L_RELEASED = $(D4L_ROOT)/flow
D4L_STAGE = python3 $(D4L_ROOT)/scripts/flow/stage.py --stamps $(D4L_BUILD)/stamps
D4L_PYTHON = openroad -python -exit -threads $(D4L_CORES)
D4L_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(D4L_FLOW)/config.mk \
  WORK_HOME=$(D4L_BUILD) FLOW_VARIANT=$(D4L_VARIANT) NUM_CORES=$(D4L_CORES) BTF_RTL=$(D4L_RTL)
D4L_UNIT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Inputs of each stage: the released files that the stage reads and the derivative's own
D4L_SETTINGS = $(D4L_FLOW)/config.mk $(addprefix $(D4L_RELEASED)/,synth.mk floorplan.mk place.mk cts.mk route.mk)
D4L_SHIMS = $(addprefix $(D4L_FLOW)/,port_buffers.tcl clock_lift.tcl clock_balance.tcl reroute.tcl sram_diodes.tcl \
  eco_clock.tcl)
D4L_SYNTH_INPUTS = $(D4L_SETTINGS) $(addprefix $(D4L_ROOT)/,constraints/btf_flow.sdc constraints/btf_func.sdc \
  flow/synth.tcl 4l/scripts/unit_report.py scripts/flow/unit_report.py)
D4L_FLOORPLAN_INPUTS = $(addprefix $(D4L_RELEASED)/,outline.tcl scan_replace.tcl tracks.tcl fastroute.tcl tapcell.tcl \
  pdn.tcl pdn_check.tcl ties.tcl) $(addprefix $(D4L_FLOW)/,macros.tcl pins.tcl)
D4L_GPL_INPUTS = $(addprefix $(D4L_RELEASED)/,slices.tcl scan_stitch.tcl port_buffers.tcl) $(D4L_SHIMS) \
  $(addprefix $(D4L_FLOW)/,spares.tcl spares.tsv) $(D4L_SCRIPTS)/slices.py
D4L_PLACE_INPUTS = $(D4L_RELEASED)/place_report.tcl $(D4L_SCRIPTS)/check_slices.py
D4L_CTS_INPUTS = $(D4L_FLOW)/clock_trunk.tcl $(addprefix $(D4L_RELEASED)/,cts_repair.tcl clock_lift.tcl) $(D4L_SHIMS)
D4L_GRT_INPUTS = $(addprefix $(D4L_RELEASED)/,route_layers.tcl sram_diodes.tcl clock_balance.tcl clock_lift.tcl) $(D4L_FLOW)/antennas.tcl $(D4L_SHIMS)
D4L_ROUTE_INPUTS = $(D4L_RELEASED)/reroute.tcl $(D4L_FLOW)/route_fanout.tcl

.PHONY: 4l-rtl 4l-synth 4l-synth-stage 4l-floorplan 4l-gpl 4l-place 4l-cts 4l-grt 4l-route 4l-final

# The derivative's RTL: revision A1's RTL with the top btf_4l, in the build folder
4l-rtl:
	bash $(D4L_ROOT)/4l/make_rtl.sh $(D4L_RTL)

# Synthesis with the released script and settings, and the count by unit
# The stage runs in a second make, so that it hashes the RTL files that 4l-rtl has just written.
4l-synth: 4l-rtl
	$(MAKE) --no-print-directory -f $(D4L_ROOT)/4l/4l.mk 4l-synth-stage D4L_CORES=$(D4L_CORES)

4l-synth-stage:
	$(D4L_STAGE) synth --inputs $(sort $(wildcard $(D4L_RTL)/*.sv)) $(D4L_SYNTH_INPUTS) \
	  --outputs $(D4L_RESULTS)/1_synth.odb $(D4L_REPORTS)/synth_units.txt \
	  --command "$(D4L_ORFS) clean_synth && $(D4L_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	  python3 $(D4L_SCRIPTS)/unit_report.py $(D4L_REPORTS)/synth_units_stat.json $(D4L_REPORTS)/synth_units.txt $(D4L_UNIT_LIBS)"

# Outline, scan replacement, SRAMs, pins and power grid
4l-floorplan: 4l-synth
	$(D4L_STAGE) floorplan --after synth --inputs $(D4L_FLOORPLAN_INPUTS) --outputs $(D4L_RESULTS)/2_floorplan.odb \
	  --command "$(D4L_ORFS) clean_floorplan && $(D4L_ORFS) do-floorplan"

# Bit slices, global placement and scan stitching
4l-gpl: 4l-floorplan
	$(D4L_STAGE) gpl --after floorplan --inputs $(D4L_GPL_INPUTS) \
	  --outputs $(D4L_RESULTS)/3_3_place_gp.odb $(D4L_BUILD)/gpl/3_3_place_gp.odb \
	  --command "rm -f $(D4L_RESULTS)/3_*.odb && $(D4L_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(D4L_ORFS) vars && rm -rf $(D4L_BUILD)/gpl && mkdir -p $(D4L_BUILD)/gpl && \
	  cp $(D4L_RESULTS)/2_floorplan.odb $(D4L_RESULTS)/3_3_place_gp.odb $(D4L_OBJECTS)/vars.sh $(D4L_BUILD)/gpl/"

# Repair, detailed placement and the slice check
4l-place: 4l-gpl
	$(D4L_STAGE) place --after gpl --inputs $(D4L_PLACE_INPUTS) --outputs $(D4L_RESULTS)/3_place.odb $(D4L_REPORTS)/slice_check.tsv \
	  --command "rm -f $(D4L_RESULTS)/3_4_*.odb $(D4L_RESULTS)/3_5_*.odb $(D4L_RESULTS)/3_place.* && \
	  $(D4L_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(MAKE) --no-print-directory -f $(D4L_ROOT)/4l/4l.mk 4l-check-slices"

# Clock trunk and leaves, then repair with the tree's latencies
4l-cts: 4l-place
	$(D4L_STAGE) cts --after place --inputs $(D4L_CTS_INPUTS) --outputs $(D4L_RESULTS)/4_cts.odb \
	  --command "$(D4L_ORFS) clean_cts && $(D4L_ORFS) do-4_1_cts do-4_cts"

# Global route with antenna repair and the clock balance
4l-grt: 4l-cts
	$(D4L_STAGE) grt --after cts --inputs $(D4L_GRT_INPUTS) --outputs $(D4L_RESULTS)/5_1_grt.odb \
	  --command "rm -f $(D4L_RESULTS)/5_*.odb && $(D4L_ORFS) do-5_1_grt"

# Detailed route and fill
4l-route: 4l-grt
	$(D4L_STAGE) route --after grt --inputs $(D4L_ROUTE_INPUTS) --outputs $(D4L_RESULTS)/5_route.odb \
	  --command "rm -f $(D4L_RESULTS)/5_2_*.odb $(D4L_RESULTS)/5_3_*.odb $(D4L_RESULTS)/5_route.* && \
	  $(D4L_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# Final database, netlist, parasitics and GDS
4l-final: 4l-route
	$(D4L_STAGE) final --after route --outputs $(D4L_RESULTS)/6_final.odb $(D4L_RESULTS)/6_final.gds \
	  --command "rm -f $(D4L_RESULTS)/6_* && $(D4L_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && $(D4L_ORFS) do-gds"

# Gates over the antenna limit in the routed GDS, with no credit for distant drivers
D4L_ECO_ANTENNA = $(D4L_BUILD)/eco_antenna
.PHONY: 4l-eco-antenna 4l-eco
4l-eco-antenna: 4l-final
	$(D4L_STAGE) eco-antenna --after final --inputs $(D4L_ROOT)/scripts/checks/antenna_strict.py \
	  --outputs $(D4L_ECO_ANTENNA)/items.tsv \
	  --command "rm -rf $(D4L_ECO_ANTENNA) && python3 $(D4L_ROOT)/scripts/checks/antenna_strict.py list $(D4L_RESULTS)/6_final.gds \
	  --top btf_4l --build $(D4L_ECO_ANTENNA) --table $(D4L_ECO_ANTENNA)/items.tsv"

# Metal and placement ECO on the routed database with the released script, in a variant of its own
D4L_ECO_INPUTS = $(addprefix $(D4L_RELEASED)/,eco.tcl port_buffers.tcl eco_clock.tcl clock_lift.tcl reroute.tcl eco_electrical.tcl \
  eco_verify.tcl) $(D4L_SHIMS)
D4L_ECO_ORFS = $(D4L_ORFS) FLOW_VARIANT=4l_eco BTF_ECO_SOURCE=$(D4L_RESULTS) BTF_ECO_ANTENNA=$(D4L_ECO_ANTENNA)/items.tsv \
  BTF_ECO_CLOCK_WINDOW=$(D4L_ECO_CLOCK_WINDOW) BTF_ECO_CAP_MARGIN=$(D4L_ECO_CAP_MARGIN) \
  BTF_ECO_CAP_UPSIZE=$(D4L_ECO_CAP_UPSIZE) BTF_ECO_ROUNDS=3 RUN_SCRIPT=$(D4L_RELEASED)/eco.tcl
D4L_ECO_CLOCK_WINDOW = 0.40
# Sign-off read three pins of the mended layout 3% over 300 fF where the ECO had left them inside its 5% margin
D4L_ECO_CAP_MARGIN = 15
# The margin did not clear them, since repair_design has no wire estimate after routing; the ECO's own step upsizes or
# buffers each driver over 90% of its limit on the annotated load (flow/eco.tcl)
D4L_ECO_CAP_UPSIZE = 10
# Three rounds, so that the nets that round 2 adds (repair_design buffers by its wire-load estimate after routing) are
# judged by round 3 on extracted wires
4l-eco: 4l-eco-antenna
	$(D4L_STAGE) eco --after eco-antenna --inputs $(D4L_ECO_INPUTS) --outputs $(D4L_ECO_RESULTS)/6_final.odb $(D4L_ECO_RESULTS)/6_final.gds \
	  --command "rm -rf $(D4L_ECO_RESULTS) && mkdir -p $(D4L_ECO_RESULTS) && \
	  $(D4L_ECO_ORFS) BTF_ECO_ROUND=1 RUN_LOG_NAME_STEM=6_0_eco_1 run && \
	  $(D4L_ECO_ORFS) BTF_ECO_ROUND=2 RUN_LOG_NAME_STEM=6_0_eco_2 run && \
	  $(D4L_ECO_ORFS) BTF_ECO_ROUND=3 RUN_LOG_NAME_STEM=6_0_eco_3 run && \
	  $(D4L_ORFS) FLOW_VARIANT=4l_eco do-6_report && \
	  $(D4L_ORFS) FLOW_VARIANT=4l_eco RUN_SCRIPT=$(D4L_RELEASED)/eco_verify.tcl RUN_LOG_NAME_STEM=6_2_eco_verify run && \
	  $(D4L_ORFS) FLOW_VARIANT=4l_eco do-gds"

# Slice check on the placed database
D4L_SLICE_DB ?= $(D4L_RESULTS)/3_place.odb
D4L_SLICE_REPORT ?= $(D4L_REPORTS)/slice_check.tsv
.PHONY: 4l-check-slices
4l-check-slices:
	@mkdir -p $(dir $(D4L_SLICE_REPORT))
	$(D4L_PYTHON) $(D4L_SCRIPTS)/check_slices.py measure $(D4L_SLICE_DB) $(D4L_SLICE_REPORT)
	python3 $(D4L_SCRIPTS)/check_slices.py judge $(D4L_SLICE_REPORT)

# Hand-off views and own checks of the derivative
-include $(D4L_ROOT)/4l/checks.mk

# Floorplan and scan check on the floorplan and global placement databases
.PHONY: 4l-check-floorplan 4l-check-floorplan-bad
4l-check-floorplan:
	python3 $(D4L_SCRIPTS)/check_floorplan.py $(D4L_BUILD)/gpl

# Show that the floorplan check fails on measurements with six SRAMs, a chain 7 of the plan's old length and lanes 1
# and 2 whose SRAMs touch
4l-check-floorplan-bad:
	@mkdir -p $(D4L_BUILD)
	@python3 $(D4L_SCRIPTS)/check_floorplan.py judge $(D4L_ROOT)/tests/cases/floorplan_check_bad_4l.json \
	  > $(D4L_BUILD)/floorplan_check_bad.log 2>&1; \
	status=$$?; grep -v ": ok " $(D4L_BUILD)/floorplan_check_bad.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL 6 SRAMs, 8 expected" $(D4L_BUILD)/floorplan_check_bad.log && \
	  grep -q "FAIL chain 7 holds 750 flops" $(D4L_BUILD)/floorplan_check_bad.log && \
	  grep -q "FAIL 2 pairs of SRAMs closer than" $(D4L_BUILD)/floorplan_check_bad.log; then \
	  echo "4l-check-floorplan-bad: the bad measurements failed, as they must"; \
	else echo "4l-check-floorplan-bad: the bad measurements did not fail as expected"; exit 1; fi

# Whole sign-off run of the derivative and its own checks, from its ECO database and views
# The sign-off run's parasitics and IR folders feed the own checks, so they run after it. Every check runs, and the
# target fails if any of them failed.
D4L_SIGNOFF_OUT ?= build/signoff/btf-4l
D4L_SIGNOFF_CORES ?= 6
D4L_SIGNOFF_ARGS ?=
D4L_SIGNOFF_LOCK ?=
.PHONY: 4l-signoff
4l-signoff:
	@failed=""; \
	run() { echo "4l-signoff: running $$1"; shift; if "$$@"; then echo "4l-signoff: passed"; \
	  else failed="$$failed $$name"; echo "4l-signoff: FAILED"; fi; }; \
	name=flow; run "the derivative's flow to the ECO database and its views" \
	  $(MAKE) --no-print-directory -f $(D4L_ROOT)/4l/4l.mk 4l-views D4L_CORES=$(D4L_CORES); \
	name=signoff; run "signoff run of btf-4l" bash -c "cd $(D4L_ROOT) && $(D4L_SIGNOFF_LOCK) signoff run signoff/btf_4l.toml \
	  -j $(D4L_SIGNOFF_CORES) --out $(D4L_SIGNOFF_OUT) $(D4L_SIGNOFF_ARGS) > $(D4L_BUILD)/signoff.log 2>&1; \
	  tail -n 3 $(D4L_BUILD)/signoff.log; tail -n 1 $(D4L_BUILD)/signoff.log | grep -q 'SIGNOFF PASS'"; \
	name=checks; run "own checks of the derivative, slices and floorplan included" \
	  $(MAKE) --no-print-directory -f $(D4L_ROOT)/4l/4l.mk 4l-own-checks D4L_OWN_SIGNOFF=$(D4L_ROOT)/$(D4L_SIGNOFF_OUT); \
	if [ -n "$$failed" ]; then echo "4l-signoff: FAILED:$$failed"; exit 1; fi; \
	echo "4l-signoff: every check passed"

# Spare cell table of the floorplan document and the cluster boxes of the layout picture, from the ECO database
D4L_SPARE_DB ?= $(D4L_ECO_RESULTS)/6_final.odb
.PHONY: 4l-spare-table 4l-layout-image
4l-spare-table:
	$(D4L_PYTHON) $(D4L_SCRIPTS)/spare_table.py $(D4L_SPARE_DB) $(D4L_ROOT)/doc/spare_cells_4l.rst $(D4L_BUILD)/spare_clusters.tsv

# Routed layout picture from the GDS, with the spare clusters framed
D4L_LAYOUT_GDS ?= $(D4L_ECO_RESULTS)/6_final.gds
4l-layout-image: 4l-spare-table
	python3 $(D4L_ROOT)/scripts/flow/layout_image.py $(D4L_LAYOUT_GDS) $(D4L_ROOT)/doc/layout_4l.png $(D4L_BUILD)/spare_clusters.tsv
