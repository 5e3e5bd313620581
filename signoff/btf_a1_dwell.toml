# Revision A1's power in the workload's dwell turns alone
# The window is the two dwell turns of step 1 (workload lines 3015 to 3869, markers to hop), each end 10 and
# 6 cycles later for the pipeline from the port to the SRAM write. btf_lp_dwell.toml takes the same window.
include = "signoff/btf_a1.toml"

[power]
from_ns = 26300
to_ns = 33700
