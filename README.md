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
sustained workload. Release 1.5 mends two faults of the RTL in all four. Release 1.5.1 changes no
RTL: it adds a bench case and lays every part out again in its frozen outline with shared tie
cells, A1 again on metal alone over A0's new base layers. Release 1.5.2 stands lanes 1 and 2 4 um
apart, whose SRAMs' touching edges broke the kit's NWell and Metal2 space in every part, and lays
every part out again. Release 1.5.3 lays out `btf-lp` again with a clock tree that arrives within
the window of revision A1's, and mends the ECO of every part, which could leave a slew violation that
it had measured.

![Routed layout of Gislaved-BTF revision A1 (run signoff-1.5.2)](doc/layout_a1.png)

The picture shows revision A1's final layout on Metal2 to TopMetal1 (run `signoff-1.5.2`): the front
end on the left, the SRAM rows on the right with the channels between them, the drain registers at
the right edge of each channel, the TopMetal1 supply straps across the block, the eight spare
clusters framed in magenta, and the 37 spares that A1 uses filled in blue (the sequencer's cluster
above, the bus interface's below). Revision A0's picture is `doc/layout.png` (run `signoff-1.5.2`).

## Status

Release 1.5.3 (section "Release 1.5.3 review" of the design review, `runs/release-1.5.3.rst`) changes
no RTL.

- `btf-lp`'s clock tree (`lp/flow/cts_repair.tcl`) downsizes only the leaves, the buffers that drive
  clock pins alone, to `buf_4`, and keeps `buf_8` at every level above them. Its own clock tree
  check and dwell-window check judge it against revision A1 of the same `make signoff`, and the own check
  (`arrival-reference`) holds the ECO's arrival reference `lp/clock_arrival_a1.tsv` equal to that
  A1's means.
- The ECO's last round (`flow/eco.tcl`) upsizes or buffers the driver of every pin over its slew or
  capacitance limit on the extracted parasitics at sign-off's scaling, and `flow/eco_verify.tcl`
  stops the ECO of every part on any pin over its slew or capacitance limit and any net over 8 loads
  on the final database's extraction; `make check-eco-electrical-bad` shows the guard stop on a
  weakened driver.
- The Liberty models put the timing groups of a pin that relates to both clocks in a fixed order
  (`scripts/views/liberty_order.py`).

Every part was laid out again from synthesis in a clean clone of commit 37562b6 with an empty `HOME`
(run `signoff-1.5.3`, `make signoff SIGNOFF_ARGS=--record`). A0's, A1's and the derivative's views
and sign-off figures equal release 1.5.2's, and `btf-lp`'s views equal the committed ones. The views
of all four parts, built again at commit e1e4dc0 from that run's ECO databases with the timing groups
in order, equal the committed ones by sign-off's rebuilt check.

| Part | Sign-off run | Own checks | Setup, hold WNS | Power (typical) |
| --- | --- | --- | --- | --- |
| `btf` (A0) | SIGNOFF PASS, 29 passed | all passed, the ECO guard's bad input too | +0.140, +0.061 ns | 54.59 mW |
| `btf-a1` | SIGNOFF PASS, 31 passed | all passed, and the layer XOR and the map's bad inputs | +0.140, +0.019 ns | 54.59 mW |
| `btf-4l` | 28 passed, rebuilt failed on the group order; rebuilt passed at e1e4dc0 | all passed | +0.072, +0.051 ns | 71.04 mW |
| `btf-lp` | SIGNOFF PASS, 31 passed | all passed, the clock arrival, dwell window and arrival reference against this run's A1 too | +0.115, +0.049 ns | 47.83 mW |

Sign-off's lock check is not applicable in a clone (`signoff lock` passes in the work tree), and
`--release` was not run for this release. A0, A1 and `btf-lp` are signed off by run `signoff-1.5.3`.
The derivative's whole sign-off run at one commit did not pass in this release: every check but
rebuilt passed at 37562b6, and rebuilt passed alone at e1e4dc0 on the same databases. The own SRAM
frame check runs the kit's decks on the SRAMs' edges and their neighbours, not on the whole die.

Earlier releases, whose records are in `runs/`: 1.5.2 (commit 9a62042), 1.5.1 (commit e6f8aaa), 1.5 (14aeda2, the mended
RTL), 1.4 (d980d46, `btf-lp`), 1.3 (e60f5a1, the derivative), 1.2 (620ec94, revision A1), 1.1
(9c5e3e4, revision A0), 1.0.1 (1895835) and 1.0 (f253314). Releases before 1.5 have both faults of
the RTL, releases before 1.5.2 the touching SRAM edges, and release 1.5.2's `btf-lp` a `clk` arrival
0.101 ns after A1's. Release 1.5.3's layouts of A0, A1 and the derivative equal release 1.5.2's, and
its `btf-lp` supersedes every earlier one.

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
pin placement, the clock trunk for four rows, nine spare clusters, and two route hooks written for
it (`runs/route-4l.rst`): the antenna stage splits on placement parasitics, where the released one
stopped with EST-0104 (the released one does the same since release 1.5.1, when A0 met the same
stop), and the route stage's fanout split leaves room for the router's diodes, where the released
one stopped on a held load and then never converged. Its
Python in `4l/scripts` loads the released scripts unchanged. The files that the released parts are
made from are listed with their SHA-256 in `signoff/released_inputs.sha256`, and `make
check-released` fails when one differs from the list of the latest release. The derivative's six
own hooks are edited copies of released ones and repeat most of their code. Its ECO takes a
capacitance margin of 15% (`D4L_ECO_CAP_MARGIN`) where the released parts take 5%, and it upsizes or
buffers each driver whose annotated load at slow passes 90% of its limit (`D4L_ECO_CAP_UPSIZE`,
run `cap-4l`), since `repair_design` has no wire estimate after routing. Its views are built by
`make 4l-views` into `build/views_4l`, and the LEF, six Liberty models and manifest are committed
in `views/4l/`.

![Routed layout of the four-lane derivative btf_4l (run signoff-1.5.2)](doc/layout_4l.png)

The picture shows the derivative's ECO database on Metal2 to TopMetal1 (run `signoff-1.5.2`): four
SRAM rows on the right, channel A between lanes 0 and 1 and channel B between lanes 2 and 3, the
front end on the left, and its nine spare clusters framed in magenta.

### Low-power implementation (release 1.4)

`btf-lp` is a second layout of revision A1's function that takes less power, as a drop-in for the
chip: the same function at the ports in every cycle, A0's outline, pins and pin order, and the same
clock arrival. The chip places either A1 or `btf-lp` in the same site. Its RTL is A1's with
`lp/rtl.patch` (`make lp-rtl` writes it into `build/lp/rtl`), which puts seven more register groups of
the sequencer and the bus interface behind clock gates (551 flip-flops that otherwise take every clock
edge while they hold), and keeps each accumulator's two older sums only for slots 0 to 2, behind gates
of their own (release 1.5). It builds in `build/lp` with flow variant `lp` (`make -f lp/lp.mk lp-synth` to
`lp-eco`), from A0's settings and hooks (A0's frozen outline and the scan stitch among them), with
its own hooks in `lp/flow`: a clock tree whose leaves (the buffers that drive only clock pins) are
`buf_4`, except where a leaf below a clock gate would set the latest sink, with `buf_8` at every level
above the leaves and no dummy loads, a balance window of 0.48 ns below the latest sink, the
derivative's antenna hook (used as it is), a global-route hook that frees a delay cell which
synthesis mapped into the logic, and an ECO step that chooses the bus clock's root stage again on
extracted parasitics, aimed at A1's mean arrival in `lp/clock_arrival_a1.tsv`.

Power of release 1.5.3's layouts (run `signoff-1.5.3`), in mW at the typical corner:

| Figure | A1 | `btf-lp` |
| --- | --- | --- |
| Whole run (`power_mw`) | 54.59 | 47.83 |
| SRAM macros over the whole run (`macro_power_mw`) | 10.04 | 10.04 |
| Dwell window | 92.36 | 82.33 |
| SRAM macros in the dwell window | 36.20 | 36.20 |

Every figure is sign-off's power check at the typical corner, the dwell window's from the
configurations `signoff/btf_a1_dwell.toml` and `signoff/btf_lp_dwell.toml`, which `make
lp-power-dwell` runs on A1's and `btf-lp`'s databases of the same build. The dwell window is the two
dwell turns of the workload's step 1 (26,300 to 33,700 ns), where every beat is accumulated as in a
real sweep. Both power goals are met: 47.83 mW against 48.0 mW over the whole run, and 82.33 mW in
the window, 10.9% below A1's 92.36 mW where 10% (83.12 mW) is asked; the margins are 0.17 mW and
0.79 mW. The mend's forwarding registers shift on every write; `btf-lp` keeps the two older sums for
slots 0 to 2 only (`runs/power-lp.rst`). The SRAMs' clock, enable and address pins are driven as in
A1, so their figure stays. The own clock tree check holds each clock's mean arrival within 0.10 ns of
A1's of the same run at slow and fast on sign-off's parasitics: `clk` +0.036 and +0.015 ns,
`axi_aclk` -0.021 and -0.000 ns. The integration guide lists every timing figure that moved by more
than 50 ps.

![Routed layout of the low-power implementation btf-lp (run eco-1.5.3)](doc/layout_lp.png)

The picture shows the implementation's ECO database on Metal2 to TopMetal1 (run `eco-1.5.3`, whose views
equal run `signoff-1.5.3`'s),
laid out on A0's floorplan, with A0's eight spare clusters framed in magenta.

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
read handshake as `arready` and the D net of `rvalid`. A source is never read from a port's net or
from a net with wires on Metal5, and one whose every plain copy already has 8 loads is taken
through a hold delay cell (`u_seq.state[2]` on the mended A0). The map rewires nothing but the
spares' pins, tie connections and those three pins, prints each spare and join, and stops on a
missing or used spare or a join pin that is not there (`make check-a1-map-bad` shows both stops).
`aborted` is a spare flop of the `seq` cluster on the core's reset, and the two view flops of bit 3 are spare flops of
the `bus` cluster whose reset pins moved to a tie-high. Every used spare flop keeps its clock and
its place in its scan chain.

`eco/a1/route.py` then routes on metal alone (`make a1`, flow variant `a1`): every untouched net,
the clock trunks among them, is held as fixed wiring while the 84 touched nets are routed on
Metal2 to Metal4, and nothing is added, removed, moved or resized, antenna diodes included. The
map passes over a spare whose pin has no Metal2 track free of other nets' wires within a via's
reach (27 spare pins on A0's layout of release 1.5.2, which left too few free and2 spares; some
gates therefore take other kinds that free spares have, such as nor2 gates of the state bits and a
mux2 for an and2), and over a spare whose pin in use sits on a net with wires on Metal5 (the
sequencer's and2 spares 2 and 3, whose inputs share a tie net with Metal5 wires), whose route would
otherwise be made again below Metal5. The
router left no violation and `check_antennas` found none.
The hold time of the flag's crossing into the bus domain is met by a spare buffer. ORFS's final
report and GDS follow.

| Cluster | Spares | Used by A1 | Free after A1 |
| --- | --- | --- | --- |
| `seq` (sweep sequencer) | 56 | 17 (16 gates, 1 flop) | 39 |
| `bus` (AXI4-Lite slave) | 55 | 20 (18 gates, 2 flops) | 35 |
| the six others | 364 | 0 | 364 |

The floorplan document lists each spare as used or free per revision (generated by `make
spare-table`). Release 1.5's logic table, which maps onto release 1.5's A0 only, stays in
`eco/a1/release-1.5/logic.tsv`: no make target or CI step reads it, and it is the table of commit
14aeda2, whose files map it (`make a1` there).

### Masks changed

`make check-masks` compares A0's and A1's GDS layer by layer (run `signoff-1.5.2`):

| Layer | Changed | XOR area (um2) |
| --- | --- | --- |
| Metal1, Via1 | yes | 0.24, 3.12 |
| Metal2, Via2 | yes | 468.6, 18.4 |
| Metal3, Via3 | yes | 694.0, 4.5 |
| Metal4 | yes | 643.0 |
| Via4, Metal5 | no | 0 |
| TopVia1, TopMetal1, TopVia2, TopMetal2 | no | 0 |
| every base layer (Activ, GatPoly, Cont, implants, wells, markers) | no | 0 |

So revision A1 needs new masks for Metal1 to Metal4 and Via1 to Via3 only. The check fails on a
GDS with one cell moved (`make check-masks-bad` on A0's layout, and a small case in CI).

### Views of each revision

`make views` builds A0's views into `build/views`, committed in `views/`; `make views-a1` builds
A1's into `build/views_a1`, committed in `views/a1/` with their own manifest. A1's abstract LEF is
byte for byte A0's, because no port net is touched. A1's Liberty models differ from A0's in six
arcs by more than 17 ps (run `signoff-1.5.2`, the committed views): the setup of `s_axi_arvalid`
grows by 0.586 ns at slow and 0.182 ns at fast and its hold falls by 0.030 and 0.020 ns, since it
reaches the join registers through the D logic of `rvalid` and the spare gates; the setup of
`s_axi_rready` grows by 0.733 and 0.253 ns and its hold falls by 0.294 and 0.088 ns, through the
three join registers' old D logic and a spare gate; `s_axi_arready` leaves 0.161 and 0.052 ns
later, since its register's Q net also drives a spare gate; and `s_axi_rresp[1]` leaves 28 ps later
at slow. Every other value moves by at most 17 ps.

### Open items

One item stands in `signoff/pending`, with its reason:

- `sram-frame-drc` (`tool:`): sign-off's DRC takes the kit's SRAMs as black boxes and checks only
  spacing and shorts to their metal, so a rule broken between two SRAMs' drawn shapes, or between an
  SRAM's and a cell's, passes it (the touching edges of lanes 1 and 2 did until release 1.5.1). The
  own check `make check-sram-edges` stands in: the kit's main and maximal decks on a strip 8 um to
  each side of every SRAM edge of the final GDS, in every part's own checks. It needs the kit's
  decks and KLayout, and a flat run of the maximal deck takes about 25 minutes for A0's frame.

Mutants that survive (sign-off's own list in run `signoff-1.5.2`, named by their RTL line): in A0
and A1 `wr_data` and `sram_wr_en` of an accumulator without reset, `add_in` stuck at 1 in a read
gate's enable, an SRAM wrapper's `wr_en` stuck at 1 at its request delay cell, and the drift's
`mean_hop` stuck at 1; in `btf-lp` the same and `older_data` and `written_small` without reset; in
the derivative, whose draw is its own, `abort_level_q` inverted in the abort edge, `beat_marker`
without reset, `hop` stuck at 1 for the header's dwell count, the register file's write condition
stuck at 1 for `STEP_INC`, and `header_issued` stuck at 1. The reset of `wr_data`, `sram_wr_en` and
`older_data` can't be seen at the ports: with the mend, a sum or word left from reset is read only
for slot 0, which every step writes at its first marker before any add, and the first write after a
reset shifts the reset `written_data` into `older_data`. The others have no
better test yet. The written-sum gate's `scan_en` inverted, which survived in run `lp-6`, is caught
since the `malformed` run has short dwell turns with gaps (the gate then opens in idle cycles too,
and a slot that comes back 3 cycles later misses its sum).

Open, and stated here: DRC leaves density out (its own note), and the `--release` run leaves the
kit's extra rules out for a block of this size (they passed in the sign-off runs of `signoff-1.5.2` for every part, and `--release` was not run for release 1.5.2);
the inside of the kit's SRAMs is a black box to sign-off's DRC and LVS (the own SRAM frame check
runs the kit's decks on the SRAMs' edges and their neighbours, not on the whole die); static IR drop takes the TopMetal1
straps as ideal supplies (the own current-density check judges the straps at the chip's feed
rule); glitch power is not counted; and the equivalence checks hold `scan_en` at 0. The floorplan
check measures the floorplan and global placement databases, which revision A1 takes from A0, so
it runs on A0's for both (A1's frozen check shows the same cells, places, pins and outline). The
requirements' estimate of about 31,000 cells was for four lanes; the three-lane synthesis (run
`synth-3l`, 41,453 cells) is the corrected planned size, since this kit has no full-adder cell, and
the mended RTL counts 46,899 (sign-off's `synth_cells`; 46,978 for A1), inside the locked ceiling
of 62,000. The block has six SRAMs at three lanes, where the requirements name eight SRAMs at four
lanes; the four-lane derivative `btf_4l` has the eight.

The ECO's electrical guard (`flow/eco_verify.tcl`) reads the flow's own extraction at sign-off's
scaling, at slow and fast: a pin inside its limit there and over it on sign-off's extraction, or at
the typical corner alone, would pass the guard and fail sign-off. The guard's bad input runs in
`make signoff`, not in CI, since it needs A0's ECO database; `scripts/views/liberty_order.py` was seen
to stop on a truncated model by hand, and no CI step runs that bad input.

Two parts of revision A1's metal-only route, `eco/a1/route.py`, stay as released and were never
exercised: its fallback that keeps a new wire off a place where the router left a violation against
a held wire (no run needed it, and no bad input drives it), and its two separate walks over the wire
paths (of the held nets and of the patched DEF), which repeat each other and are not merged.

### Targets

Run `signoff-1.5.3` (`runs/release-1.5.3.rst`, `make signoff SIGNOFF_ARGS=--record` on a clean
clone of commit 37562b6) built every part again. For A0, A1 and the derivative it gave the same
databases and the same figures as run `signoff-1.5.2`, whose figures stand below with that run's
name; `btf-lp`'s figures are run `signoff-1.5.3`'s. Earlier releases' figures are in their run
records.

Revision A0:

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner, func setup WNS | 0 ns at 8.695 ns | +0.42 ns after detailed placement, ideal clocks (worst slack of the flow's placement report) | signoff-1.5.2 |
| Sustained workload | at least 300 M samples/s | 343.9 M samples/s | signoff-1.5.2 |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | signoff-1.5.2 |
| Utilization at the floorplan | 54% +- 1 point | 54.67% in the core frozen at RTL freeze | signoff-1.5.2 |
| Outline at RTL freeze (goal `die_area_um2`) | 2,990,100 to 2,990,200 um2 | die 2,179.20 x 1,372.14 um, 2,990,167 um2 | signoff-1.5.2 |
| Cells, synthesized (`synth_cells`) | at most 62,000 | 46,899 | signoff-1.5.2 |
| Sliced registers from their sites | at most 10 um | 0 um (912 registers) | signoff-1.5.2 |
| SRAM read capture from `A_DOUT` | at most 30 um | 15.54 um | signoff-1.5.2 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff-1.5.2 |
| Coverage | 90% lines and branches | 99.9% lines, 99.0% branches | signoff-1.5.2 |
| `clk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.187 ns, 0.432 ns; fast 0.945 ns, 0.176 ns | signoff-1.5.2 |
| `axi_aclk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.122 ns, 0.055 ns; fast 0.858 ns, 0.019 ns | signoff-1.5.2 |
| Clock pin slew (`clock_slew_ps`) | at most 150 ps | 63.2 ps | signoff-1.5.2 |
| Core clock, setup WNS, routed, every mode and corner | 0 ns | +0.140 ns | signoff-1.5.2 |
| Hold, routed, every mode and corner | 0 ns | +0.061 ns | signoff-1.5.2 |
| Scan enable arrival in shift (own check) | 24 ns | `scan_en` 16.608 ns, `scan_mode` 5.370 ns (slow, from the port) | signoff-1.5.2 |
| Static IR drop per rail | 3% | VDD 0.073%, VSS 0.092% | signoff-1.5.2 |
| DC current density (EM), grid and TopMetal1 straps (own check) | technology LEF | at most 14.1% of a limit (Metal1); straps 2.8% | signoff-1.5.2 |
| Antenna, no credit for distant drivers (own check) | ratio 200 | 0 gates over | signoff-1.5.2 |
| Power, sustained workload |  | 54.59 mW (typical corner) | signoff-1.5.2 |
| DRC, LVS | clean | clean (sign-off); SRAM frame: no marker of the kit's main and maximal decks (own check) | signoff-1.5.2 |
| Hand-off views rebuilt equal to the committed ones | equal | LEF and six Liberty models equal, manifest equal | signoff-1.5.2 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (29 passed; lock not applicable in the clone, `signoff lock` passes in the work tree); every own check passed | signoff-1.5.2 |

Revision A1:

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sustained workload | at least 300 M samples/s | 343.9 M samples/s | signoff-1.5.2 |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | signoff-1.5.2 |
| Mutants caught (A1 RTL) | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff-1.5.2 |
| Coverage (A1 RTL) | 90% lines and branches | 99.9% lines, 99.0% branches | signoff-1.5.2 |
| Frozen against A0: base layers, pins, pin order, outline, TopMetal1, TopVia1 | 0 changes | 0 changes; 84 nets rerouted | signoff-1.5.2 |
| Cells added, removed, moved, resized (goals) | 0 | 0, 0, 0, 0 | signoff-1.5.2 |
| `clk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.187 ns, 0.432 ns; fast 0.945 ns, 0.176 ns | signoff-1.5.2 |
| `axi_aclk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.123 ns, 0.055 ns; fast 0.858 ns, 0.018 ns | signoff-1.5.2 |
| Core clock, setup WNS, routed, every mode and corner | 0 ns | +0.140 ns | signoff-1.5.2 |
| Hold, routed, every mode and corner | 0 ns | +0.019 ns | signoff-1.5.2 |
| Static IR drop per rail | 3% | VDD 0.073%, VSS 0.092% | signoff-1.5.2 |
| Power, sustained workload |  | 54.59 mW (typical corner) | signoff-1.5.2 |
| DRC, LVS | clean | clean (sign-off); SRAM frame: no marker of the kit's main and maximal decks (own check) | signoff-1.5.2 |
| Masks changed against A0 | no base layer, TopMetal1 or TopVia1; aim Metal1 to Metal4 and Via1 to Via3 only | Metal1 to Metal4, Via1 to Via3 | signoff-1.5.2 |
| Hand-off views rebuilt equal to the committed ones | equal | LEF (equal to A0's) and six Liberty models equal, manifest equal | signoff-1.5.2 |
| Scan enable arrival in shift (own check) | 24 ns | `scan_en` 16.634 ns, `scan_mode` 5.370 ns (slow, from the port) | signoff-1.5.2 |
| DC current density (EM), grid and TopMetal1 straps (own check) | technology LEF | at most 14.1% of a limit (Metal1); straps 2.8% | signoff-1.5.2 |
| Antenna, no credit for distant drivers (own check) | ratio 200 | 0 gates over | signoff-1.5.2 |
| Sliced registers from their sites, `A_DOUT` capture (A0's placement) | 10 um, 30 um | 0 um (912 registers), 15.54 um | signoff-1.5.2 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (31 passed; lock not applicable in the clone); every own check passed, the layer XOR and the map's bad inputs too | signoff-1.5.2 |

The four-lane derivative `btf-4l`:

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner, func setup WNS | 0 ns at 8.695 ns | +0.49 ns after detailed placement, ideal clocks (worst slack of the flow's placement report) | signoff-1.5.2 |
| Sustained workload | at least 300 M samples/s | 458.1 M samples/s | signoff-1.5.2 |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | signoff-1.5.2 |
| Utilization at the floorplan | 54% +- 1 point | 54.82% in the core frozen at RTL freeze | signoff-1.5.2 |
| Outline at RTL freeze (goal `die_area_um2`) | 3,855,700 to 3,855,800 um2 | die 2,475.84 x 1,557.36 um, 3,855,774 um2 | signoff-1.5.2 |
| Cells, synthesized (`synth_cells`) | at most 62,000 | 58,513 | signoff-1.5.2 |
| Sliced registers from their sites | at most 10 um | 0 um (1,216 registers) | signoff-1.5.2 |
| SRAM read capture from `A_DOUT` | at most 30 um | 15.08 um | signoff-1.5.2 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | signoff-1.5.2 |
| Coverage | 90% lines and branches | 99.9% lines, 98.7% branches | signoff-1.5.2 |
| `clk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns (plan 2.45, 0.45) | slow 2.311 ns, 0.375 ns; fast 1.010 ns, 0.165 ns | signoff-1.5.2 |
| `axi_aclk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.527 ns, 0.197 ns; fast 1.035 ns, 0.079 ns | signoff-1.5.2 |
| Clock pin slew (`clock_slew_ps`) | at most 150 ps | 89.9 ps | signoff-1.5.2 |
| Core clock, setup WNS, routed, every mode and corner | 0 ns | +0.072 ns | signoff-1.5.2 |
| Hold, routed, every mode and corner | 0 ns | +0.051 ns | signoff-1.5.2 |
| Capacitance, every pin at slow | Liberty limit | at most 265.6 fF against 300 fF (`place15386/X`); the ECO's third round took `wire17965/X` from 305.1 fF to `sg13g2_buf_2` | signoff-1.5.2 |
| Scan enable arrival in shift (own check) | 24 ns | `scan_en` 10.473 ns, `scan_mode` 5.423 ns (slow, from the port) | signoff-1.5.2 |
| Static IR drop per rail | 3% | VDD 0.086%, VSS 0.065% | signoff-1.5.2 |
| DC current density (EM), grid and TopMetal1 straps (own check) | technology LEF | at most 11.6% of a limit (Metal1); straps 2.3% | signoff-1.5.2 |
| Antenna, no credit for distant drivers (own check) | ratio 200 | 0 gates over | signoff-1.5.2 |
| Power, sustained workload |  | 71.04 mW (typical corner) | signoff-1.5.2 |
| DRC, LVS | clean | clean (sign-off); SRAM frame: no marker of the kit's main and maximal decks (own check) | signoff-1.5.2 |
| Hand-off views rebuilt equal to the committed ones | equal | LEF and six Liberty models equal, manifest equal | signoff-1.5.2 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (29 passed; lock not applicable in the clone, at commit fbd6fa8); every own check passed | signoff-1.5.2 |

The low-power implementation `btf-lp`:

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Power, sustained workload (goal `power_mw`) | at most 48.0 mW | 47.83 mW (A1 54.59 mW) | signoff-1.5.3 |
| Power in the dwell window (own check) | 10% below A1's of the same run: at most 83.12 mW against A1's 92.36 mW | 82.33 mW, 10.9% below A1 | signoff-1.5.3 |
| SRAM macro power, whole run and dwell window | as A1 | 10.04 and 36.20 mW (A1 10.04 and 36.20 mW) | signoff-1.5.3 |
| Outputs equal to A1's in every cycle (own side-by-side check, RTL) | equal | 6 seeds equal, every kept sum reached; one inverted enable and a copy that keeps slots 0 and 1 only caught | CI of 0e4917f |
| Sustained workload | at least 300 M samples/s | 343.9 M samples/s | signoff-1.5.3 |
| Excitation latency | 8 cycles, the same on every beat | 8 on every beat of every run | signoff-1.5.3 |
| Frozen against A0: pins, pin order, outline | 0 changes | 0 changes | signoff-1.5.3 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | signoff-1.5.3 |
| Coverage | 90% lines and branches | 99.9% lines, 99.0% branches | signoff-1.5.3 |
| Scan enable arrival in shift (own check) | 24 ns | `scan_en` 10.782 ns, `scan_mode` 5.358 ns (slow, from the port) | signoff-1.5.3 |
| DC current density (EM), grid and TopMetal1 straps (own check) | technology LEF | at most 8.9% of a limit (Metal1); straps 2.1% | signoff-1.5.3 |
| Mean clock arrival against A1 of the same run (own check) | within 0.10 ns | `clk` +0.036 ns slow, +0.015 ns fast; `axi_aclk` -0.021 ns slow, -0.000 ns fast | signoff-1.5.3 |
| ECO's arrival reference equal to A1's means of the same run (own check) | equal | equal at both corners for both clocks | signoff-1.5.3 |
| `clk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.212 ns, 0.504 ns; fast 0.960 ns, 0.215 ns | signoff-1.5.3 |
| `axi_aclk` insertion delay and skew, sign-off's parasitics (own check) | 2.7 ns, 0.6 ns | slow 2.157 ns, 0.181 ns; fast 0.877 ns, 0.063 ns | signoff-1.5.3 |
| Clock pin slew (`clock_slew_ps`) | at most 150 ps | 106.7 ps | signoff-1.5.3 |
| Slew and capacitance, every pin, every corner and mode | Liberty and SDC limits | within them (sign-off's electrical check; the ECO's guard: worst slew 92.3% and worst capacitance 93.8% of the limit at slow) | signoff-1.5.3 |
| Setup WNS, routed, every mode and corner | 0 ns | +0.115 ns | signoff-1.5.3 |
| Hold, routed, every mode and corner | 0 ns | +0.049 ns | signoff-1.5.3 |
| Static IR drop per rail | 3% | 0.071% at most | signoff-1.5.3 |
| Sliced registers from their sites, `A_DOUT` capture | 10 um, 30 um | 0 um (912 registers), 15.54 um | signoff-1.5.3 |
| DRC, LVS | clean | clean (sign-off); SRAM frame own check passed | signoff-1.5.3 |
| Hand-off views rebuilt equal to the committed ones | equal | equal (LEF, six Liberty models and manifest) | signoff-1.5.3 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS (31 passed; lock not applicable in the clone); every own check passed | signoff-1.5.3 |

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
SG13G2 kit in `$PDK_ROOT` (its KLayout decks too, for the own SRAM frame check), Verilator, Icarus
Verilog, KLayout, and Python 3 with pytest.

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
breakdown, dwell-window and arrival-reference checks too, the derivative's floorplan and view checks, and the SRAM frame
check on two SRAMs whose edges touch), the layer XOR on two equal layouts, and the SRAM frame check
on two SRAMs 4 um apart, which must pass. It counts every step in a fixed order and ends with a line `ci: N passed, N
failed`. In a clean clone of commit bd55897 with an empty `HOME` it took 9 minutes (32 passed, 0 failed).

Other targets: `make bench` (the eleven testbench runs of A0), `make bench-a1` (the twelve of A1),
`make bench-4l` (the twelve of the derivative), `make cases` (vectors of every part from the model),
`make model-test`, `make synth`, `make floorplan`, `make gpl`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make eco`, `make views`, `make views-commit` (copies the
committed views from `build/views`), `make signoff` (every part from a clean checkout, their views,
whole sign-off runs and own checks; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`),
`make check-floorplan`, `make check-slices`, `make check-manifest`, `make check-views-agree`,
`make check-released` (the released inputs against `signoff/released_inputs.sha256`),
`make check-route-fanout-bad` (the route stage's fanout guard on a net loaded to 9; it needs the routed block),
`make check-eco-electrical-bad` (the ECO's electrical guard on a weakened driver; it needs A0's ECO database),
`make -f scripts/checks/checks.mk check-sram-edges` (the kit's decks on the frame around every SRAM),
`make integration-pins`, `make own-checks` (every own check on one revision), the own checks of
`scripts/checks/checks.mk` (`make check-masks` and `make check-masks-bad` among them), for
revision A1 `make a1-rtl`, `make a1-synth`, `make a1`, `make views-a1`, `make views-commit-a1`,
`make check-a1-map-bad`, `make a1-gate-tables`, `make spare-table` and `make layout-image-a1`, and
for the derivative `make 4l-rtl`, `make 4l-synth` to `make 4l-eco` stage by stage, `make 4l-views`,
`make 4l-views-commit`, `make 4l-own-checks`, `make 4l-check-slices`, `make 4l-check-floorplan`,
`make 4l-spare-table`, `make 4l-layout-image`, `make 4l-integration-pins` and `make 4l-signoff`, and for
the low-power implementation `make lp-rtl`, `make lp-bench` (the twelve runs of A1 on its RTL), `make
lp-equiv`, `make lp-equiv-bad`, `make lp-equiv-short` (a mutant only the short dwell turns reach),
`make -f lp/lp.mk lp-synth` to `lp-eco` stage by stage,
`make lp-power-estimate LP_ESTIMATE_STAGE=4_cts` (a stage's power against A1's),
`make lp-power-breakdown-a1`, `make lp-power-dwell` (A1's and the implementation's dwell window in one
build), `make lp-arrival-reference LP_A1_RUN=...` (writes the ECO's arrival reference from A1's own
clock tree check), `make lp-views`, `make lp-own-checks` and `make lp-signoff`.

## Contents

| Path | What |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, floorplan, integration guide, design review with the closure, revision A1 and four-lane derivative reviews, verification, revision A1 (`revision_a1.rst`) |
| `rtl/` | SystemVerilog, one module per file, top `btf` |
| `model/` | bit-exact reference model and the vector generator |
| `tb/`, `tests/` | testbench (the derivative by the define `BTF_4L`), model tests, generated vectors (`tests/cases/`, the derivative's in `tests/cases/4l/`) |
| `constraints/` | SDC of the modes `func` and `shift`, and the flow's SDC |
| `flow/`, `scripts/flow/` | ORFS settings and hooks: synthesis, floorplan, SRAM and pin placement, power grid, bit slices, scan, the ECO and its electrical guard |
| `eco/a1/` | revision A1: the RTL patch, its design file, the logic table, the map onto spares and the metal-only route, and release 1.5's logic table (`release-1.5/`, read by no build) |
| `4l/` | the four-lane derivative: its top (`rtl/btf_4l.sv`), design file, make files, its own hooks and shims (`flow/`) and scripts (`scripts/`) |
| `lp/` | the low-power implementation: its RTL patch, design file, make files, own hooks (`flow/`), power scripts (`scripts/`), the side-by-side check with A1's RTL (`equiv/`), and the ECO's arrival reference, A1's mean clock arrival (`clock_arrival_a1.tsv`) |
| `scripts/checks/` | the project's own checks: scan flush, four-state reset, clock tree, current density of the grid and straps, scan enable arrival, TopMetal2, antenna ratios with no credit for distant drivers, layer XOR of two revisions, released inputs |
| `scripts/docs/` | generator of the revision A1 document's gate tables |
| `scripts/views/`, `views/` | hand-off view scripts, their manifest and agreement checks, and the committed LEF, Liberty and manifest |
| `signoff/` | sign-off configurations of both revisions and the derivative (`btf.toml`, `btf_a1.toml`, `btf_4l.toml`), the locked limits, and the list of released inputs |
| `runs/` | table of runs and a record of each run that decided something |
