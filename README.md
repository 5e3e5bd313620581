# Gislaved-BTF

Gislaved-BTF is the per-bunch beam transfer function analyzer of the collider feedback chip. It
drives the kicker with a swept sine, demodulates every bunch's position samples against that sine
in three lanes, and accumulates I and Q for each of the 1,280 bunches over a set number of turns at
each frequency step. Each finished step leaves as one packet on a 256-bit drain link. A drift
compensator removes the slow orbit drift from the samples first, and an AXI4-Lite slave holds the
sweep settings. The block is a hard macro on IHP SG13G2 at 115 MHz with six two-port 512x32 SRAMs.

It exists in two revisions on the same base layers. Revision A0 (first release 1.1) is the base
block. Revision A1 (first release 1.2) adds an aborted flag and a revision register, made on metal
alone with the spare cells that A0 placed. A second hard macro, the four-lane derivative `btf_4l`
(release 1.3), carries revision A1's function at four lanes with eight SRAMs and 458 M samples/s,
on an outline of its own. The low-power implementation `btf-lp` (release 1.4) is a second layout of
revision A1's function for A1's site, with the same pins and clock arrival and less power over the
sustained workload. Release 1.5 mends two faults of the RTL in all four and lays each out again in
its frozen outline, A1 again on metal alone over A0's new base layers.

![Routed layout of Gislaved-BTF revision A1 (run signoff-1.5)](doc/layout_a1.png)

The picture shows revision A1's final layout on Metal2 to TopMetal1 (run `signoff-1.5`): the front
end on the left, the SRAM rows on the right with the channels between them, the drain registers at
the right edge of each channel, the TopMetal1 supply straps across the block, the eight spare
clusters framed in magenta, and the 38 spares that A1 uses filled in blue (the sequencer's cluster
above, the bus interface's below). Revision A0's picture is `doc/layout.png` (run `signoff-1.5`).

## Status

Release 1.5 mends two faults of the RTL in every part (Gislaved-BTF design review, section "Release
1.5 review"). The lane accumulator lost the sums of turns of 1 to 3 beats: it now adds to the
newest of the last three sums written where the slot matches. The bus slave completed a write or
read whose valids fell before its handshake edge, as a master's do in reset: it now completes a
transfer only at an edge with its valids high. The new bench cases fail on release 1.4's RTL and
pass on the mended RTL of every part. Each part was laid out again from the mended RTL in the work
tree, in the core frozen at its RTL freeze (run `mend-1.5`, `runs/release-1.5.rst`): revision A0
from its RTL, revision A1 from A0's new database by the metal-only map and route, and the
derivative and `btf-lp` from their RTL. Its sign-off runs (`signoff-1.5`, with `--record`):

SIGNOFF_TABLE

What stays open stands in `signoff/pending`: OPEN_ITEMS. A clean-clone `make signoff` of release
1.5 and its `signoff run --release` runs were not made.

Earlier releases, whose records are in `runs/`: 1.4 (commit d980d46, `btf-lp`), 1.3 (e60f5a1, the
derivative), 1.2 (620ec94, revision A1), 1.1 (9c5e3e4, revision A0), 1.0.1 (1895835) and 1.0
(f253314). Their RTL has both faults, and their layouts are superseded by release 1.5's.

### Four-lane derivative (release 1.3)

`btf_4l` is a second hard macro from the same RTL: its top (`4l/rtl/btf_4l.sv`) instantiates `btf`
as `u_btf` with `LANES = 4` on revision A1's RTL (`rtl/` with `eco/a1/rtl.patch`, written by `make
4l-rtl` into `build/4l/rtl`), so `ID` reads 4 lanes and `REVISION` reads 1. It has eight SRAMs,
64-bit `adc_data` and `exc_data`, every bit of `drn_data` live, and 458.1 M samples/s. Its RTL
needed no four-lane patch and was frozen at commit bd6d7bb (run `place-4l`), with the outline of
that netlist: die 2,475.84 x 1,557.36 um (3,855,774 um2), the locked `die_area_um2` goal. The
mended netlist of release 1.5 keeps that core (`BTF_FROZEN_CORE` in `4l/flow/config.mk`).

The derivative builds in `build/4l` with flow variant `4l` (`make 4l-synth` to `make 4l-eco`,
`4l/4l.mk`), from the released settings of every stage. Its own hooks are in `4l/flow`: SRAM and
pin placement, the clock trunk for four rows, nine spare clusters, and two route hooks that differ
from the released ones (`runs/route-4l.rst`): the antenna stage splits on placement parasitics,
where the released one stopped with EST-0104, and the route stage's fanout split leaves room for the
router's diodes, where the released one stopped on a held load and then never converged. Its
Python in `4l/scripts` loads the released scripts unchanged. The files that the released parts are
made from are listed with their SHA-256 in `signoff/released_inputs.sha256`, and `make
check-released` fails when one differs from the list of the latest release. The derivative's six
own hooks are edited copies of released ones and repeat most of their code. Its ECO takes a
capacitance margin of 15% (`D4L_ECO_CAP_MARGIN`) where the released parts take 5%. Its views are built by
`make 4l-views` into `build/views_4l`, and the LEF, six Liberty models and manifest are committed
in `views/4l/`.

![Routed layout of the four-lane derivative btf_4l (run signoff-1.5)](doc/layout_4l.png)

The picture shows the derivative's ECO database on Metal2 to TopMetal1 (run `signoff-1.5`): four
SRAM rows on the right, channel A between lanes 0 and 1 and channel B between lanes 2 and 3, the
front end on the left, and its nine spare clusters framed in magenta.

### Low-power implementation (release 1.4)

`btf-lp` is a second layout of revision A1's function that takes less power, as a drop-in for the
chip: the same function at the ports in every cycle, A0's outline, pins and pin order, and the same
clock arrival. The chip places either A1 or `btf-lp` in the same site. Its RTL is A1's with
`lp/rtl.patch` (`make lp-rtl` writes it into `build/lp/rtl`), which puts seven more register groups of
the sequencer and the bus interface behind clock gates (551 flip-flops that otherwise take every clock
edge while they hold). It builds in `build/lp` with flow variant `lp` (`make -f lp/lp.mk lp-synth` to
`lp-eco`), from A0's settings and hooks (A0's frozen outline and the scan stitch among them), with
its own hooks in `lp/flow`: a clock tree with `buf_4` leaves and no dummy loads,
`buf_4` in the trees below the clock gates, the derivative's antenna hook (used as it is), and a global-route hook that
frees a delay cell which synthesis mapped into the logic.

Where A1's power goes (run `power-a1`, `runs/power-a1.rst`), in mW at the typical corner:

| Group | A1, whole run | A1, dwell window | `btf-lp`, whole run | `btf-lp`, dwell window |
| --- | --- | --- | --- | --- |
| Clock network | 12.84 | 15.02 | 8.49 | 9.82 |
| Sequential | 18.16 | 21.90 | 15.96 | 19.35 |
| Combinational | 12.52 | 15.15 | 12.41 | 14.85 |
| SRAM macros (`macro_power_mw`) | 10.04 | 36.20 | 10.04 | 36.19 |
| Total (`power_mw`) | 53.55 | 88.26 | 46.89 | 80.22 |

Every figure is sign-off's power check at the typical corner: A1's from runs `release-1.3` and
`a1-dwell`, `btf-lp`'s from run `lp-3` (`runs/signoff-lp.rst`). The dwell window is the two dwell
turns of the workload's step 1 (26,300 to 33,700 ns), where every beat is accumulated as in a real
sweep. The whole run meets its goal of 48.0 mW (a goal of `signoff/btf_lp.toml`); the window misses
its 79.44 mW (`make lp-power-dwell`) by 0.78 mW, and `runs/power-lp.rst` gives the three attempts and
what is left. The SRAMs' clock, enable and address pins are driven as in A1, so their figure stays.
Each clock's mean arrival lies within 0.10 ns of A1's at slow and fast on sign-off's parasitics (own
clock tree check), and the integration guide lists every timing figure that moved by more than 50 ps.

![Routed layout of the low-power implementation btf-lp (run lp-3)](doc/layout_lp.png)

The picture shows the implementation's ECO database on Metal2 to TopMetal1 (run `lp-3`), laid out anew
on A0's floorplan, with A0's eight spare clusters framed in magenta.

### Change request of revision A1

The control software could not tell a sweep that ran to its last step from one aborted in its last
step, since `STEP` and `ERRORS` read the same, nor one revision from another. Revision A1 adds:

- `ERRORS` bit 3, `aborted`: cleared at an accepted start like bits 2:0, and set when an abort
  takes effect (in `ARMED` at once, in `SETTLE` or `DWELL` at the abort marker), whether a `CTRL`
  abort or a bus reset raised it. An abort with no effect (in `IDLE` or `DRAIN`, or too late for
  the last hop marker) leaves it. It is read with the same view and two-cycle lag as bits 2:0, a
  bus reset alone included, and reads 0 while the core is in reset. The drain packet is unchanged.
- `REVISION` at offset 0x40: read-only, value 1. A write answers SLVERR with no effect, and the
  unmapped offsets start at 0x44. On A0 a read at 0x40 answers SLVERR, which software takes as
  revision 0.

The specification (`doc/plan.rst`), the interface document and the integration guide give both
revisions, and `doc/revision_a1.rst` describes the change as built. The A1 RTL is `rtl/` with
`eco/a1/rtl.patch`, which make applies to a copy in `build/a1/rtl`. Make synthesizes that copy with
A0's synthesis script, and equivalence compares A1's final netlist with that netlist. The reference
model takes the revision, and the bench runs on each revision with its own vectors.

### How A1 is made

`eco/a1/map.tcl` maps the logic table `eco/a1/logic.tsv` by query onto free spares of the `seq`
and `bus` clusters. It reads A0's nets where it needs them and drives A0's logic at three pins only,
the D pins of the registers of `s_axi_rdata[0]`, `s_axi_rdata[3]` and `s_axi_rresp[1]`, each of
which keeps its old D net on a spare input. The decodes of `REVISION` and `ERRORS` bit 3 take the
read handshake as `arready` and the D net of `rvalid`, and a source whose every plain copy already
has 8 loads is taken through a hold delay cell (`u_seq.state[2]` on the mended A0). It rewires nothing but the spares' pins, tie
connections and those three pins, prints each spare and join, and stops on a missing or used spare
or a join pin that is not there (`make check-a1-map-bad` shows both stops). `aborted` is a spare
flop of the `seq` cluster on the core's reset, and the two view flops of bit 3 are spare flops of
the `bus` cluster whose reset pins moved to a tie-high. Every used spare flop keeps its clock and
its place in its scan chain.

`eco/a1/route.py` then routes on metal alone (`make a1`, flow variant `a1`): every untouched net,
the clock trunks among them, is held as fixed wiring while the 84 touched nets are routed on
Metal2 to Metal4, and nothing is added, removed, moved or resized, antenna diodes included. The
map passes over a spare whose pin has no Metal2 track free of other nets' wires within a via's
reach (16 pins on the mended A0). The router left no violation and `check_antennas` found none. The hold time of the flag's crossing into
the bus domain is met by a spare buffer. ORFS's final report and GDS follow.

| Cluster | Spares | Used by A1 | Free after A1 |
| --- | --- | --- | --- |
| `seq` (sweep sequencer) | 56 | 17 (16 gates, 1 flop) | 39 |
| `bus` (AXI4-Lite slave) | 55 | 21 (19 gates, 2 flops) | 34 |
| the six others | 364 | 0 | 364 |

The floorplan document lists each spare as used or free per revision (generated by `make
spare-table`).

### Masks changed

`make check-masks` compares A0's and A1's GDS layer by layer (run `signoff-1.5`):

| Layer | Changed | XOR area (um2) |
| --- | --- | --- |
| Metal1, Via1 | yes | 0.23, 3.19 |
| Metal2, Via2 | yes | 512.8, 20.7 |
| Metal3, Via3 | yes | 830.6, 3.5 |
| Metal4 | yes | 476.2 |
| Via4, Metal5 | no | 0 |
| TopVia1, TopMetal1, TopVia2, TopMetal2 | no | 0 |
| every base layer (Activ, GatPoly, Cont, implants, wells, markers) | no | 0 |

So revision A1 needs new masks for Metal1 to Metal4 and Via1 to Via3 only. The check fails on a
GDS with one cell moved (`make check-masks-bad` on A0's layout, and a small case in CI).

### Views of each revision

`make views` builds A0's views into `build/views`, committed in `views/`; `make views-a1` builds
A1's into `build/views_a1`, committed in `views/a1/` with their own manifest. A1's abstract LEF is
byte for byte A0's, because no port net is touched. A1's Liberty models differ from A0's in four
arcs by more than 17 ps (run `signoff-1.5`): the setup of `s_axi_arvalid` grows by 1.06 ns at slow
and 0.37 ns at fast, since it reaches the join registers through the D logic of `rvalid` and the
spare gates; the setup of `s_axi_rready` grows by 0.69 and 0.19 ns and its hold falls by 0.46 and
0.14 ns, through the three join registers' old D logic and a spare gate; and `s_axi_arready` leaves
0.27 and 0.09 ns later, since its register's Q net also drives a spare gate. Every other value
moves by at most 14 ps.

### Open items

The low-power implementation's power in the dwell window (80.22 mW, runs `lp-3` and `release-1.4`)
misses its goal of 79.44 mW by 0.78 mW after three attempts; it stands in `signoff/pending`
(`lp-power-window`), and the window check fails in `make signoff`. What limits it: 36.19 mW of the
window is the SRAMs', which stay as A1's (LP-SRAM); of what is left, the tap trees' remaining
`buf_8` would give about 0.7 mW only by moving the `clk` mean arrival 0.10 ns later, where it
already sits 0.082 ns after A1's at slow, and the hold delay cells on the SRAMs' inputs, the clock
gate copies and about 400 ungated flip-flops each give less (`runs/power-lp.rst`, "What is left for
the dwell window").

Open, and stated here: DRC leaves density out (its own note), and the `--release` run leaves the
kit's extra rules out for a block of this size (they passed in `release-1.4` for all four parts);
the inside of the kit's SRAMs is a black box to DRC and LVS; static IR drop takes the TopMetal1
straps as ideal supplies (the own current-density check judges the straps at the chip's feed
rule); glitch power is not counted; and the equivalence checks hold `scan_en` at 0. The floorplan
check measures the floorplan and global placement databases, which revision A1 takes from A0, so
it runs on A0's for both (A1's frozen check shows the same cells, places, pins and outline). The
requirements' estimate of about 31,000 cells was for four lanes; the three-lane synthesis (run
`synth-3l`, 41,453 cells) is the corrected planned size, since this kit has no full-adder cell, and
the frozen RTL counts 45,678 (sign-off's `synth_cells`; 45,713 for A1), inside the locked ceiling
of 62,000. The block has six SRAMs at three lanes, where the requirements name eight SRAMs at four
lanes; the four-lane derivative `btf_4l` has the eight.

Two parts of revision A1's metal-only route, `eco/a1/route.py`, stay as released and were never
exercised: its fallback that keeps a new wire off a place where the router left a violation against
a held wire (no run needed it, and no bad input drives it), and its two separate walks over the wire
paths (of the held nets and of the patched DEF), which repeat each other and are not merged.

### Targets

Revision A0 (release 1.1's databases, rebuilt in runs `release-1.2`, `release-1.3` and `release-1.4`
equal to those of run `release-1.1`, with the same figures):

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner, func setup WNS | 0 ns at 8.695 ns | +0.036 ns after placement, ideal clocks | place-3l, 119b969 |
| Sustained workload | at least 300 M samples/s | 343.9 M samples/s | release-1.2, 620ec94 |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | release-1.2, 620ec94 |
| Utilization at the floorplan | 54% | 53.96% | place-3l, 119b969 |
| Outline at RTL freeze (goal `die_area_um2`) | 2,990,100 to 2,990,200 um2 | die 2,179.20 x 1,372.14 um, 2,990,167 um2 | release-1.2, 620ec94 |
| Sliced registers from their sites | at most 10 um | 0 um (912 registers) | release-1.2, 620ec94 |
| SRAM read capture from `A_DOUT` | at most 30 um | 15.5 um | release-1.2, 620ec94 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release-1.2, 620ec94 |
| Coverage | 90% lines and branches | 99.9% lines, 98.95% branches | release-1.2, 620ec94 |
| `clk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.164 ns, 0.429 ns; fast 0.925 ns, 0.155 ns | release-1.2, 620ec94 |
| `axi_aclk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.102 ns, 0.171 ns; fast 0.851 ns, 0.067 ns | release-1.2, 620ec94 |
| Core clock, setup WNS, routed, every mode and corner | 0 ns | +0.129 ns | release-1.2, 620ec94 |
| Hold, routed, every mode and corner | 0 ns | +0.064 ns | release-1.2, 620ec94 |
| Scan enable arrival in shift (own check) | 24 ns | `scan_en` 11.509 ns, `scan_mode` 5.288 ns (slow, from the port) | release-1.2, 620ec94 |
| Static IR drop per rail | 3% | VDD 0.081%, VSS 0.069% | release-1.2, 620ec94 |
| DC current density (EM), grid and TopMetal1 straps (own check) | technology LEF | at most 10.1% of a limit (Metal1); straps 2.7%, TopVia1 2.0% | release-1.2, 620ec94 |
| Antenna, no credit for distant drivers (own check) | ratio 200 | 0 gates over | release-1.2, 620ec94 |
| Power, sustained workload | | 53.5 mW (typical corner) | release-1.2, 620ec94 |
| DRC, LVS | clean | clean | release-1.2, 620ec94 |
| Hand-off views rebuilt equal to the committed ones | equal | LEF and six Liberty models equal, manifest equal | release-1.3, e60f5a1; release-1.2, 620ec94 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | release-1.4, signoff-1.4; release-1.3, signoff-1.3; release-1.2, signoff-1.2 |

Revision A1 (run `release-1.2` unless named; rebuilt in runs `release-1.3` and `release-1.4` with the
same figures):

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained workload | at least 300 M samples/s | 343.9 M samples/s | release-1.2, 620ec94 |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | release-1.2, 620ec94 |
| Mutants caught (A1 RTL) | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release-1.2, 620ec94 |
| Coverage (A1 RTL) | 90% lines and branches | 99.9% lines, 99.0% branches | release-1.2, 620ec94 |
| Frozen against A0: base layers, pins, pin order, outline, TopMetal1, TopVia1 | 0 changes | 0 changes; 83 nets rerouted | release-1.2, 620ec94 |
| Cells added, removed, moved, resized (goals) | 0 | 0, 0, 0, 0 | release-1.2, 620ec94 |
| `clk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.164 ns, 0.429 ns; fast 0.925 ns, 0.155 ns | release-1.2, 620ec94 |
| `axi_aclk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.102 ns, 0.171 ns; fast 0.852 ns, 0.068 ns | release-1.2, 620ec94 |
| Core clock, setup WNS, routed, every mode and corner | 0 ns | +0.129 ns | release-1.2, 620ec94 |
| Hold, routed, every mode and corner | 0 ns | +0.043 ns (the flag's crossing into the bus domain, fast) | release-1.2, 620ec94 |
| Scan enable arrival in shift (own check) | 24 ns | `scan_en` 11.512 ns, `scan_mode` 5.288 ns (slow, from the port) | release-1.2, 620ec94 |
| Static IR drop per rail | 3% | VDD 0.081%, VSS 0.069% | release-1.2, 620ec94 |
| DC current density (EM), grid and TopMetal1 straps (own check) | technology LEF | at most 10.1% of a limit (Metal1); straps 2.7% | release-1.2, 620ec94 |
| Antenna, sign-off and no credit for distant drivers (own check) | ratio 200 | 0 violations, 0 gates over | release-1.2, 620ec94 |
| Power, sustained workload | | 53.6 mW (typical corner) | release-1.2, 620ec94 |
| DRC, LVS | clean | clean | release-1.2, 620ec94 |
| Masks changed against A0 | no base layer, TopMetal1 or TopVia1; aim Metal1 to Metal4 and Via1 to Via3 only | Metal1 to Metal4, Via1 to Via3 | release-1.2, 620ec94 |
| Hand-off views rebuilt equal to the committed ones | equal | LEF and six Liberty models equal, manifest equal | release-1.3, e60f5a1; release-1.2, 620ec94 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | release-1.4, signoff-1.4; release-1.3, signoff-1.3; release-1.2, signoff-1.2 |

The figures of each run are in `runs/` (`runs/runs.rst` lists them); release 1.2's are in
`runs/release-1.2.rst`, and the metal-only route's development in `runs/a1-route.rst`.

The four-lane derivative `btf-4l` (placement in the work tree, run `place-4l` at 294da51; every
routed figure from the clean checkout's run `release-1.3` at e60f5a1, equal to those of the work
tree's runs `signoff-4l` and `signoff-4l-record` and of run `release-1.4`, whose database is equal):

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock, slow corner, func setup WNS | 0 ns at 8.695 ns | +0.256 ns after placement, ideal clocks | place-4l, 294da51 |
| Sustained workload | at least 300 M samples/s | 458.1 M samples/s | release-1.3, e60f5a1 |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | release-1.3, e60f5a1 |
| Utilization at the floorplan | 54% | 53.94% | place-4l, 294da51 |
| Outline at RTL freeze (goal `die_area_um2`) | 3,855,700 to 3,855,800 um2 | die 2,475.84 x 1,557.36 um, 3,855,774 um2 | release-1.3, e60f5a1 |
| Cells, synthesized (`synth_cells`) | at most 62,000 | 56,592 | release-1.3, e60f5a1 |
| Sliced registers from their sites | at most 10 um | 0 um (1,216 registers) | release-1.3, e60f5a1 |
| SRAM read capture from `A_DOUT` | at most 30 um | 15.54 um | release-1.3, e60f5a1 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | release-1.3, e60f5a1 |
| Coverage | 90% lines and branches | 99.9% lines, 98.7% branches | release-1.3, e60f5a1 |
| `clk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns (plan 2.45, 0.45) | slow 2.283 ns, 0.351 ns; fast 0.979 ns, 0.136 ns | release-1.3, e60f5a1 |
| `axi_aclk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.458 ns, 0.210 ns; fast 1.001 ns, 0.082 ns | release-1.3, e60f5a1 |
| Clock pin slew at the typical corner | at most 150 ps | 71.3 ps | release-1.3, e60f5a1 |
| Core clock, setup WNS, routed, every mode and corner | 0 ns | +0.130 ns (func, slow) | release-1.3, e60f5a1 |
| Hold, routed, every mode and corner | 0 ns | +0.051 ns (shift, fast) | release-1.3, e60f5a1 |
| Scan enable arrival in shift (own check) | 24 ns | `scan_en` 13.874 ns, `scan_mode` 5.641 ns (slow, from the port) | release-1.3, e60f5a1 |
| Static IR drop per rail | 3% | 0.077% at most | release-1.3, e60f5a1 |
| DC current density (EM), grid and TopMetal1 straps (own check) | technology LEF | at most 11.1% of a limit (Metal1); straps 2.0%, TopVia1 beside them 2.1% (VDD at the fast corner) | release-1.3, e60f5a1 |
| Antenna, no credit for distant drivers (own check) | ratio 200 | 0 gates over | release-1.3, e60f5a1 |
| Power, sustained workload | | 68.6 mW (typical corner) | release-1.3, e60f5a1 |
| DRC, LVS | clean | clean | release-1.3, e60f5a1 |
| Hand-off views rebuilt equal to the committed ones | equal | LEF and six Liberty models equal, manifest equal | release-1.3, e60f5a1 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (30 passed), and with `--release` (31 passed) | release-1.4, signoff-1.4; release-1.3, signoff-1.3 |
| Views rebuilt from a clean clone equal to the committed ones | equal | LEF, six Liberty models and manifest equal byte for byte | repro-4l, 10531ac |

The low-power implementation `btf-lp` (run `lp-3` from the work tree at commit 376f621, its views
committed in c5f0791; function figures from the same sign-off run; rebuilt from a clean clone in run
`release-1.4` at d980d46 to the same database byte for byte, with the same figures):

| Target (specification) | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Power, sustained workload (goal `power_mw`) | at most 48.0 mW | 46.89 mW (A1 53.55 mW) | lp-3, 376f621 |
| Power in the dwell window (own check) | at most 79.44 mW, 10% below A1's 88.26 mW | 80.22 mW, 0.78 mW over (pending) | lp-3, 376f621 |
| SRAM macro power, whole run and dwell window | as A1 | 10.04 and 36.19 mW (A1 10.04 and 36.20 mW) | lp-3, 376f621 |
| Outputs equal to A1's in every cycle (own side-by-side check) | equal | 6 seeds of 5 million cycles equal; one inverted enable caught | lp-3, 376f621 |
| Sustained workload | at least 300 M samples/s | 343.9 M samples/s | lp-3, 376f621 |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | lp-3, 376f621 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | lp-3, 376f621 |
| Coverage | 90% lines and branches | 99.9% lines, 99.0% branches | lp-3, 376f621 |
| Frozen against A0: pins, pin order, outline | 0 changes | 0 changes | lp-3, 376f621 |
| Mean clock arrival against A1 (own check) | within 0.10 ns | `clk` +0.082 ns slow, +0.027 ns fast; `axi_aclk` -0.048 ns slow, -0.013 ns fast | lp-3, 376f621 |
| `clk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.273 ns, 0.429 ns; fast 0.971 ns, 0.174 ns | lp-3, 376f621 |
| `axi_aclk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.136 ns, 0.435 ns; fast 0.869 ns, 0.176 ns | lp-3, 376f621 |
| Clock pin slew at the typical corner | at most 150 ps | 123.1 ps | lp-3, 376f621 |
| Setup WNS, routed, every mode and corner | 0 ns | +0.151 ns | lp-3, 376f621 |
| Hold, routed, every mode and corner | 0 ns | +0.050 ns | lp-3, 376f621 |
| Scan enable arrival in shift (own check) | 24 ns | `scan_en` 13.688 ns, `scan_mode` 5.700 ns (slow, from the port) | lp-3, 376f621 |
| Static IR drop per rail | 3% | 0.079% at most | lp-3, 376f621 |
| DC current density (EM), grid and TopMetal1 straps (own check) | technology LEF | at most 10.9% of a limit (Metal1); straps 2.4% | lp-3, 376f621 |
| Sliced registers from their sites, `A_DOUT` capture | 10 um, 30 um | 0 um (912 registers), 15.54 um | lp-3, 376f621 |
| Antenna, no credit for distant drivers (own check) | ratio 200 | 0 gates over | lp-3, 376f621 |
| DRC, LVS | clean | clean | lp-3, 376f621 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (32 passed), and with `--release` (33 passed) | release-1.4, signoff-1.4; lp-3, signoff-lp-release |

## Hand-off views

`make views` builds every view of revision A0 from the ECO database into `build/views`, and `make
views-a1` builds revision A1's from the `a1` database into `build/views_a1`, with the same file
names; `make signoff` runs both. The abstract LEF and the Liberty models are also committed, A0's in
`views/` and A1's in `views/a1/`, and each sign-off run compares a fresh build with them. The other
views are not committed, and each folder's `btf.sha256` holds their SHA-256. The four-lane
derivative's views are the same files named `btf_4l.*` (Liberty cell `btf_4l`), built by `make
4l-views` into `build/views_4l` and committed in `views/4l/` with their manifest `btf_4l.sha256`.
The integration guide (`doc/integration.rst`) tells the chip team how to use them, the derivative's
in its own section.

| View | File in `build/views` (A0) or `build/views_a1` (A1) | Target |
| --- | --- | --- |
| Layout, as signed off | `btf.gds` | `make views` |
| Abstract with antenna data | `btf.lef` (committed in `views/`) | `make views` |
| Timing models of functional mode, slow, typical and fast | `btf_slow.lib`, `btf_typ.lib`, `btf_fast.lib` (committed in `views/`) | `make views` |
| Timing models of scan shift, slow, typical and fast | `btf_shift_slow.lib`, `btf_shift_typ.lib`, `btf_shift_fast.lib` (committed in `views/`) | `make views` |
| Final netlist, and with supplies for LVS | `btf.v`, `btf_pg.v` | `make views` |
| Parasitics at each corner | `btf_slow.spef`, `btf_typ.spef`, `btf_fast.spef` | `make views` |
| Constraints of each mode, standalone | `btf_func.sdc`, `btf_shift.sdc` | `make views` |
| Manifest of the uncommitted views | `btf.sha256` (committed in `views/` and `views/a1/`) | `make views`, checked by `make check-manifest` |
| Sign-off record | `runs/signoff.csv` | `make signoff SIGNOFF_ARGS=--record` |

## Tools

You need the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the IHP
SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog, KLayout, and Python 3 with pytest.

## Test command

CI runs `bash .ci/run`, which installs pytest and calls `make ci` (`scripts/ci.sh`). That starts eight
lanes side by side, each step with its own log in `build/ci/`: revision A0's flow through global
placement with its checks, `signoff run --early` on the placed database and the floorplan check; the
same for the four-lane derivative (`make 4l-gpl`, its `--early` run and `make 4l-check-floorplan`)
and for the low-power implementation (`lp/scripts/ci_flow.sh`, its `--early` run and `make
lp-check-floorplan`); the function checks (`--only lock,design,bench,mutants,coverage`) of `btf`, of
`btf-a1` (after `make a1-rtl`), of `btf-4l` (after `make 4l-rtl`) and of `btf-lp` (after `make
lp-rtl`), the last followed by the side-by-side check of A1's and the implementation's RTL and its bad
input; and a lane of short checks: the model's tests, the released-inputs check and its bad inputs,
every own check on a bad input (the manifest, view, floorplan, slice, layer XOR, arrival, power
breakdown and dwell-window checks too, and the derivative's floorplan and view checks), and the layer
XOR on two equal layouts. It counts every step in a fixed order and ends with a line `ci: N passed, N
failed`. In a clean clone it took 7 minutes.

Other targets: `make bench` (the eleven testbench runs of A0), `make bench-a1` (the twelve of A1),
`make bench-4l` (the twelve of the derivative), `make cases` (vectors of every part from the model),
`make model-test`, `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make eco`, `make views`, `make views-commit` (copies the
committed views from `build/views`), `make signoff` (every part from a clean checkout, their views,
whole sign-off runs and own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`),
`make check-floorplan`, `make check-slices`, `make check-manifest`, `make check-views-agree`,
`make check-released` (the released inputs against `signoff/released_inputs.sha256`),
`make check-route-fanout-bad` (the route stage's fanout guard on a net loaded to 9; it needs the routed block),
`make integration-pins`, `make own-checks` (every own check on one revision), the own checks of
`scripts/checks/checks.mk` (`make check-masks` and `make check-masks-bad` among them), for
revision A1 `make a1-rtl`, `make a1-synth`, `make a1`, `make views-a1`, `make views-commit-a1`,
`make check-a1-map-bad`, `make a1-gate-tables`, `make spare-table` and `make layout-image-a1`, and
for the derivative `make 4l-rtl`, `make 4l-synth` to `make 4l-eco` stage by stage, `make 4l-views`,
`make 4l-views-commit`, `make 4l-own-checks`, `make 4l-check-slices`, `make 4l-check-floorplan`,
`make 4l-spare-table`, `make 4l-layout-image`, `make 4l-integration-pins` and `make 4l-signoff`, and for
the low-power implementation `make lp-rtl`, `make lp-bench` (the twelve runs of A1 on its RTL), `make
lp-equiv` and `make lp-equiv-bad`, `make -f lp/lp.mk lp-synth` to `lp-eco` stage by stage,
`make lp-power-estimate LP_ESTIMATE_STAGE=4_cts` (a stage's power against A1's),
`make lp-power-breakdown-a1`, `make lp-power-dwell`, `make lp-views`, `make lp-own-checks` and
`make lp-signoff`.

## Contents

| Path | What |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, floorplan, integration guide, design review with the closure, revision A1 and four-lane derivative reviews, verification, revision A1 (`revision_a1.rst`) |
| `rtl/` | SystemVerilog, one module per file, top `btf` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | testbench (the derivative by the define `BTF_4L`), model tests, generated vectors (`tests/cases/`, the derivative's in `tests/cases/4l/`) |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's SDC |
| `flow/`, `scripts/flow/` | ORFS settings and hooks: synthesis, floorplan, SRAM and pin placement, power grid, bit slices, scan |
| `eco/a1/` | revision A1: the RTL patch, its design file, the logic table, the map onto spares and the metal-only route |
| `4l/` | the four-lane derivative: its top (`rtl/btf_4l.sv`), design file, make files, its own hooks and shims (`flow/`) and scripts (`scripts/`) |
| `lp/` | the low-power implementation: its RTL patch, design file, make files, own hooks (`flow/`), power scripts (`scripts/`), the side-by-side check with A1's RTL (`equiv/`), and A1's reference figures |
| `scripts/checks/` | the project's own checks: scan flush, four-state reset, clock tree, current density of the grid and straps, scan enable arrival, TopMetal2, antenna ratios with no credit for distant drivers, layer XOR of two revisions, released inputs |
| `scripts/docs/` | generator of the revision A1 document's gate tables |
| `scripts/views/`, `views/` | hand-off view scripts, their manifest and agreement checks, and the committed LEF, Liberty and manifest |
| `signoff/` | sign-off configurations of both revisions and the derivative (`btf.toml`, `btf_a1.toml`, `btf_4l.toml`), the locked limits, and the list of released inputs |
| `runs/` | table of runs and a record of each run that decided something |
