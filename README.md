# Gislaved-BTF

Gislaved-BTF is the per-bunch beam transfer function analyzer of the collider feedback chip. It
drives the kicker with a swept sine, demodulates every bunch's position samples against that sine
in three lanes, and accumulates I and Q for each of the 1,280 bunches over a set number of turns at
each frequency step. Each finished step leaves as one packet on a 256-bit drain link. A drift
compensator removes the slow orbit drift from the samples first, and an AXI4-Lite slave holds the
sweep settings. The block is a hard macro on IHP SG13G2 at 115 MHz with six two-port 512x32 SRAMs.

![Routed layout of Gislaved-BTF (run release)](doc/layout.png)

The picture shows the final layout on Metal2 to TopMetal1 (run `release`, the ECO database of
`make signoff` from a clean checkout): the front end on the left, the SRAM rows on the right with
the channels between them, the drain registers at the right edge of each channel, and the
TopMetal1 supply straps across the block.

## Status

The design is **signed off**: `make signoff` from a clean checkout of commit cfbb8b4 (run
`release`, 69 minutes with 8 threads) rebuilt the flow from the RTL to the ECO database and ended
its `signoff run` in **SIGNOFF PASS** (28 checks passed; not applicable: lock, frozen, rebuilt,
levels, faults, record), and every own check passed. That checkout lay outside the work tree, where
the lock has nothing to compare; the same databases judged again from the work tree with every
check (run `signoff-release`) ended in SIGNOFF PASS with the lock compared. `signoff/pending` is
empty and removed. The RTL is frozen at commit 1ddd71f.

Not judged by `signoff`, and stated here: DRC leaves density out (its own note), the inside of the
kit's SRAMs is a black box to DRC and LVS, and static IR drop takes the TopMetal1 straps as ideal
supplies. The cell count, 45,678 after synthesis at 3 lanes, is well above the planned 31,000.

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner, func setup WNS | 0 ns at 8.695 ns | +0.036 ns after placement, ideal clocks | place-3l, 119b969 |
| Sustained workload | at least 300 M samples/s | 343.9 M samples/s | bench `test=workload`, ac362cd |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | bench, ac362cd |
| Utilization at the floorplan | 54% | 53.96% | place-3l, 119b969 |
| Outline at RTL freeze | 1.6:1 | core 2,159.04 x 1,349.46 um (1.60), die area 2,990,167 um2 | route-3l, a430be4 |
| Sliced registers from their sites | at most 10 um | 0 um (912 registers) | place-3l, 119b969 |
| SRAM read capture from `A_DOUT` | at most 30 um | 15.5 um | place-3l, 119b969 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release, cfbb8b4 |
| Coverage | 90% lines and branches | 99.9% lines, 98.95% branches | release, cfbb8b4 |
| Insertion delay, skew (own check, final parasitics) | 2.7 ns, 0.6 ns | clk 2.111 ns, 0.516 ns; axi_aclk 2.153 ns, 0.038 ns (slow) | release, cfbb8b4 |
| Core clock, setup WNS, routed, every mode and corner | 0 ns | +0.210 ns | release, cfbb8b4 |
| Hold, routed, every mode and corner | 0 ns | +0.053 ns | release, cfbb8b4 |
| Static IR drop per rail | 3% | VDD 0.075%, VSS 0.072% | release, cfbb8b4 |
| DC current density (own check) | technology LEF | at most 10% of a limit (Metal1) | release, cfbb8b4 |
| Antenna, no credit for distant drivers (own check) | ratio 200 | 0 gates over | release, cfbb8b4 |
| Power, sustained workload | | 50.7 mW | release, cfbb8b4 |
| DRC, LVS | clean | clean | release, cfbb8b4 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS | release, cfbb8b4 |

## Tools

You need the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, and Python 3 with pytest.

## Test command

CI runs `bash .ci/run`, which installs pytest and calls `make ci`. That runs the model's tests,
`signoff run signoff/btf.toml --only lock,design,bench,mutants,coverage`, the flow through global
placement with its checks, `signoff run --early` on the placed database, the floorplan check, and
each of the project's own checks on a bad input, and ends with a line `ci: N passed, N failed`.

Other targets: `make bench` (the eleven testbench runs), `make cases` (vectors from the model),
`make model-test`, `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make eco`, `make signoff` (the flow from a clean checkout,
the whole sign-off run and every own check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), `make check-floorplan`, `make check-slices`, and the
own checks of `scripts/checks/checks.mk`.

## Contents

| Path | What |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, floorplan, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file, top `btf` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | testbench, model tests, generated vectors (`tests/cases/`) |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's SDC |
| `flow/`, `scripts/flow/` | ORFS settings and hooks: synthesis, floorplan, SRAM and pin placement, power grid, bit slices, scan |
| `scripts/checks/` | the project's own checks: scan flush, four-state reset, clock tree, current density, TopMetal2, antenna ratios with no credit for distant drivers |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
