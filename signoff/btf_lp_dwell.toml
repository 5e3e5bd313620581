# Power of the low-power implementation in the workload's dwell turns alone
# The same window as revision A1's in btf_a1_dwell.toml: the two dwell turns of step 1.
include = "signoff/btf_lp.toml"

[power]
from_ns = 26300
to_ns = 33700
