# Revision A1 (release 1.2) flow targets
# Included by flow/flow.mk, after its stage and ORFS definitions.

A1_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
A1_RTL = $(A1_ROOT)/build/a1/rtl
A1_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/btf/a1
A1_REPORTS = $(FLOW_BUILD)/reports/ihp-sg13g2/btf/a1
A1_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/btf/a1
A1_SCRIPTS = $(addprefix $(A1_ROOT)/eco/a1/,map.tcl route.py logic.tsv) $(addprefix $(A1_ROOT)/flow/,eco_electrical.tcl eco_verify.tcl)
A1_SYNTH_INPUTS = $(addprefix $(A1_ROOT)/,eco/a1/rtl.patch eco/a1/apply_patch.sh constraints/btf_flow.sdc \
  constraints/btf_func.sdc flow/config.mk flow/synth.mk flow/synth.tcl)
A1_ORFS = $(ORFS) FLOW_VARIANT=a1 BTF_RTL=$(A1_RTL)
VIEWS_A1_OUT = $(A1_ROOT)/build/views_a1

.PHONY: a1-rtl a1-synth a1-synth-stage a1 views-a1 a1-map-only check-a1-map-bad views-commit-a1

# The A1 RTL: rtl/ with eco/a1/rtl.patch applied, in the build folder
a1-rtl:
	bash $(A1_ROOT)/eco/a1/apply_patch.sh $(A1_RTL)

# Synthesize the A1 RTL with revision A0's synthesis script
# The stage runs in a second make, so that it hashes the patched files that a1-rtl has just written.
a1-synth: a1-rtl
	$(MAKE) -f $(A1_ROOT)/flow/flow.mk a1-synth-stage NUM_CORES=$(NUM_CORES)

a1-synth-stage:
	$(STAGE) a1-synth --inputs $(sort $(wildcard $(A1_RTL)/*.sv)) $(A1_SYNTH_INPUTS) --outputs $(A1_RESULTS)/1_2_yosys.v \
	  --command "$(A1_ORFS) clean_synth && $(A1_ORFS) do-yosys-canonicalize do-yosys"

# Map the new logic onto the spares and route the touched nets on metal alone, from revision A0's final database
# The ECO's electrical guard (flow/eco_verify.tcl) then holds the final database's slew, capacitance and fanout.
a1: eco
	$(STAGE) a1 --after eco --inputs $(A1_SCRIPTS) --outputs $(A1_RESULTS)/6_final.odb $(A1_RESULTS)/6_final.gds \
	  --command "set -o pipefail && rm -f $(A1_RESULTS)/6_* $(A1_RESULTS)/a1_* && mkdir -p $(A1_RESULTS) $(A1_REPORTS) $(A1_LOGS) && \
	  A1_SOURCE=$(ECO_RESULTS) RESULTS_DIR=$(A1_RESULTS) REPORTS_DIR=$(A1_REPORTS) \
	    openroad -python -exit -threads $(NUM_CORES) $(A1_ROOT)/eco/a1/route.py 2>&1 | tee $(A1_LOGS)/6_0_a1.log && \
	  cp $(ECO_RESULTS)/6_final.sdc $(A1_RESULTS)/6_1_fill.sdc && cp $(ECO_RESULTS)/6_final.sdc $(A1_RESULTS)/6_final.sdc && \
	  $(A1_ORFS) do-6_report && \
	  $(A1_ORFS) RUN_SCRIPT=$(A1_ROOT)/flow/eco_verify.tcl RUN_LOG_NAME_STEM=6_2_eco_verify run && $(A1_ORFS) do-gds"

# Write the mapped database without routing, for a fault that needs only the netlist
a1-map-only:
	mkdir -p $(A1_RESULTS) $(A1_REPORTS)
	A1_MAP_ONLY=1 A1_SOURCE=$(ECO_RESULTS) RESULTS_DIR=$(A1_RESULTS) REPORTS_DIR=$(A1_REPORTS) \
	  openroad -python -exit -threads 2 $(A1_ROOT)/eco/a1/route.py

# Hand-off views of revision A1
VIEWS_A1_INPUTS = $(A1_RESULTS)/6_final.odb $(A1_RESULTS)/6_final.gds $(sort $(wildcard $(A1_ROOT)/scripts/views/*.tcl \
  $(A1_ROOT)/scripts/views/*.py)) $(A1_ROOT)/scripts/views/views.mk $(A1_ROOT)/constraints/btf_func.sdc \
  $(A1_ROOT)/constraints/btf_shift.sdc
views-a1: a1
	$(STAGE) views-a1 --after a1 --inputs $(VIEWS_A1_INPUTS) --outputs $(VIEWS_A1_OUT)/btf.sha256 \
	  --command "rm -rf $(VIEWS_A1_OUT) && $(MAKE) -f $(A1_ROOT)/scripts/views/views.mk views-build VIEWS_BUILD=$(VIEWS_A1_OUT) \
	  VIEWS_RESULTS=$(A1_RESULTS)"

# The map script on a spare that is already used and on a join pin that isn't there
# Revision A1's own database stands for the first, since every spare it uses is taken. Passes when both stop.
A1_MAP_BAD = $(A1_ROOT)/build/checks_a1/map_bad
check-a1-map-bad:
	@rm -rf $(A1_MAP_BAD) && mkdir -p $(A1_MAP_BAD)/used $(A1_MAP_BAD)/join
	@A1_MAP_ONLY=1 A1_SOURCE=$(A1_RESULTS) RESULTS_DIR=$(A1_MAP_BAD)/used REPORTS_DIR=$(A1_MAP_BAD)/used \
	  openroad -python -exit -threads 2 $(A1_ROOT)/eco/a1/route.py > $(A1_MAP_BAD)/used.log 2>&1; \
	used=$$?; grep "^a1 " $(A1_MAP_BAD)/used.log | tail -n 2; \
	A1_MAP_ONLY=1 A1_LOGIC=$(A1_ROOT)/tests/cases/checks/a1_logic_bad_join.tsv A1_SOURCE=$(ECO_RESULTS) \
	  RESULTS_DIR=$(A1_MAP_BAD)/join REPORTS_DIR=$(A1_MAP_BAD)/join \
	  openroad -python -exit -threads 2 $(A1_ROOT)/eco/a1/route.py > $(A1_MAP_BAD)/join.log 2>&1; \
	join=$$?; grep "^a1 " $(A1_MAP_BAD)/join.log | tail -n 2; \
	if [ $$used -ne 0 ] && grep -q "spare spare_seq_nor2_1 is already used" $(A1_MAP_BAD)/used.log && \
	  [ ! -e $(A1_MAP_BAD)/used/6_final.odb ] && [ $$join -ne 0 ] && \
	  grep -qF "join pin u_axi.s_axi_rdata[0]/DX is not there" $(A1_MAP_BAD)/join.log && [ ! -e $(A1_MAP_BAD)/join/6_final.odb ]; then \
	  echo "check-a1-map-bad: both bad inputs stopped the map, as they must"; \
	else echo "check-a1-map-bad: a bad input did not stop the map as expected"; exit 1; fi

# Copy the committed views of revision A1 from its own build
views-commit-a1:
	$(MAKE) -f $(A1_ROOT)/scripts/views/views.mk views-commit VIEWS_RESULTS=$(A1_RESULTS) VIEWS_BUILD=$(VIEWS_A1_OUT) \
	  VIEWS_COMMITTED=$(A1_ROOT)/views/a1
