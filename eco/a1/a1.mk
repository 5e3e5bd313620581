# Revision A1 (release 1.2): the RTL patch, its synthesis, the metal-only ECO on revision A0's routed block and its checks

A1_BUILD ?= build/a1
A1_RTL = $(A1_BUILD)/rtl

.PHONY: a1-rtl

# The A1 RTL: rtl/ with eco/a1/rtl.patch applied, in the build folder
a1-rtl:
	bash eco/a1/apply_patch.sh $(A1_RTL)
