# Gislaved-BTF

Gislaved-BTF is the per-bunch beam transfer function analyzer of the collider feedback chip. It
drives the kicker with a swept sine, demodulates every bunch's position samples against that sine
in three lanes, and accumulates I and Q for each of the 1,280 bunches over a set number of turns at
each frequency step. Each finished step leaves as one packet on a 256-bit drain link. A drift
compensator removes the slow orbit drift from the samples first, and an AXI4-Lite slave holds the
sweep settings. The block is a hard macro on IHP SG13G2 at 115 MHz with six two-port 512x32 SRAMs.

![Routed layout of Gislaved-BTF (run release-1.1)](doc/layout.png)

The picture shows the final layout on Metal2 to TopMetal1 (run `release-1.1`, the ECO database of
release 1.1, with the eight spare clusters framed in magenta): the front end on the left, the SRAM
rows on the right with the channels between them, the drain registers at the right edge of each
channel, and the TopMetal1 supply straps across the block.

## Status

Release 1.1 is commit 9c5e3e4. `make signoff` from a clean checkout of it (run `release-1.1`)
rebuilt the flow from the RTL to the ECO database and the hand-off views, ended its `signoff run`
in **SIGNOFF PASS** (30 checks passed with the lock compared, the die area goal among them; not
applicable: frozen, levels, faults, record), and every own check passed. `signoff run
signoff/btf.toml --release` on the same databases (run `signoff-1.1`) ended in **SIGNOFF PASS**
with the record compared and nothing open. The RTL is frozen at commit 1ddd71f. Each release is
named by its commit: release 1.0 is f253314, release 1.0.1 is 1895835, and their figures are in
`runs/release-1.0.rst` and `runs/release-1.0.1.rst`.

Release 1.1 keeps the RTL, outline, pins, floorplan regions and targets of release 1.0.1 (which
fixed release 1.0's `clk` skew of 0.624 ns on sign-off's parasitics, run `skew-cause`) and closes
the three items of the release 1.0 review that 1.0.1 left open (see the design review):

- Spare cells for metal-only fixes (R8): 475 in eight clusters found by query (each lane's core,
  the drain in each channel, the front end, the sequencer, the bus interface), beside 52,341
  standard cells of the function and 119 tie cells for the spares' inputs. The 56 spare flops are
  clocked, reset and stitched into their region's chain; the gates have tied inputs and
  dont_touch. The floorplan document counts them by kind and region. Sign-off needed no entry for
  them.
- Timing models of scan shift (R1) at slow, typical and fast, committed in `views/` and compared
  with STA by the view agreement check; the integration guide gives the budgets of `scan_en`,
  `scan_mode` and the resets in each mode.
- The detailed router's antenna diodes (R5): the route stage now splits the nets that they take
  over 8 loads and stops if one is left, so the ECO finds none on entry (run `route-fanout`).

Every class of repair is made in the flow stage where it arises, and the ECO finds what remains by
query, with no cell or net of the flow named in any committed file (see the closure review in the
design review and `runs/closure.rst`).

Open, and stated here: DRC leaves density out (its own note), and the `--release` run leaves the
kit's extra rules out for a block of this size (they passed in `release-1.1`); the inside of the
kit's SRAMs is a black box to DRC and LVS; static IR drop takes the TopMetal1 straps as ideal
supplies (the own current-density check judges the straps at the chip's feed rule); glitch power
is not counted; and the equivalence checks hold `scan_en` at 0. The requirements' estimate of
about 31,000 cells was for four lanes; the three-lane synthesis (run `synth-3l`, 41,453 cells) is
the corrected planned size, since this kit has no full-adder cell, and the frozen RTL counts 45,678
(sign-off's `synth_cells`), inside the locked ceiling of 62,000. The block has six SRAMs where the
specification's first paragraph names eight.

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner, func setup WNS | 0 ns at 8.695 ns | +0.036 ns after placement, ideal clocks | place-3l, 119b969 |
| Sustained workload | at least 300 M samples/s | 343.9 M samples/s | release-1.1, 9c5e3e4 |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | release-1.1, 9c5e3e4 |
| Utilization at the floorplan | 54% | 53.96% | place-3l, 119b969 |
| Outline at RTL freeze (goal `die_area_um2`) | 2,990,100 to 2,990,200 um2 | die 2,179.20 x 1,372.14 um, 2,990,167 um2 | release-1.1, 9c5e3e4 |
| Sliced registers from their sites | at most 10 um | 0 um (912 registers) | release-1.1, 9c5e3e4 |
| SRAM read capture from `A_DOUT` | at most 30 um | 15.5 um | release-1.1, 9c5e3e4 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release-1.1, 9c5e3e4 |
| Coverage | 90% lines and branches | 99.9% lines, 98.95% branches | release-1.1, 9c5e3e4 |
| `clk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.164 ns, 0.429 ns; fast 0.925 ns, 0.155 ns | release-1.1, 9c5e3e4 |
| `axi_aclk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.102 ns, 0.171 ns; fast 0.851 ns, 0.067 ns | release-1.1, 9c5e3e4 |
| Core clock, setup WNS, routed, every mode and corner | 0 ns | +0.129 ns | release-1.1, 9c5e3e4 |
| Hold, routed, every mode and corner | 0 ns | +0.064 ns | release-1.1, 9c5e3e4 |
| Scan enable arrival in shift (own check) | 24 ns | `scan_en` 11.509 ns, `scan_mode` 5.288 ns (slow, from the port) | release-1.1, 9c5e3e4 |
| Static IR drop per rail | 3% | VDD 0.081%, VSS 0.069% | release-1.1, 9c5e3e4 |
| DC current density, grid and TopMetal1 straps (own check) | technology LEF | at most 10.1% of a limit (Metal1); straps 2.7%, TopVia1 2.0% | release-1.1, 9c5e3e4 |
| Antenna, no credit for distant drivers (own check) | ratio 200 | 0 gates over | release-1.1, 9c5e3e4 |
| Nets over 8 loads when the ECO starts (flow) | 0 | 0 | release-1.1, 9c5e3e4 |
| Power, sustained workload | | 53.5 mW (typical corner) | release-1.1, 9c5e3e4 |
| DRC, LVS | clean | clean | release-1.1, 9c5e3e4 |
| Hand-off views rebuilt equal to the committed ones | equal | LEF and six Liberty models equal, manifest equal | release-1.1, 9c5e3e4 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | release-1.1, signoff-1.1 |

The figures of each run are in `runs/` (`runs/runs.rst` lists them); release 1.1's are in
`runs/release-1.1.rst`.

## Hand-off views

`make views` builds every view from the ECO database into `build/views`, and `make signoff` runs
it. The abstract LEF and the Liberty models are also committed in `views/`, and sign-off compares a
fresh build with them. The other views are not committed, and `views/btf.sha256` holds their
SHA-256. The integration guide (`doc/integration.rst`) tells the chip team how to use them.

| View | File in `build/views` | Target |
| --- | --- | --- |
| Layout, as signed off | `btf.gds` | `make views` |
| Abstract with antenna data | `btf.lef` (committed in `views/`) | `make views` |
| Timing models of functional mode, slow, typical and fast | `btf_slow.lib`, `btf_typ.lib`, `btf_fast.lib` (committed in `views/`) | `make views` |
| Timing models of scan shift, slow, typical and fast | `btf_shift_slow.lib`, `btf_shift_typ.lib`, `btf_shift_fast.lib` (committed in `views/`) | `make views` |
| Final netlist, and with supplies for LVS | `btf.v`, `btf_pg.v` | `make views` |
| Parasitics at each corner | `btf_slow.spef`, `btf_typ.spef`, `btf_fast.spef` | `make views` |
| Constraints of each mode, standalone | `btf_func.sdc`, `btf_shift.sdc` | `make views` |
| Manifest of the uncommitted views | `btf.sha256` (committed in `views/`) | `make views`, checked by `make check-manifest` |
| Sign-off record | `runs/signoff.csv` | `make signoff SIGNOFF_ARGS=--record` |

## Tools

You need the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, and Python 3 with pytest.

## Test command

CI runs `bash .ci/run`, which installs pytest and calls `make ci`. That runs the model's tests,
`signoff run signoff/btf.toml --only lock,design,bench,mutants,coverage`, the flow through global
placement with its checks, `signoff run --early` on the placed database, the floorplan check, and
each of the project's own checks on a bad input (the manifest and view checks too), and ends with
a line `ci: N passed, N failed`.

Other targets: `make bench` (the eleven testbench runs), `make cases` (vectors from the model),
`make model-test`, `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make eco`, `make views`, `make views-commit` (copies the
committed views from `build/views`), `make signoff` (the flow from a clean checkout, the views, the
whole sign-off run and every own check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`),
`make check-floorplan`, `make check-slices`, `make check-manifest`, `make check-views-agree`,
`make check-route-fanout-bad` (the route stage's fanout guard on a net loaded to 9; it needs the routed block),
`make integration-pins`, and the own checks of `scripts/checks/checks.mk`.

## Contents

| Path | What |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, floorplan, integration guide, design review with the closure review, verification |
| `rtl/` | SystemVerilog, one module per file, top `btf` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | testbench, model tests, generated vectors (`tests/cases/`) |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's SDC |
| `flow/`, `scripts/flow/` | ORFS settings and hooks: synthesis, floorplan, SRAM and pin placement, power grid, bit slices, scan |
| `scripts/checks/` | the project's own checks: scan flush, four-state reset, clock tree, current density of the grid and straps, scan enable arrival, TopMetal2, antenna ratios with no credit for distant drivers |
| `scripts/views/`, `views/` | hand-off view scripts, their manifest and agreement checks, and the committed LEF, Liberty and manifest |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |
