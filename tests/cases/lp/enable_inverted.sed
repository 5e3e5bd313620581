# Bad input of the side-by-side check: lp/rtl.patch with the enable of the sequencer's new header gate inverted
s/^+  btf_clock_gate u_gate_header (.clk, .en(start_sweep | hop), /+  btf_clock_gate u_gate_header (.clk, .en(~(start_sweep | hop)), /
