# Gislaved-BTF testbench targets

TB_BUILD ?= build/tb
TB_THREADS ?= 4
TB_PERIOD_NS ?= 8.695
TB_RUNS ?= workload ring dwell256 drain abort coeff malformed bus reset_core reset_bus reset_both
TB_REVISION ?= 0
TB_DEFINES ?=

# RTL as design.json lists it, else every file in rtl/
TB_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
TB_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The own SRAM model replaces the kit's ideal one, which hides same-word collisions
TB_SRAM_MODEL = tb/btf_sram_model.sv
TB_KIT_MODELS ?= $(TB_SRAM_MODEL) $(TB_CELLS)/sg13g2_udp.v $(TB_CELLS)/sg13g2_stdcell.v
TB_SIM = $(TB_BUILD)/obj/Vbtf_tb

# Revision A1: the patched RTL copy, its own vectors in tests/cases/a1 and one more run
TB_A1_BUILD ?= build/tb_a1
TB_A1_RUNS ?= $(TB_RUNS) abort_flag
TB_A1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/a1/design.json"))["files"]))')

# Four-lane derivative: btf_4l on revision A1's RTL, with its own vectors in tests/cases/4l
TB_4L_BUILD ?= build/tb_4l
TB_4L_RUNS ?= $(TB_A1_RUNS)
TB_4L_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("4l/design.json"))["files"]))')

.PHONY: cases cases-4l bench bench-a1 bench-4l signoff-function-4l

# Regenerate the vectors from the model
cases: cases-4l
	python3 model/btf_cases.py tests/cases

cases-4l:
	python3 model/btf_cases.py tests/cases --lanes 4

# Read the models first, because the bench imports the package of the SRAM model
$(TB_SIM): tb/btf_tb.sv $(TB_RTL) $(TB_SRAM_MODEL)
	@test -n "$(TB_RTL)" || { echo "bench: no RTL found"; exit 1; }
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -j $(TB_THREADS) --top-module btf_tb -Mdir $(TB_BUILD)/obj $(TB_DEFINES) \
		$(TB_KIT_MODELS) tb/btf_tb.sv $(TB_RTL) > $(TB_BUILD)/verilate.log 2>&1 \
		|| { tail -n 30 $(TB_BUILD)/verilate.log; echo "bench: Verilator failed"; exit 1; }

# Run every entry from the repository root, as the sign-off bench check does
bench: $(TB_SIM)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for run in $(TB_RUNS); do \
		log=$(TB_BUILD)/logs/$$run.log; \
		begin=$$(date +%s.%N); \
		$(TB_SIM) +test=$$run +revision=$(TB_REVISION) +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		end=$$(date +%s.%N); \
		seconds=$$(echo "$$end - $$begin" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
			echo "bench: $$run passed in $$seconds s"; \
		else \
			echo "bench: $$run FAILED in $$seconds s (exit $$status)"; \
			grep -m 5 "MISMATCH\|%Error\|watchdog" $$log; \
			failed=$$((failed + 1)); \
		fi; \
		grep "^FIGURE" $$log; \
	done; \
	echo "bench: $$failed failed"; \
	test $$failed -eq 0

# Patch the RTL, then run every A1 entry on it in a build folder of its own
bench-a1:
	@$(MAKE) --no-print-directory a1-rtl
	@test -n "$(TB_A1_RTL)" || { echo "bench-a1: eco/a1/design.json names no RTL"; exit 1; }
	@$(MAKE) --no-print-directory bench TB_BUILD=$(TB_A1_BUILD) TB_RTL="$(TB_A1_RTL)" TB_RUNS="$(TB_A1_RUNS)" TB_REVISION=1

# Write the derivative's RTL, then run every four-lane entry on it with the bench define
bench-4l:
	@$(MAKE) --no-print-directory -f 4l/4l.mk 4l-rtl
	@test -n "$(TB_4L_RTL)" || { echo "bench-4l: 4l/design.json names no RTL"; exit 1; }
	@$(MAKE) --no-print-directory -f tb/tb.mk bench TB_BUILD=$(TB_4L_BUILD) TB_RTL="$(TB_4L_RTL)" \
		TB_RUNS="$(TB_4L_RUNS)" TB_REVISION=1 TB_DEFINES=+define+BTF_4L

# Sign-off checks of the derivative that need only the sources
signoff-function-4l:
	@$(MAKE) --no-print-directory -f 4l/4l.mk 4l-rtl
	signoff run signoff/btf_4l.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff_function_4l
