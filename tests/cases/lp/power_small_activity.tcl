set "::so::activity(clk)" {2.3e+08 0.5}
set "::so::activity(clkbuf_0_clk.X)" {2.3e+08 0.5}
set "::so::activity(u_seq.u_gate.u_cell.GCLK)" {4.6e+07 0.1}
set "::so::activity(u_seq.state\[0\].CLK)" {4.6e+07 0.1}
set "::so::activity(u_seq.state\[0\].Q)" {1.0e+07 0.5}
set "::so::activity(u_seq.state\[1\].CLK)" {2.3e+08 0.5}
set "::so::activity(u_seq.state\[1\].Q)" {1.0e+05 0.5}
