# Low-power implementation, power breakdown targets
# Included by lp/lp.mk; also runs on its own as make -f lp/power.mk TARGET.

LP_POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LP_POWER_BUILD ?= $(LP_POWER_ROOT)/build/lp_power
LP_POWER_SCRIPT = python3 $(LP_POWER_ROOT)/lp/scripts/power_breakdown.py
LP_POWER_CASES = $(LP_POWER_ROOT)/tests/cases/lp

# Revision A1's sign-off power checks over the whole workload and over the dwell window
LP_POWER_A1_NETLIST = $(LP_POWER_ROOT)/build/flow/results/ihp-sg13g2/btf/a1/6_final.v
LP_POWER_A1_WHOLE = $(LP_POWER_ROOT)/build/signoff/btf-a1
LP_POWER_A1_DWELL = $(LP_POWER_ROOT)/build/signoff/a1-dwell

.PHONY: lp-power-breakdown-a1 lp-power-breakdown-bad

# Tables by unit, cell kind and register for one sign-off folder
define lp_power_breakdown
$(LP_POWER_SCRIPT) --instances $(2)/power/instances.tsv --netlist $(3) --activity $(2)/activity/activity.tcl \
  --label $(1) --out-rst $(LP_POWER_BUILD)/$(1).rst --out-dir $(LP_POWER_BUILD)
endef

lp-power-breakdown-a1:
	@mkdir -p $(LP_POWER_BUILD)
	$(call lp_power_breakdown,a1_whole,$(LP_POWER_A1_WHOLE),$(LP_POWER_A1_NETLIST))
	$(call lp_power_breakdown,a1_dwell,$(LP_POWER_A1_DWELL),$(LP_POWER_A1_NETLIST))

# Run the breakdown on one bad input and expect its own error line
define lp_power_expect
$(LP_POWER_SCRIPT) $(2) --label $(1) --out-rst $(LP_POWER_BUILD)/bad/$(1).rst --out-dir $(LP_POWER_BUILD)/bad \
  > $(LP_POWER_BUILD)/bad/$(1).log 2>&1; \
status=$$?; cat $(LP_POWER_BUILD)/bad/$(1).log; \
if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(LP_POWER_BUILD)/bad/$(1).log)" = "power_breakdown: FAIL" ] && \
  grep -q -E "^power_breakdown: error: $(3)" $(LP_POWER_BUILD)/bad/$(1).log; then \
  echo "lp-power-breakdown-bad: $(1) failed, as it must"; \
else echo "lp-power-breakdown-bad: $(1) did not fail as expected"; failed=1; fi;
endef

# Bad inputs: an instance missing from the netlist, a table cut in a row, positional connections and no activity
LP_POWER_SMALL = --instances $(LP_POWER_CASES)/power_small.tsv --netlist $(LP_POWER_CASES)/power_small.v
LP_POWER_EXTRA = --instances $(LP_POWER_CASES)/power_small_extra.tsv --netlist $(LP_POWER_CASES)/power_small.v
LP_POWER_TRUNCATED = --instances $(LP_POWER_CASES)/power_small_truncated.tsv --netlist $(LP_POWER_CASES)/power_small.v
LP_POWER_UNPARSED = --instances $(LP_POWER_CASES)/power_small.tsv --netlist $(LP_POWER_CASES)/power_small_unparsed.v
LP_POWER_NO_ACTIVITY = $(LP_POWER_SMALL) --activity $(LP_POWER_BUILD)/bad/none.tcl

# The small netlist must pass as it is before each bad input is tried
lp-power-breakdown-bad:
	@mkdir -p $(LP_POWER_BUILD)/bad
	$(LP_POWER_SCRIPT) $(LP_POWER_SMALL) --activity $(LP_POWER_CASES)/power_small_activity.tcl --label small \
	  --out-rst $(LP_POWER_BUILD)/bad/small.rst --out-dir $(LP_POWER_BUILD)/bad
	@failed=0; \
	$(call lp_power_expect,extra_instance,$(LP_POWER_EXTRA),instances of the instances table missing from the netlist: 1. first u_seq.state.2.$$) \
	$(call lp_power_expect,truncated,$(LP_POWER_TRUNCATED),.*power_small_truncated.tsv line 7: 3 fields) \
	$(call lp_power_expect,unparsed,$(LP_POWER_UNPARSED),.*power_small_unparsed.v line 28: cannot parse statement .names instance _101_) \
	$(call lp_power_expect,no_activity,$(LP_POWER_NO_ACTIVITY),missing activity file) \
	exit $$failed
