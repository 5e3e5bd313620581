# Gislaved-BTF sign-off configuration of the low-power implementation (release 1.4)
# The implementation is a second layout of revision A1's function, with its own RTL patch, clock tree and netlist.

include = "signoff/btf.limits.toml"
name = "btf-lp"
# The low-power RTL copy and the A1 bench, built by make lp-rtl
design = "lp/design.json"

# Three times every tool's time-out, for about 52,000 cells and six SRAMs on 2.9 mm2
patience = 3

# axi_aclk is clk divided by 2 in the chip's clock generator with rising edges aligned,
# so every transfer between the two domains is synchronous and timed by STA at one core period.
related_clocks = [["clk", "axi_aclk"]]

# The implementation's build folder; -D build=build/lp3 judges a second build of it
[vars]
build = "build/lp"

# The low-power RTL synthesized with the released synthesis script, and the implementation's ECO variant
[files]
synth = "$build/results/ihp-sg13g2/btf/lp/1_2_yosys.v"
odb = "$build/results/ihp-sg13g2/btf/lp_eco/6_final.odb"
gds = "$build/results/ihp-sg13g2/btf/lp_eco/6_final.gds"

# The chip places revision A1 or this implementation in the same site, so the outline, pins and pin order are A0's
[frozen]
start = "build/flow/results/ihp-sg13g2/btf/eco/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power implementation is a drop-in for revision A1, whose outline, pins and pin order are revision A0's"

# Power of the sustained workload at the typical corner, 10% below revision A1's 53.55 mW
[[goal]]
figure = "power_mw"
max = 48.0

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
names = ["drn_data[192]", "drn_data[193]", "drn_data[194]", "drn_data[195]", "drn_data[196]", "drn_data[197]", "drn_data[198]", "drn_data[199]", "drn_data[200]", "drn_data[201]", "drn_data[202]", "drn_data[203]", "drn_data[204]", "drn_data[205]", "drn_data[206]", "drn_data[207]", "drn_data[208]", "drn_data[209]", "drn_data[210]", "drn_data[211]", "drn_data[212]", "drn_data[213]", "drn_data[214]", "drn_data[215]", "drn_data[216]", "drn_data[217]", "drn_data[218]", "drn_data[219]", "drn_data[220]", "drn_data[221]", "drn_data[222]", "drn_data[223]", "drn_data[224]", "drn_data[225]", "drn_data[226]", "drn_data[227]", "drn_data[228]", "drn_data[229]", "drn_data[230]", "drn_data[231]", "drn_data[232]", "drn_data[233]", "drn_data[234]", "drn_data[235]", "drn_data[236]", "drn_data[237]", "drn_data[238]", "drn_data[239]", "drn_data[240]", "drn_data[241]", "drn_data[242]", "drn_data[243]", "drn_data[244]", "drn_data[245]", "drn_data[246]", "drn_data[247]", "drn_data[248]", "drn_data[249]", "drn_data[250]", "drn_data[251]", "drn_data[252]", "drn_data[253]", "drn_data[254]", "drn_data[255]"]
reason = "at three lanes the drain bits of the missing fourth lane are tied low"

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

# Hand-off views of the implementation committed in views/lp/, rebuilt by make lp-views from the lp_eco database
[[rebuilt]]
committed = "views/lp/btf.lef"
built = "build/views_lp/btf.lef"

[[rebuilt]]
committed = "views/lp/btf_slow.lib"
built = "build/views_lp/btf_slow.lib"

[[rebuilt]]
committed = "views/lp/btf_typ.lib"
built = "build/views_lp/btf_typ.lib"

[[rebuilt]]
committed = "views/lp/btf_fast.lib"
built = "build/views_lp/btf_fast.lib"

[[rebuilt]]
committed = "views/lp/btf_shift_slow.lib"
built = "build/views_lp/btf_shift_slow.lib"

[[rebuilt]]
committed = "views/lp/btf_shift_typ.lib"
built = "build/views_lp/btf_shift_typ.lib"

[[rebuilt]]
committed = "views/lp/btf_shift_fast.lib"
built = "build/views_lp/btf_shift_fast.lib"

# One new clock gate enabled by the inverse of its enable must fail the bench, which runs on the RTL that lp-rtl writes
[[fault]]
name = "lp_header_gate_inverted"
patch = "tests/cases/lp/lp_header_gate_inverted.patch"
build = "make -f lp/lp.mk lp-rtl"
fails = "bench"
