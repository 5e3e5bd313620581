# Gislaved-BTF four-lane derivative sign-off configuration
# btf_4l is revision A1's function at LANES = 4, with btf as u_btf inside its own top.

include = "signoff/btf_4l.limits.toml"
name = "btf-4l"
# The derivative's RTL copy in build/4l/rtl, written by make -f 4l/4l.mk 4l-rtl
design = "4l/design.json"

# Three times every tool's time-out, as for the three-lane block
patience = 3

# axi_aclk is clk divided by 2 in the chip's clock generator with rising edges aligned,
# so every transfer between the two domains is synchronous and timed by STA at one core period.
related_clocks = [["clk", "axi_aclk"]]

# The flow's last stage is the derivative's ECO variant
[vars]
variant = "4l_eco"

[files]
synth = "build/4l/results/ihp-sg13g2/btf_4l/4l/1_2_yosys.v"
odb = "build/4l/results/ihp-sg13g2/btf_4l/$variant/6_final.odb"
gds = "build/4l/results/ihp-sg13g2/btf_4l/$variant/6_final.gds"

# Functional mode, scan held off
[[mode]]
name = "func"
sdc = ["constraints/btf_func.sdc"]

# Scan shift at 25 MHz on both clock ports
[[mode]]
name = "shift"
sdc = ["constraints/btf_shift.sdc"]

# Outputs held constant
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always low"

# Bus inputs the slave ignores
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "addresses are byte addresses of 32-bit registers with bits 1:0 ignored, and the protection bits are ignored (Gislaved-BTF interface, bus interface)"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# The own model makes a same-word read and write of the two ports unknown and counts it
model = ["tb/btf_sram_model.sv"]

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

# Outline fixed at the derivative's RTL freeze: 54% utilization at 1.6:1, die 2,475.84 x 1,557.36 um
[[goal]]
figure = "die_area_um2"
min = 3855700
max = 3855800

# Hand-off views committed in views/4l/, rebuilt by make 4l-views from the derivative's ECO database
[[rebuilt]]
committed = "views/4l/btf_4l.lef"
built = "build/views_4l/btf_4l.lef"

[[rebuilt]]
committed = "views/4l/btf_4l_slow.lib"
built = "build/views_4l/btf_4l_slow.lib"

[[rebuilt]]
committed = "views/4l/btf_4l_typ.lib"
built = "build/views_4l/btf_4l_typ.lib"

[[rebuilt]]
committed = "views/4l/btf_4l_fast.lib"
built = "build/views_4l/btf_4l_fast.lib"

# Timing models of scan shift, both clocks at 40 ns with scan_en and scan_mode high
[[rebuilt]]
committed = "views/4l/btf_4l_shift_slow.lib"
built = "build/views_4l/btf_4l_shift_slow.lib"

[[rebuilt]]
committed = "views/4l/btf_4l_shift_typ.lib"
built = "build/views_4l/btf_4l_shift_typ.lib"

[[rebuilt]]
committed = "views/4l/btf_4l_shift_fast.lib"
built = "build/views_4l/btf_4l_shift_fast.lib"
