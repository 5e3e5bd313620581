# Gislaved-BTF

Gislaved-BTF is the per-bunch beam transfer function analyzer of the collider feedback chip. It
drives the kicker with a swept sine, demodulates every bunch's position samples against that sine
in three lanes, and accumulates I and Q for each of the 1,280 bunches over a set number of turns at
each frequency step. Each finished step leaves as one packet on a 256-bit drain link. A drift
compensator removes the slow orbit drift from the samples first, and an AXI4-Lite slave holds the
sweep settings. The block is a hard macro on IHP SG13G2 at 115 MHz with six two-port 512x32 SRAMs.

![Routed layout of Gislaved-BTF (run spares-2)](doc/layout.png)

The picture shows the final layout on Metal2 to TopMetal1 (run `spares-2`, the ECO database of
the repository's head, with the eight spare clusters framed in magenta): the front end on the left, the SRAM rows on the right with
the channels between them, the drain registers at the right edge of each channel, and the
TopMetal1 supply straps across the block.

## Status

Release 1.0.1 is commit 1895835; the commits after it up to b5436b1 add run records and documents
only, and later ones add the shift models and the spare cells (below). `make signoff` from a clean checkout of it (run `release-1.0.1`) rebuilt the flow from the RTL
to the ECO database and the hand-off views, ended its `signoff run` in **SIGNOFF PASS** (30 checks
passed with the lock compared; not applicable: frozen, levels, faults, record), and every own
check passed, the clock tree check on sign-off's parasitics of both corners among them.
`signoff run signoff/btf.toml --release` on the same databases (run `signoff-1.0.1`) ended in
**SIGNOFF PASS** with the record compared and nothing open. The RTL is frozen at commit 1ddd71f.
Each release is named by its commit; release 1.0 is commit f253314.

Release 1.0 missed the specification's `clk` skew limit at the slow corner by 24 ps: on sign-off's
parasitics its tree had 0.624 ns against 0.6 ns (run `skew-cause`), where its README gave the
0.581 ns of the flow's nominal extraction. Release 1.0.1 fixes it at the cause: every clock gate is
cloned by register cluster, so that IHP's weak clock gate no longer drives a long net, and the
leaves are lifted again after global routing at the slow corner's RC and in each ECO round on the
extracted parasitics. `clk` skew is now 0.434 ns at slow and 0.181 ns at fast on sign-off's
parasitics. Also closed in 1.0.1 (see the release 1.0 review in the design review): the tree's nets
are named apart from their buffers and the ECO stops on any net without parasitics (R4), the
fast-corner current factor is computed by a committed script (R3), releases are named by commit
(R6), and the cell plan is corrected (R7). Open after release 1.0.1: timing models of scan shift
(R1) and spare cells (R8), both since added (see below), and the detailed router's antenna diodes
(R5).

Every class of repair is made in the flow stage where it arises, and the ECO finds what remains by
query, with no cell or net of the flow named in any committed file (see the closure review in the
design review and `runs/closure.rst`).

Open, and stated here: DRC leaves density out (its own note), the inside of the kit's SRAMs is a
black box to DRC and LVS, static IR drop takes the TopMetal1 straps as ideal supplies (the own
current-density check judges the straps at the chip's feed rule), glitch power is not counted,
and the equivalence checks hold `scan_en` at 0. The requirements' estimate of about 31,000 cells
was for four lanes; the three-lane synthesis (run `synth-3l`, 41,453 cells) is the corrected
planned size, since this kit has no full-adder cell, and the frozen RTL counts 45,678 (sign-off's
`synth_cells`), inside the locked ceiling of 62,000. The block has six SRAMs where the
specification's first paragraph names eight.

Since release 1.0.1, and not part of a release yet (release 1.1 still needs its clean-clone run
and `signoff run --release`):

- Timing models of scan shift (R1), built by `make views`, committed in `views/` and compared with
  STA by the view agreement check (run `shift-models`).
- 475 spare cells for metal-only fixes (R8) in eight clusters, beside 52,344 standard cells of the
  function and 119 tie cells for the spares' inputs; the floorplan document counts them by kind
  and region. This changes the base layers, so the databases and the committed views of the
  repository's head are those of run `spares-2` (the flow of run `spares-1` from an empty build
  folder, redone from the ECO on, then `make signoff`: SIGNOFF PASS with 30 passed, and every own
  check passed), and its figures are in `runs/spares.rst`. The targets table below stays that of
  release 1.0.1.
- Open: the detailed router's antenna diodes still take two nets over 8 loads, which the ECO
  splits (R5).

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner, func setup WNS | 0 ns at 8.695 ns | +0.036 ns after placement, ideal clocks | place-3l, 119b969 |
| Sustained workload | at least 300 M samples/s | 343.9 M samples/s | release-1.0.1, 1895835 |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | release-1.0.1, 1895835 |
| Utilization at the floorplan | 54% | 53.96% | place-3l, 119b969 |
| Outline at RTL freeze (goal `die_area_um2`) | 2,990,100 to 2,990,200 um2 | die 2,179.20 x 1,372.14 um, 2,990,167 um2 | release-1.0.1, 1895835 |
| Sliced registers from their sites | at most 10 um | 0 um (912 registers) | release-1.0.1, 1895835 |
| SRAM read capture from `A_DOUT` | at most 30 um | 15.5 um | release-1.0.1, 1895835 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release-1.0.1, 1895835 |
| Coverage | 90% lines and branches | 99.9% lines, 98.95% branches | release-1.0.1, 1895835 |
| `clk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.147 ns, 0.434 ns; fast 0.929 ns, 0.181 ns | release-1.0.1, 1895835 |
| `axi_aclk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.110 ns, 0.042 ns; fast 0.853 ns, 0.019 ns | release-1.0.1, 1895835 |
| Core clock, setup WNS, routed, every mode and corner | 0 ns | +0.152 ns | release-1.0.1, 1895835 |
| Hold, routed, every mode and corner | 0 ns | +0.054 ns | release-1.0.1, 1895835 |
| Scan enable arrival in shift (own check) | 24 ns | `scan_en` 9.639 ns, `scan_mode` 4.600 ns (slow, from the port) | release-1.0.1, 1895835 |
| Static IR drop per rail | 3% | VDD 0.069%, VSS 0.068% | release-1.0.1, 1895835 |
| DC current density, grid and TopMetal1 straps (own check) | technology LEF | at most 10.3% of a limit (Metal1); straps 2.7%, TopVia1 2.0% | release-1.0.1, 1895835 |
| Antenna, no credit for distant drivers (own check) | ratio 200 | 0 gates over | release-1.0.1, 1895835 |
| Power, sustained workload | | 52.3 mW (typical corner) | release-1.0.1, 1895835 |
| DRC, LVS | clean | clean | release-1.0.1, 1895835 |
| Hand-off views rebuilt equal to the committed ones | equal | LEF and Liberty equal, manifest equal | release-1.0.1, 1895835 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | release-1.0.1, signoff-1.0.1 |

The figures of release 1.0 are in `runs/release-1.0.rst`; its skew on sign-off's parasitics is in
`runs/skew-cause.rst`.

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
