# Bad input of the side-by-side check: lp/rtl.patch with the older sum's clock gate enabled by the flag of port B's write
s/^+  btf_clock_gate u_gate_older   (.clk, .en(write_valid \& written_small), /+  btf_clock_gate u_gate_older   (.clk, .en(write_valid \& writing_small), /
