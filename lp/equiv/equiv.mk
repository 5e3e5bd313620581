# Side-by-side check of A1's and the low-power RTL (design review item LP-EQUIV)
# Runs on its own as make -f lp/equiv/equiv.mk TARGET, or included from another make file.

LP_EQUIV_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
LP_EQUIV_ROOT := $(abspath $(dir $(LP_EQUIV_MAKEFILE))/../..)
LP_EQUIV_BUILD ?= $(LP_EQUIV_ROOT)/build/lp_equiv
LP_EQUIV_THREADS ?= 4
LP_EQUIV_SEEDS ?= 1 2 3 4 5 6
LP_EQUIV_BAD_SEEDS ?= 1 2
LP_EQUIV_SHORT_SEEDS ?= 1 2
LP_EQUIV_CYCLES ?= 0
LP_EQUIV_PATCH ?= $(LP_EQUIV_ROOT)/lp/rtl.patch
LP_EQUIV_BAD_EDIT ?= $(LP_EQUIV_ROOT)/tests/cases/lp/enable_inverted.sed
LP_EQUIV_BAD_PATCH ?= $(LP_EQUIV_BUILD)/bad_patch/rtl.patch
LP_EQUIV_SHORT_EDIT ?= $(LP_EQUIV_ROOT)/tests/cases/lp/kept_two_slots.sed
LP_EQUIV_TB = $(LP_EQUIV_ROOT)/lp/equiv/lp_equiv_tb.sv
LP_EQUIV_SIM = obj/Vlp_equiv_tb
LP_EQUIV_RUN = bash $(LP_EQUIV_ROOT)/lp/equiv/run.sh --jobs $(LP_EQUIV_THREADS) --cycles $(LP_EQUIV_CYCLES)

.PHONY: lp-equiv lp-equiv-bad lp-equiv-short lp-equiv-sources

# Write both copies of the RTL; sources.sha256 changes only with the content of a source
$(LP_EQUIV_BUILD)/good/sources.sha256: LP_EQUIV_THIS_PATCH = $(abspath $(LP_EQUIV_PATCH))
$(LP_EQUIV_BUILD)/bad/sources.sha256: LP_EQUIV_THIS_PATCH = $(abspath $(LP_EQUIV_BAD_PATCH))
$(LP_EQUIV_BUILD)/short/sources.sha256: LP_EQUIV_THIS_PATCH = $(abspath $(LP_EQUIV_BUILD)/short_patch/rtl.patch)
$(LP_EQUIV_BUILD)/%/sources.sha256: lp-equiv-sources
	bash $(LP_EQUIV_ROOT)/lp/equiv/prepare.sh $(LP_EQUIV_BUILD)/$* $(LP_EQUIV_THIS_PATCH)

# Keep unset registers at zero in both copies (--x-initial 0), and constant X as well (--x-assign 0),
# so that registers without reset start equal and the copies differ only by their logic.
$(LP_EQUIV_BUILD)/%/$(LP_EQUIV_SIM): $(LP_EQUIV_BUILD)/%/sources.sha256 $(LP_EQUIV_TB) $(LP_EQUIV_MAKEFILE)
	@echo "lp-equiv: building the simulator in $(LP_EQUIV_BUILD)/$*"
	verilator --binary --timing -Wno-fatal -j $(LP_EQUIV_THREADS) --x-initial 0 --x-assign 0 \
		--top-module lp_equiv_tb -Mdir $(LP_EQUIV_BUILD)/$*/obj -f $(LP_EQUIV_BUILD)/$*/sources.f $(LP_EQUIV_TB) \
		> $(LP_EQUIV_BUILD)/$*/verilate.log 2>&1 \
		|| { tail -n 30 $(LP_EQUIV_BUILD)/$*/verilate.log; echo "lp-equiv: Verilator failed"; exit 1; }

# The bad inputs' patches: lp/rtl.patch with exactly one line edited
# Each is written again from the patch on every run, so that it follows the patch, and only where its content changed.
$(LP_EQUIV_BUILD)/bad/sources.sha256: $(LP_EQUIV_BUILD)/bad_patch/rtl.patch
$(LP_EQUIV_BUILD)/short/sources.sha256: $(LP_EQUIV_BUILD)/short_patch/rtl.patch
$(LP_EQUIV_BUILD)/bad_patch/rtl.patch: LP_EQUIV_EDIT = $(LP_EQUIV_BAD_EDIT)
$(LP_EQUIV_BUILD)/short_patch/rtl.patch: LP_EQUIV_EDIT = $(LP_EQUIV_SHORT_EDIT)
$(LP_EQUIV_BUILD)/%_patch/rtl.patch: lp-equiv-sources
	@mkdir -p $(dir $@)
	@sed -f $(LP_EQUIV_EDIT) $(LP_EQUIV_PATCH) > $@.new
	@changed=$$(diff $(LP_EQUIV_PATCH) $@.new | grep -c '^>'); \
	if [ "$$changed" -ne 1 ]; then echo "lp-equiv: $(notdir $(LP_EQUIV_EDIT)) changed $$changed lines of the patch, 1 expected"; \
	  rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Revision A1 against the LP RTL of lp/rtl.patch
lp-equiv: $(LP_EQUIV_BUILD)/good/$(LP_EQUIV_SIM)
	$(LP_EQUIV_RUN) --logs $(LP_EQUIV_BUILD)/good/logs $< $(LP_EQUIV_SEEDS)

# The same check on a clock gate with its enable inverted, which must fail on a mismatch
lp-equiv-bad: $(LP_EQUIV_BUILD)/bad/$(LP_EQUIV_SIM)
	$(LP_EQUIV_RUN) --expect-mismatch --logs $(LP_EQUIV_BUILD)/bad/logs $< $(LP_EQUIV_BAD_SEEDS)

# The same check on an accumulator that keeps the older sums of slots 0 and 1 only, which must fail on a mismatch
# Slot 2 comes back within three writes only after a turn of 3 beats, and before its sum has landed only when the
# turns are back to back, so this shows that the dwell runs of short turns reach the older sum.
lp-equiv-short: $(LP_EQUIV_BUILD)/short/$(LP_EQUIV_SIM)
	$(LP_EQUIV_RUN) --expect-mismatch --name lp-equiv-short --logs $(LP_EQUIV_BUILD)/short/logs $< $(LP_EQUIV_SHORT_SEEDS)

.PRECIOUS: $(LP_EQUIV_BUILD)/%/sources.sha256 $(LP_EQUIV_BUILD)/%/$(LP_EQUIV_SIM)
