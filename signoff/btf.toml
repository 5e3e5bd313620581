# Gislaved-BTF sign-off configuration

include = "signoff/btf.limits.toml"
design = "design.json"

# axi_aclk is clk divided by 2 in the chip's clock generator with rising edges aligned,
# so every transfer between the two domains is synchronous and timed by STA at one core period.
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/btf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/btf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/btf/base/6_final.gds"

# Functional mode, scan held off
[[mode]]
name = "func"
sdc = ["constraints/btf_func.sdc"]

# Scan shift at 25 MHz on both clock ports
[[mode]]
name = "shift"
sdc = ["constraints/btf_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Each raw reset reaches only the synchronizer of its own domain in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset port is sampled by the two-flop synchronizer of its own domain, and every register of that domain takes its reset from the second stage"

# In shift the reset bypass hands both resets to the tester
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives every register's reset directly and changes it only while the clocks are stopped"

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are inserted by the flow after synthesis, and the RTL ties scan_out low"

[power]
mode = "func"
