Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. A second reading added four cases. Each finding below has the case that
fails, its severity, the fix now in the specification, and the test or run that covers it. Runs of
the testbench are named by their plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A beat on ``adc_`` in cycle n is captured at the end of cycle n. Launching its excitation
       eight edges after capture puts it on ``exc_`` in cycle n + 9, one cycle over the limit.
     - high
     - The latency is counted at the ports: the output register is loaded by the seventh edge
       after capture, so the excitation is on ``exc_`` in cycle n + 8.
     - every bench run checks every beat and prints ``FIGURE exc_latency_cycles``; the goals
       ``bench_max_exc_latency_cycles`` and ``exc_latency_spread_cycles``
   * - DR2
     - At 3 lanes a base phase that advances by 3f on each of 427 beats moves 1281f in a turn of
       1280 buckets. A 10 MHz line then reads 7.8 kHz off, with nothing to show it.
     - high
     - The phase advances by f for every bucket that a beat carries, so by 2f on slot 426 at 3
       lanes, and every turn advances by 1280f.
     - model tests of both sizes over several turns and a hop; ``test=workload`` checks the
       excitation phase bit-exact across hops
   * - DR3
     - ``axi_aresetn`` released alone near a ``clk`` edge clears a start strobe and the register
       file inside the core registers' setup window, so some core bits take old values and some
       reset values, untimed. ``rst_n`` does the same to the bus side.
     - high
     - Every register takes its reset on its own clock edge through a two-flop synchronizer, and
       each domain's in-reset state reaches the other through a two-flop synchronizer. The
       interface document gives the lengths and what each reset alone does.
     - the reset runs of the bench: each reset alone and both, mid-traffic, at minimum length,
       from a random state, in each cycle of a transfer between the clocks, with an access in the
       first cycle after each reset
   * - DR4
     - The sequencer switched mode at the input marker, but a beat reaches its SRAM write about
       ten cycles later, so gates that closed outside dwell dropped the last dwell beats, the
       settle turn's last beats were written as first-turn data, and with settle 0 the drain read
       as done before its step had finished.
     - medium
     - Each beat carries its mode, marker and step, and writes, gates, the drift result and the
       drain's start follow the tags.
     - bench runs with settle 0 and 1, dwell 1 and 256, and back-to-back beats across every turn
       boundary, bit-exact against the model
   * - DR5
     - A two-entry skid buffer that reads only when it has room gives 2 beats in 4 or 5 cycles,
       so a step of 321 beats (at the planned four lanes) takes 642 to 803 cycles against a turn
       of 491. At three lanes, 428 beats take 856 to 1,070 cycles.
     - medium
     - One beat every cycle while ``drn_ready`` is high. The read pipeline stalls on a registered
       ``drn_ready`` and the skid buffer covers the reads in flight.
     - the drain-rate run measures one beat a cycle with ``drn_ready`` high, then random
       ``drn_ready`` held low for many turns
   * - DR6
     - In the four-lane plan the left region, two SRAMs and a 40 um right strip needed 2,291 um
       against a 2,280 um core, and the strip held 10,800 um2 against the 23,200 um2 of one
       channel's drain registers.
     - high
     - The regions add up to the core, the drain registers sit in the right 200 um of their
       channel, and a 20 um gap at the right edge carries the drain control.
     - the floorplan check in CI and the first placement's density map
   * - DR7
     - SRAM input hold is 1.04 ns on data and 0.94 ns on the address at the slow corner against a
       launch of 0.35 ns, so ``B_DIN`` misses by 0.74 ns at slow and 0.30 ns at fast.
     - medium
     - Two delay cells on every registered data and address input of both ports and one on each
       enable, in the SRAM wrapper, counted in the size.
     - hold at the slow and fast corners after the clock tree, and the sign-off hold check
   * - DR8
     - The size estimate left out the delay line of about 48 bits per stage and lane, which
       pushed the first synthesis toward 3 lanes.
     - low
     - Only ``b0 * x(n)`` follows the closing of the turn sum, so the delay line stays short. The
       first synthesis replaces the estimate.
     - the cell and area count of the first synthesis, by unit
   * - R1
     - With settle 0 the marker that ends step k's last dwell turn is also the hop. A drain flag
       set only at the hop still shows step k - 1's state there, so step k + 1 begins writing
       slots 0, 1, 2 over step k before it is drained.
     - high
     - The drain of step k is outstanding from its hop marker on, before the next dwell decision,
       and a hop marker never begins the next dwell.
     - the ring-rate run with settle 0 and ``drn_ready`` low across the hop
   * - R2
     - A start in mid-turn switched coefficients after the four past-state terms were formed with
       the old set, so only ``b0`` was new. With a constant mean of 10,000 and a new unity-gain set
       the estimate fell to 100 and swung to -14,057 before settling over tens of turns.
     - medium
     - The copied set becomes active as one set at the sweep's first marker. The update at that
       marker uses the old set, the next one the new set.
     - model test of the case; the coefficient run of the bench with a start in mid-turn
   * - R3
     - ``clk`` and ``axi_aclk`` reach the block through different cells of the chip's clock
       generator. With ``axi_aclk`` 0.3 ns late, a core status register can change too early for
       the bus register's hold, and an early ``axi_aclk`` breaks setup the other way.
     - medium
     - The chip must deliver both clocks within 0.20 ns of each other (Gislaved-BTF integration
       guide), and the constraints add 0.20 ns to setup and hold uncertainty on every path between
       the clocks.
     - the sign-off timing of both directions of the crossing at slow and fast
   * - R4
     - Abort had no defined effect on a drain in progress or a step in dwell. Dropping
       ``drn_valid`` without ``drn_last`` makes the receiver read the next header as data, and a
       sequencer waiting for a drain that never starts stays busy.
     - medium
     - Abort stops excitation and accumulation at the next marker, discards the step in dwell,
       completes any outstanding drain through ``drn_last``, and busy holds until then.
     - the abort run of the bench, in each sequencer state and with ``drn_ready`` low mid-packet

Closure review
--------------

The routed block was read again before hand-off against what a chip team needs to take it: each
class of violation fixed in the stage where it arises, an ECO stage that still works after an
upstream change, and every target judged by some check. The table follows the same form as the
one above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The ECO repaired by the names that the flow gave its cells (placement and fanout buffers). A
       change upstream of the ECO renames them, so the ECO stops and the released database can no
       longer be rebuilt. The named entries also fixed three classes at their symptoms: nets over
       8 loads or 300 fF, scan ports with no buffer, and a hold miss from ``u_seq.step`` into
       ``u_axi.status_first``.
     - high
     - Each class is fixed where it arises. The scan stitching buffers the scan ports and drives
       the scan enables from behind the port buffer of ``scan_en``. The antenna repair at global
       route splits every net that its diodes took over 8 loads and repairs timing on the new
       routes, and SRAM inputs driven from more than 100 um get a diode before global routing.
       Diodes that the detailed router's own antenna repair adds are left to the ECO.
       The ECO finds what remains by query: ports without a buffer, the strict antenna deck's
       gates, and slew, capacitance, fanout, setup and hold at each corner with the sign-off
       scaling of the capacitance, first on the flow's parasitics and again on parasitics
       extracted after its own rerouting. No cell or net is named. The finding is partly wrong
       about the hold miss: the 0.25 ns inter-clock hold uncertainty was already in the corner
       set of the flow's repair (``4_cts.sdc`` carries it). The miss came from the clock arrivals
       after detailed routing, which no flow repair sees, and the ECO's hold repair now covers it.
     - the clean ``make signoff`` of run ``release-1.0``, and the ECO on the routed database of
       the previous release, whose generated names differ (run ``eco-other-names``). A build at
       4 threads gave the same databases as one at 8, so it has no other names.
   * - C2
     - The static drop analysis takes the TopMetal1 straps as ideal supplies, so the current
       density check read 0 mA on TopMetal1 and never judged the straps or the TopVia1 arrays
       under them.
     - high
     - The current density check also judges each strap and via array at the fast-corner supply
       current, with the chip's joins at most 200 um apart along each strap. The integration
       guide states that rule and the current as requirements on the chip.
     - ``make check-current`` in ``make signoff``, and its bad input of ten 3.6 mA taps within
       200 um of one strap
   * - C3
     - The kit's ideal SRAM model gives defined data when port A reads the word that port B writes
       in the same cycle, where the macro gives undefined data, so such a fault passes simulation.
     - medium
     - The specification states that the two ports never address the same word in one cycle. The
       project's own SRAM model makes the read data unknown and counts the collision, and the
       bench fails on it. The surviving mutant "write enable of a lane's I SRAM stuck at 1" was
       found to cause no extra write at all, since the macro ignores a port whose ``B_MEN`` is low,
       so its survival is explained anew in the verification guide.
     - every bench run and both netlist simulations of sign-off, and the bad input
       ``sram_collision_tb.sv``
   * - C4
     - Both sign-off modes hold ``scan_en`` and ``scan_mode`` constant, so no sign-off check times
       the scan enable tree, which the tester switches between shift and capture.
     - medium
     - An own check times both ports to every load in shift at the slow corner with the final
       parasitics and fails over the shift period less the input delay (24 ns), and on any load
       that no path reaches.
     - ``make check-scan-enable`` in ``make signoff``, and its two bad inputs
   * - C5
     - Scripts and documents still gave figures of the four-lane plan, such as eight SRAMs.
     - low
     - The SRAM placement script, the floorplan, the specification's sizes and the design review
       now give the three-lane figures. Where a figure is the specification's own, the text says
       that the design differs. The floorplan scripts keep their branches for a fourth lane,
       because the RTL's ``LANES`` parameter still allows one.
     - reading of the documents and scripts

Release 1.0 review
------------------

Release 1.0 (commit f253314) was read again after hand-off: its figures against sign-off's own
parasitics, its views against what a chip team needs for test and later fixes, and its documents
against the runs. The table follows the same form as the ones above. R2, R3, R4, R6 and R7 were
closed in release 1.0.1; R1, R5 and R8 in release 1.1 (commit 9c5e3e4).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The Liberty models cover functional mode only. A chip team that times scan shift at the top
       has no model of ``scan_in`` setup and hold or of ``scan_out`` clock to output, and no
       budget for ``scan_en``, ``scan_mode`` and the resets in each mode.
     - medium
     - ``make views`` writes models of the shift mode at slow, typical and fast from the shift
       constraints, one session each and with no driving cell; they carry ``scan_in`` setup and
       hold against its chain's clock and ``scan_out`` clock to output at 25 MHz. The
       integration guide says which model serves which mode, what they leave out, and gives the
       budgets of ``scan_en``, ``scan_mode`` and the resets in each mode. The models are listed
       under ``[[rebuilt]]``.
     - the view agreement check, which compares six shift arcs with STA in shift mode, in runs
       ``shift-models`` and ``release-1.1`` (the views rebuilt from a clean checkout equal to the
       committed ones); its bad input ``views_shift_no_arcs.lib`` in CI
   * - R2
     - ``clk`` skew at the slow corner on sign-off's parasitics was 0.624 ns against the
       specification's 0.6 ns. The own check read the flow's nominal extraction (0.581 ns), and
       the tree stage balanced on placement estimates that misrank the sinks by up to 0.26 ns.
       The drain's clock gates, IHP's weak ``sg13g2_slgcp_1``, each drove four buffer copies up to
       180 um away (0.60 ns a gate).
     - high
     - The clock tree check reads sign-off's parasitics of each corner. The tree stage clones
       every clock gate by register cluster, so no gate drives a long net. The leaves are lifted
       again after global routing on sign-off's slow-corner capacitance, and in each ECO round
       on the extracted parasitics, to within 0.40 ns of the latest sink.
     - ``make check-clock-tree`` in ``make signoff`` with its bad input, and run
       ``release-1.0.1``; the cause is recorded in run ``skew-cause``
   * - R3
     - The fast-corner factor of 1.15 on the supply current, which the current density check
       applies to the straps, came from one timer run that no committed script repeats.
     - low
     - ``scripts/checks/corner_current.tcl`` computes the block's power at the typical and fast
       corners on the same activity and each corner's parasitics, and ``make check-current``
       uses their current ratio.
     - ``make check-current`` in ``make signoff``, and the bad inputs
       ``corner-factor-unparsed`` and ``corner-current-no-database``
   * - R4
     - The tree scripts gave a buffer and its output net the same name. A SPEF reader then takes a
       node of the net for a pin of the instance, so the ECO's second round read about 70 clock
       nets without parasitics, and the ECO renamed them only at its very end.
     - medium
     - The tree scripts name each net apart from its buffer, the ECO's late rename is gone, and
       each ECO round stops when a net with a load has no parasitics or only part of them.
     - the ECO of run ``release-1.0.1`` (no net without parasitics in either round), and the
       same test on release 1.0's round-2 database, where it stops on 42 partly annotated drivers
   * - R5
     - The detailed router's own antenna repair adds diodes that take nets over 8 loads (17 and
       11 loads in release 1.0), which only the ECO splits.
     - low
     - The route stage splits, after the router's antenna repair, every signal net that the
       diodes took over 8 loads (``flow/route_fanout.tcl``: ``repair_design`` on the global
       routes' parasitics, the new buffers legalized, the changed nets and the trunk rerouted)
       and stops if one is left; the ECO reports the nets over 8 loads it finds on entry. The
       router cannot be left nothing to repair: gates that the global route put at cumulative
       ratios of 5.2 and 126 broke the limit of 200 on their detailed routes.
     - runs ``route-fanout`` (2 nets split with 3 buffers, the ECO found none on entry) and
       ``release-1.1``; ``make check-route-fanout-bad`` in ``make signoff``
   * - R6
     - The README called release 1.0 "tag v1.0", and the repository holds no tag.
     - low
     - Each release is named by its commit.
     - reading of the README
   * - R7
     - The specification said that three lanes come "nearest the planned 31,000 cells", and the
       README called 45,678 "well above" it, with no corrected plan.
     - low
     - The specification keeps 31,000 as the requirements' estimate for four lanes and gives the
       three-lane synthesis (41,453 cells, run ``synth-3l``) as the corrected planned size, with
       the counts at RTL freeze, after placement and in the final database. The README says the
       same, and that every count stays inside the locked ceiling of 62,000.
     - reading of the specification and the README
   * - R8
     - The block has no spare cells, so a later logic fix needs new base layers.
     - medium
     - 475 spare cells (inverters, buffers, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, MUX2, A21OI,
       O21AI and 56 scan flops with reset) in eight clusters found by query: each lane's core, the
       drain in each channel, the front end, the sequencer and the bus interface. The flops are
       made before the stitching and the tree, clocked and reset in their region's domain and
       stitched into its chain; the gates after global placement, inputs tied, outputs open,
       dont_touch. Named ``spare_<region>_<kind>_<n>`` and counted in the floorplan document by a
       generated table. In release 1.1.
     - runs ``spares-1``, ``spares-2`` and ``release-1.1`` (no ``[[allow]]`` needed for the
       spares in sign-off)

Revision A1 review
------------------

The plan of revision A1 (``ERRORS`` bit 3 ``aborted`` and the ``REVISION`` register, made on
release 1.1's routed block with spare cells and metal alone) was read against the released design,
its spare cells, timing and masks. Release 1.2 is revision A1. The table follows the same form as
the ones above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1-JOIN
     - Read data reaches the bus only through the D pins of the registers of ``s_axi_rdata[0]``,
       ``s_axi_rdata[3]`` and ``s_axi_rresp[1]``. Rewiring spare pins alone can never change
       what a read returns, and copying those registers' fan-in cones needs 60 to 70 gates
       against the bus cluster's 47.
     - high
     - The logic table ``eco/a1/logic.tsv`` drives A0's logic at those three D pins only. Each
       keeps its old D net on a spare input: an OR with the decode of ``REVISION`` or of
       ``ERRORS`` bit 3 for the data bits, and a multiplexer that forces OKAY at ``REVISION`` for
       the response bit. The map script finds every source net and spare by query and stops on a
       missing or used spare and on a join pin that is not there. A1 uses 16 gates and 1 flop of
       the ``seq`` cluster and 18 gates and 2 flops of the ``bus`` cluster.
     - equivalence of A1's final netlist with the synthesized A1 RTL, the A1 bench on the final
       netlist, and the fault ``a1_join_wrong_spare`` (one join on the wrong spare must fail
       equivalence) in the sign-off run of ``btf-a1``; ``make check-a1-map-bad``
   * - A1-DESIGN
     - A configuration that names only A1's netlist, database and GDS takes A0's RTL and bench
       from the design file, so the RTL check compares A1's netlist with A0's RTL and the
       gate-level run expects SLVERR at 0x40.
     - medium
     - ``signoff/btf_a1.toml`` has its own design file, ``eco/a1/design.json``, which names the
       patched RTL copy in ``build/a1/rtl`` and the A1 bench runs (``+revision=1``). Make builds
       the copy (``make a1-rtl``) and its synthesis (``make a1-synth``) before the sign-off run.
     - the RTL, equivalence, bench, gate simulation and mutant checks of ``btf-a1``; CI's
       ``a1-function-checks``
   * - A1-ANT
     - Every net that gains a load is rerouted whole. The block's reroute procedure repairs
       antennas with diodes, which would break ``cells_added`` = 0 and the frozen base layers,
       and with no repair the strict antenna check can fail.
     - medium
     - The metal-only route adds no cell. It routes the touched nets on Metal2 to Metal4 and runs
       ``check_antennas`` on the result, and an antenna violation would have to be fixed by
       routing. None was found.
     - the antenna and frozen checks of ``btf-a1`` (``cells_added`` = 0) and the strict antenna
       check on A1's GDS in ``make signoff``
   * - A1-TRUNK
     - The detailed router tears up neighbouring wires, the ``clk`` trunk among them, so a plain
       metal-only route near the ``seq`` and ``bus`` clusters opens ``clk`` or reroutes the
       trunk on Metal4 and Metal5, changing masks and the tree.
     - medium
     - Every untouched net, the clock trunks among them, is held as fixed special wiring while
       the touched nets are routed, and gets its own wire back unchanged afterwards. The held
       copy carries the wires' minimum-area patches, and its boxes are typed so that the router
       does not extend them. Where the router still leaves a violation against a held wire, a
       routing obstruction keeps the new wire off that place in another attempt.
     - the clock tree check on A1's database with sign-off's parasitics, and the layer XOR of
       A0 and A1 (``make check-masks``), which shows no change on Metal5, Via4, TopVia1 or
       TopMetal1
   * - A1-VIEW
     - With a bus reset on the two view stages of bit 3 and none on those of bits 2:0, a read at
       the first allowed bus edge after a bus reset alone returns ``aborted`` = 0 while the core
       holds 1.
     - low
     - The two view stages of bit 3 have no reset, like their neighbours: the reset pins of
       their spare flops move from the bus reset to a tie-high by metal. The model and the bench
       test a bus reset alone after an aborted sweep.
     - the ``abort_flag`` run of the A1 bench (RTL and final netlist), and the four-state check
       on A1's RTL and netlist

Four-lane derivative review
---------------------------

The plan of the four-lane derivative ``btf_4l`` (revision A1's function at ``LANES`` = 4, on its
own outline with eight SRAMs) was read against the released block, its scripts and its CI. The
table follows the same form as the ones above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 4L-SCRP
     - One set of scripts for both parts must change at four lanes (lane 3's row on the bottom
       edge, channel B between rows 2 and 3, a ninth spare cluster). An edit that moves one of
       A0's coordinates by one database unit changes A0's rebuilt database. A1 is rebuilt on it
       and its frozen check still passes, since it compares with the rebuilt A0 and not with the
       released masks, and only the manifest at the end of ``make signoff`` would show it.
     - high
     - Every file that A0's or A1's databases are made from stays byte for byte as in release 1.2
       (``rtl/``, ``constraints/``, ``flow/`` but its make file, the Python and Tcl of
       ``scripts/flow``, ``eco/a1/`` but its make file), listed with its SHA-256 in
       ``signoff/released_inputs.sha256``. The derivative's own hooks are in ``4l/flow`` and its
       Python in ``4l/scripts``, found by query below the top's ``u_btf``. Released hooks that
       fit both parts are used unchanged, and released helpers that hooks source from
       ``$BTF_FLOW`` stand there as one-line shims.
     - ``make check-released`` in CI, and ``make check-released-bad`` (an altered file must fail);
       A0's and A1's manifests in ``make signoff``
   * - 4L-OUTL
     - The outline was to be fixed at the derivative's first floorplan while four-lane RTL
       patches stayed allowed. One more 64-bit sample stage with its tags (about 80 scan flops,
       5,080 um2) grows the computed core by about 9,400 um2, and a die-area window of 100 um2
       then fails, or the goal is moved.
     - medium
     - The derivative's RTL was frozen after its placed timing (+0.256 ns at slow with ideal
       clocks, run ``place-4l``) and before its first routed run, with no four-lane patch. The
       outline of that netlist (die 2,475.84 x 1,557.36 um, 3,855,774 um2) is the
       ``die_area_um2`` goal of ``signoff/btf_4l.toml``, 3,855,700 to 3,855,800 um2.
     - the goals check of ``btf-4l``
   * - 4L-CI
     - Lane 3's ``3 * f`` term and the drain registers of ``drn_data[255:192]`` exist only at
       four lanes and are elaborated in no A0 or A1 run, so a weak bench check there would show
       first in a ``make signoff`` run hours later.
     - medium
     - CI runs the lock, design, bench, mutants and coverage checks of ``btf-4l`` and its flow
       through global placement with ``--early`` and the floorplan check. The four-lane bench
       checks every bit of ``drn_data`` in every data beat and counts the bits seen at both
       levels (256 of 256 in eleven runs).
     - CI's four-lane steps; mutants of the four-lane RTL 28 of 30 and 18 of 20
   * - 4L-SCAN
     - A scan target of eight chains of about 750 flops is wrong for chain 7, which holds only
       the ``axi_aclk`` domain (about 320 flops), since that domain does not grow with
       ``LANES``.
     - low
     - The derivative's floorplan check expects chains 0 to 6 of 640 to 840 flops and chain 7 of
       250 to 400. The placed block has chains of 724 or 725 flops and a chain 7 of 330.
     - ``make 4l-check-floorplan`` in CI and ``make 4l-check-floorplan-bad`` (a chain 7 of 750
       flops must fail); the scan flush of every chain on the final netlist

Low-power implementation review
-------------------------------

The plan of the low-power implementation ``btf-lp`` (revision A1's function, at least 10% less power
in the sustained workload, as a drop-in for A1 in the same site) was read against the released
block, its configurations, the locked testbench and the kit's SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-SRAM
     - The kit's typical SRAM model books about 36 pJ a read and 42 pJ a write on the clock pin
       while the enables are high, and the power check weighs the clock's toggles by the enables'
       probabilities. Gating the SRAM clocks to their access cycles lowers the reported figure by
       about 5.5 mW, the whole gap to 48 mW, while the silicon saves almost nothing, and it delays
       the SRAM clock against hold and the ``A_DOUT`` capture.
     - high
     - The SRAMs' clock, enable and address pins are driven as in A1, with no new gate:
       ``lp/rtl.patch`` touches only the sequencer and the bus interface. ``macro_power_mw`` is
       given beside each figure, and the saving comes from the standard cells.
     - ``runs/power-lp.rst``: ``macro_power_mw`` of A1 and the implementation, whole run and
       dwell window (run ``lp-3``: 10.04 and 36.19 mW, A1 10.04 and 36.20 mW)
   * - LP-ARRIVAL
     - Port budgets count from the block's mean clock arrival, and the chip balances its tree to
       A1's. A smaller tree that arrives 0.2 ns earlier costs the chip 0.2 ns of setup on the
       ``adc_`` and ``drn_ready`` inputs and risks hold on the outputs, while the implementation's
       own sign-off still passes.
     - high
     - The clock tree check holds each clock's mean arrival within 0.10 ns of A1's at the slow
       and fast corners on sign-off's parasitics (A1's means from A1's own check in the same ``make
       signoff``). The
       integration guide lists each Liberty figure that moves by more than 50 ps, and says that
       the scan patterns are generated again, since the chains are stitched anew.
     - the own clock tree check of ``btf-lp`` (runs ``lp-3`` and ``release-1.4``: ``clk`` +0.082 and +0.027 ns,
       ``axi_aclk`` -0.048 and -0.013 ns at slow and fast, after ``lp/flow/eco_arrival.tcl`` moved the
       bus clock from +0.183 ns); ``bad_inputs.sh`` (a mean 0.20 ns from the reference must fail).
       Release 1.5 (run ``lp-6``): ``clk`` +0.134 and +0.053 ns, ``axi_aclk`` +0.014 and +0.010 ns,
       so ``clk`` at slow is outside the window and pending; release 1.5.1 (run ``layout-1.5.1``):
       ``clk`` +0.112 and +0.038 ns, ``axi_aclk`` +0.053 and +0.021 ns, still pending (R151-ARR);
       release 1.5.3 (run ``signoff-1.5.3``): ``clk`` +0.036 and +0.015 ns, ``axi_aclk`` -0.021 and -0.000 ns (R153-ARR)
   * - LP-WINDOW
     - The workload is 19 turns, of which 8 accumulate. A saving made in settle, drain and idle
       beats weighs about 58% in the whole-run figure but 1 to 5% in a real sweep of 64 to 256
       dwell turns, so 48 mW could be reached while the chip's power in a sweep barely moves.
     - medium
     - A second figure over the two dwell turns of step 1 (26,300 to 33,700 ns,
       ``signoff/btf_a1_dwell.toml`` and ``signoff/btf_lp_dwell.toml``) must fall at least 10%
       below A1's 88.26 mW in the same window.
     - ``make lp-power-dwell`` in ``make signoff`` (runs ``lp-3`` and ``release-1.4``: 80.22 mW, 9.1%
       below A1, so the goal is missed, the check fails and the item is pending; release 1.5, run ``lp-6``: 81.10 mW, 12.4%
       below A1's 92.55 mW, passed); ``make lp-power-window-bad`` in CI (9.2% below A1 must fail)
   * - LP-FROZEN
     - The make and CI files name every part, so adding the implementation changes them, while
       the released-inputs list of release 1.2 held nothing of the derivative, the benches, the
       model or the vectors.
     - medium
     - The list is generated again from release 1.3 (commit e60f5a1): 299 files of ``rtl/``,
       ``constraints/``, ``flow/``, ``eco/a1/``, ``4l/``, ``scripts/flow``, ``scripts/views``,
       ``tb/``, ``model/``, ``tests/cases/`` and the design files. The make files that name every
       part, the own checks and their bad inputs, and the implementation's own cases are left
       out. The release run holds the released parts to their rebuilt databases, views and
       manifests.
     - ``make check-released`` and ``make check-released-bad`` in CI; run ``release-1.4`` (A0's,
       A1's and the derivative's databases equal release 1.3's byte for byte, and their views
       their manifests)
   * - LP-EQUIV
     - Equivalence compares the implementation's netlist with its own RTL only, and the twelve
       bench runs seldom reach a gated register after a core reset in mid-turn or an abort with
       ``drn_ready`` low across a hop.
     - medium
     - A side-by-side simulation of A1's and the implementation's RTL compares every output in
       every cycle after reset over long seeded runs (gapped beats, stalls across hops, aborts in
       every state, both resets in mid-turn, bus traffic). No register without a reset is gated.
     - ``make lp-equiv`` in CI, and ``make lp-equiv-bad`` (one enable inverted must fail)

Release 1.5 review
------------------

Release 1.5 mends two faults of the RTL in every part: the accumulator lost the sums of turns of 1
to 3 beats, and the bus slave completed a write or read whose valids fell before its handshake
edge. The changed plan (the specification's Pipeline section, the table of malformed turns and
the interface's bus and reset rules) was read against the requirements alone, with cases worked
cycle by cycle, before the layouts were made again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15-ACC
     - Dwell in twelve back-to-back turns of 3 beats from ``M0`` (``DWELL`` 12, ``SETTLE`` 0): a
       slot comes back 3 cycles after its last beat, its read meets the port B write of the same
       word and is dropped, and the adder takes a stale ``rd_data``. At 1 or 2 cycles the read
       returns the word from before the last write. Every drained word of slots 0 to 2 is wrong
       (slot 0, lane 0, I reads 0xffe45c31 for a sum of 0x003ea0d4).
     - high
     - The accumulator keeps the last three sums written with their slots, shifted on every
       write, and adds to the newest that matches, or to ``rd_data``. The clash rule and the
       capture of ``A_DOUT`` with no logic in front stay.
     - ``malformed`` bench run (turns of 1, 2 and 3 beats back to back, and one such turn between
       well-formed ones), on A0, A1, the derivative and ``btf-lp``; it fails on release 1.4's RTL
   * - R15-AXI
     - A start whose ``awready`` cycle meets a bus reset: the master in reset drops its valids
       before the handshake edge, and the slave still completes the write. The core arms, clears
       ``ERRORS`` and takes the bus reset as an abort, and a marker in between is excited.
     - high
     - A write completes, writes the register file and raises start or abort only at an edge
       with ``awready``, ``awvalid`` and ``wvalid`` high, and a read only with ``arready`` and
       ``arvalid`` high. Revision A1's logic table decodes ``REVISION`` and ``ERRORS`` bit 3 with
       the read handshake, and the low-power patch's gated register file and read data follow it.
     - ``reset_bus`` bench run (a bus reset in the ready cycle of a start, alone and with a
       marker in each of the 12 cycles after it, ``ERRORS`` read after each), on every part; it
       fails on release 1.4's RTL. Equivalence of A1's netlist with its RTL.
   * - R15-HELD
     - The forwarding registers first took their valid flags and their clock gate's enable from
       the SRAM write enable, whose net is held (dont_touch) for the wrapper's hold delay cells.
       The clock trunk's gate copies then stopped on ODB-0373, and at global route
       ``repair_design`` split that net's loads and stopped on RSZ-3006 at a held delay cell.
     - high
     - The kept sums shift on the write stage's own gate with no valid flag, so the write enable
       gains no load. The clock trunk scripts lift a held enable's mark while a gate copy joins
       it.
     - the flows of all four parts to their ECO databases
   * - R15-SCAN
     - The new registers moved the serpentine order, and a chain of the derivative ended on a
       write data register whose Q net is held, so the scan port buffer stopped on ODB-0375.
     - medium
     - The released scan stitch moves registers on a held net from a chain's end to its start,
       as the low-power copy did, and the low-power flow now uses the released file.
     - the scan flush of every chain on each part's final netlist
   * - R15-TIME
     - Three 9-bit slot compares in the adder's cycle lengthen the read-add-write loop. An
       estimate before layout at the slow corner gives 7.23 ns against 8.21 ns available, where a
       one-hot select registered a stage early would give 5.91 ns.
     - medium
     - Kept in one cycle, since the compares read registers and the select's cone is short
       beside the multiplier paths. The routed slack of the loop is read in each part's sign-off.
     - setup slack of every part at the slow corner (sign-off runs of release 1.5)
   * - R15-REV
     - The mend changes the outcome of both faults on revisions A0 and A1 and on the two later
       parts, while ``REVISION`` and ``ID`` read as before, so software can't tell a mended block
       from a released one.
     - medium
     - None in this release, which adds no feature. The release notes name the parts that
       carry the mend.
     - open
   * - R15-RST
     - A start taken by the bus after a core reset has begun, but before the bus sees it,
       answers OKAY and is lost, although no port should take a transfer while the logic behind
       it is in reset.
     - low
     - None: the bus sees the core's reset through its two-flop synchronizer, and the interface
       states the outcome (a start taken after the reset begins, before the bus sees it, is
       lost).
     - ``reset_core`` bench run (a core reset in each cycle around a start)
   * - R15-SLICE
     - The two kept sums of each accumulator are accumulator registers but are not in the bit
       columns, so they sit where the placer puts them.
     - low
     - None: the data pins' pitch of 17.76 um holds one scan flop of 16.8 um per row, rows 1, 3
       and 5 under each SRAM are already full of sliced registers, and two more full rows would
       push the adders out of the channel. The placer puts them at a median 33 um (the newer)
       and 48 um (the older) from their bit's ``wr_data``, at most 370 um (A0's placement).
     - setup slack of the loop in sign-off
   * - R15-UTIL
     - The die areas are locked at RTL freeze, and the mended netlist adds about 36,000 um2 to
       A0 (492 scan flops and their multiplexers), so A0's core at floorplan is 55.26% full
       against the starting 54% +- 1 point.
     - medium
     - The outline keeps its frozen core (``BTF_FROZEN_CORE``). The floorplan check holds the core
       to it. Release 1.5.1 shares the tie cells (R151-TIE).
     - the floorplan check (release 1.5.1: 54.67% for A0 and A1, 54.82% for the derivative,
       54.24% for ``btf-lp``)
   * - R15-PORT
     - A1's map takes, for a ``q:`` source, the copy with the fewest loads, and for
       ``u_axi.s_axi_arready`` that was the port's own net. A1's LEF then gave the pin antenna
       gate area that A0's lacks, and the port drove a spare gate.
     - medium
     - The map passes over copies on a port's net.
     - A1's rebuilt LEF equals A0's byte for byte (run ``signoff-1.5``)
   * - R15-PIN
     - On the mended A0 the only Metal2 tracks over some spare output pins carry a held wire or
       end within 0.3 um of a tie net's via, and the router shorted at the pin in each of four
       attempts.
     - medium
     - The blocked-pin test counts every other net's wire over an output pin and a via's reach of
       0.3 um past the pin's end, so the map passes over 16 pins.
     - A1's route: 84 nets with no violation in the first attempt
   * - R15-CAP
     - Three long ``lane_mode`` nets of the derivative read 300 to 310.6 fF against 300 fF at slow
       in sign-off, while the ECO's ``repair_design`` counted them as repaired in both rounds (one
       buffer for nine nets), with a margin of 5% and again of 15%.
     - medium
     - ``repair_design`` sizes a net on its own wire estimate, and there is none after routing,
       so it never saw the wires. The ECO now reads each driver's load at slow from the annotated
       parasitics and gives a driver past 90% of its limit the next drive of its family, or a
       ``buf_4`` beside it where the registers' larger sizes are kept out of mapping
       (``BTF_ECO_CAP_UPSIZE``, set for the derivative only). Run ``cap-4l``: nine drivers in the
       first round and one in the second, and sign-off's largest load is 264.9 fF.
     - ``btf-4l`` sign-off's electrical check (run ``cap-4l``, SIGNOFF PASS)
   * - R15-PWR
     - The two kept sums of every accumulator shift on each write, so every dwell beat clocks 82
       more flops per accumulator: A1's power in the workload's dwell window rises from 88.26 to
       92.55 mW, and A0's over the whole workload from 53.5 to 54.8 mW.
     - low
     - A0, A1 and the derivative keep the shift. ``btf-lp`` keeps the two older sums for slots 0
       to 2 only, the only slots that a write can meet again within three writes, each behind a
       clock gate of its own with a flag shifted on every write. Its dwell window falls from
       84.87 to 81.10 mW and its whole run from 48.71 to 47.20 mW (run ``lp-6``).
     - ``make lp-equiv`` (short dwell turns reach all three kept sums), ``make lp-equiv-short``
       (a copy that keeps slots 0 and 1 only must fail), ``btf-lp``'s power goal and dwell
       window check
   * - R15-LPFLOW
     - The gated sums' layout of ``btf-lp`` met three traps of its flow. The released fanout split
       after detailed routing stopped on RSZ-3006 at the SRAM wrapper's held read-enable delay
       cell, once the router had put 8 diodes on that net. The ECO's arrival step inserted the
       root buffer of ``axi_aclk`` before it started the incremental route, and the buffer's net
       was left without a route where the buffer stood on a legal site (the step then read the
       mean 0.276 ns early). And a sign-off run with a build folder given to make passed that
       folder to the planted fault's copy, which wrote its RTL into the real build.
     - medium
     - ``btf-lp`` takes the derivative's fanout split, which frees a held load only while its
       pin moves. The arrival step starts the incremental route before any cell changes and
       stops on any net left without a route (the same test, run by hand on the database that the
       earlier order wrote, names exactly that net). ``lp-signoff`` drops ``LP_BUILD`` from the environment of
       the sign-off run.
     - run ``lp-6`` (0 nets over 8 loads after the split, ``axi_aclk`` +0.014 ns at slow)

Release 1.5.1 review
--------------------

Release 1.5.1 answers the three items that release 1.5 left open, each at its cause, with no change
of the RTL, and lays every part out again (``runs/release-1.5.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R151-TIE
     - The flow's tie repair gives every constant input a tie cell of its own: 2,852 cells of
       7.26 um2 in A0, for the reset pins of registers without a reset (1,242) and the SRAMs' test
       and mask pins (1,536). With the forwarding registers of release 1.5 the frozen cores were
       55.26% (A0) and 55.41% (derivative) full at floorplan.
     - medium
     - ``flow/ties.tcl``, the floorplan's last step, lets a register's bits and neighbouring SRAM
       pins of one macro and one value share a cell, at most 8 loads and 30 um across, as the spare
       clusters' ties already do. A tie drives no timing arc. Ports keep a cell each.
     - the floorplan check: 54.67% (A0, A1), 54.82% (derivative), 54.24% (``btf-lp``)
   * - R151-MUT
     - ``btf-lp``'s written-sum clock gate with its test enable inverted survived, with an argument
       that only power changed. In an idle cycle the gate then loads the write on port B instead of
       keeping the write before it, and a slot that comes back 3 cycles later, its read dropped as
       a clash, adds to a stale word. No bench run had a short dwell turn with a gap.
     - medium
     - The ``malformed`` run gains dwell in 12 turns of 2 beats over 3 lines, 3 over 4 and 2 over
       4, beats placed at random after the marker.
     - the mutant fails the run (packet 7) and passes it without the new turns; sign-off's draw
       of ``btf-lp`` catches 26 of 30; a model test sums every drained word of those turns again
   * - R151-ANT
     - On A0's new placement the released antenna hook's split after the router's diodes, on
       global-route parasitics, stopped with EST-0104; and A0's ECO stopped with RSZ-3006 where
       ``repair_design`` would buffer lane 2's SRAM read enable, whose other load is a held delay
       cell.
     - medium
     - The released hook splits on placement parasitics, as the derivative's does. A0's ECO starts
       from a copy of the routed database with the SRAM wrappers' delay cells free, as
       ``btf-lp``'s does (``flow/eco_source.py``).
     - run ``layout-1.5.1`` (A0 to its ECO database and views)
   * - R151-MAP
     - On the new A0, 22 spare output pins have no free Metal2 track, and four gates of A1's logic
       table found no free spare of their kind. A spare tie net of the bus cluster runs on Metal5,
       so taking that cluster's ``or2_1`` rerouted the tie net below Metal5 and changed the Metal5
       and Via4 masks.
     - medium
     - The logic table takes other kinds that free spares have (a nand2 and an inverter for an
       and2, an a21oi with B1 on tie-low for a nand2, a direct source for a buffer, a mux2 on the
       true reset level). The map passes over a spare whose pin in use sits on a net with wires on
       Metal5.
     - ``btf-a1``'s equivalence and frozen checks; ``make check-masks`` (Metal1 to Metal4 and Via1
       to Via3 only)
   * - R151-ARR
     - ``btf-lp``'s ``clk`` mean arrival stays 0.112 ns after A1's at slow. Its ``buf_4`` leaves and
       ``buf_4`` trees below the gates, taken for power, put every sink about 0.1 ns later.
     - high
     - ``buf_8`` where the gated trees set the latest sink and a balance window of 0.48 ns (laid
       out: the mean moved by less than 0.001 ns). ``buf_8`` below the gates or ``buf_8`` leaves
       meet the window at the tree stage but take about 1.0 and 1.8 mW of the power goal's 0.8 mW
       margin. Left open.
     - ``signoff/pending``: ``lp-clock-arrival``

   * - R151-LPANT
     - In ``btf-lp`` the strict antenna check, with no credit for distant drivers, finds the hold
       delay cell on port ``s_axi_awaddr[3]`` at ratio 201.3 against 200. The ECO's diodes follow a
       list made on the routed layout before the ECO, and the ECO's last round routed that wire
       again.
     - low
     - None yet: a further ECO round that lists the strict check's gates after the reroute and puts
       a diode at each is not made.
     - ``signoff/pending``: ``lp-antenna-strict`` (run ``signoff-1.5.1``)

Release 1.5.2 review
--------------------

Release 1.5.2 mends a fault of the floorplan that every part carried, found in the final GDS by the
kit's decks run on the area where lanes 1 and 2 meet, and changes no RTL (``runs/release-1.5.2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R152-EDGE
     - Lanes 1 and 2 stood back to back with their top edges touching. The kit's SRAM draws its
       NWell up to its top edge and its Metal2 to within 0.03 um of it, so every part's GDS broke
       the NWell space NW.b (0.62 um) and the Metal2 space M2.b (0.21 um) along the whole edge of
       both columns. Sign-off's DRC takes the kit's SRAMs as black boxes, checks only spacing and
       shorts to their metal, and passed.
     - high
     - ``flow/macros.tcl`` and the derivative's copy leave two SRAM halos, 4 um, between lanes 1
       and 2, taken equally from the two channels (343.07 um each in A0, 325.80 um in the
       derivative), and stop if two SRAMs stand closer. A0 and the derivative are laid out again
       from the floorplan, A1 by its metal-only route on A0's new database, and ``btf-lp`` from its
       floorplan.
     - the own check ``scripts/checks/sram_edges.py`` (the kit's main and maximal decks on a strip
       along every SRAM edge of each part's final GDS; two SRAMs touching fail it, 4 um apart pass);
       the floorplan check (every two SRAMs at least 3.99 um apart); ``signoff/pending``:
       ``sram-frame-drc`` (``tool:``)
   * - R152-MAP
     - On A0's new layout the metal-only map found too few free ``and2`` spares: four of the
       sequencer's five and four of the bus slave's five had no free Metal2 track over their pins
       or both inputs on a tie net with Metal5 wires, and the map stopped at ``seq_settle_dwell``.
     - medium
     - ``eco/a1/logic.tsv`` decodes the states with two ``nor2`` gates of the state bits and
       ``REVISION`` with a ``mux2`` (37 spares, 84 nets).
     - ``btf-a1``'s equivalence and frozen checks; ``make check-masks``; ``make check-a1-map-bad``
       (now stopping at ``spare_seq_nor2_1``)
   * - R152-CAP
     - The derivative's first layout of release 1.5.2 failed sign-off's capacitance check at slow:
       ``wire17965/X`` (``sg13g2_buf_1``) drove 305.1 fF against 300 fF. The ECO's second round had
       added that buffer by ``repair_design``'s wire-load estimate, and no round after it read the
       new net's extracted load.
     - high
     - ``flow/eco.tcl`` takes its number of rounds from ``BTF_ECO_ROUNDS`` (2 by default, A0 and
       ``btf-lp`` unchanged); the derivative runs three, so the nets of round 2 are judged on
       extracted wires in round 3.
     - sign-off's electrical check of ``btf-4l`` (run ``signoff-1.5.2``); A0's and ``btf-lp``'s
       ECO run again with the new script gave the same databases
   * - R152-ARR
     - ``btf-lp``'s ``clk`` mean arrival at slow lies 0.101 ns after this release's A1 (2.028 against
       1.927 ns). The own check reads release 1.5.1's A1 means from ``lp/clock_arrival_a1.tsv``
       (1.933 ns), which also steer ``btf-lp``'s ECO, and passes at +0.095 ns.
     - high
     - None in this release: the file was left as it was, since a new one changes ``btf-lp``'s
       ECO; the causes and the changes tried are those of R151-ARR.
     - ``signoff/pending``: ``lp-clock-arrival`` (the figure against this release's A1)
   * - R152-LPANT
     - R151-LPANT's hold delay cell on ``s_axi_awaddr[3]`` is gone: on release 1.5.2's layout of
       ``btf-lp`` the strict antenna check finds no gate over ratio 200.
     - low
     - None needed; the ``lp-antenna-strict`` row is taken out of ``signoff/pending``.
     - the own strict antenna check of ``btf-lp`` (run ``signoff-1.5.2``)

Release 1.5.3 review
--------------------

Release 1.5.3 lays out ``btf-lp`` again with a new clock tree, judges it against the A1 of the same
run, and mends the ECO of every part, which could measure a slew violation and leave it; it changes
no RTL (``runs/release-1.5.3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R153-ARR
     - ``btf-lp``'s ``clk`` mean arrival at slow lay 0.101 ns after A1's of release 1.5.2. The tree
       stage's downsizing had taken 268 buffers that drive other buffers to ``buf_4`` where it was
       meant for leaves, and a ``buf_4`` over an upper level's longer wire takes 0.20 to 0.24 ns at
       slow where a ``buf_8`` takes 0.13 to 0.15 ns.
     - high
     - ``lp/flow/cts_repair.tcl`` downsizes leaves only and takes every buffer above the leaves that
       the builder gave ``buf_4`` to ``buf_8`` (56 in this layout).
     - the own clock tree check of ``btf-lp`` against A1's means of the same run (run
       ``signoff-1.5.3``: ``clk`` +0.036 ns at slow and +0.015 ns at fast, ``axi_aclk`` -0.021 and -0.000 ns)
   * - R153-REF
     - ``btf-lp``'s own clock tree check and dwell-window check read A1's figures from files measured
       on release 1.5.1's A1, so both judged release 1.5.2's ``btf-lp`` against an A1 that does not
       ship, and the clock tree check passed at +0.095 ns where the A1 of the same run gave +0.101 ns.
     - high
     - The clock tree check reads the means that A1's own clock tree check writes in the same
       ``make signoff``, and ``make lp-power-dwell`` measures A1's dwell window on A1's database of
       the same build. The ECO's arrival reference (``lp/clock_arrival_a1.tsv``) stays a file, and the
       own check ``arrival-reference`` holds it equal to the means of A1 of the same run.
     - ``make lp-arrival-reference-bad`` and ``make lp-power-window-bad`` (in CI); the own checks of
       ``btf-lp`` in run ``signoff-1.5.3``
   * - R153-SLEW
     - The ECO of ``btf-lp`` at commit 591e0a8 left ``u_lane[0].u_core.u_sram_i.u_macro/B_ADDR[1]``
       at a slew of 0.616 ns against 0.5952 at slow. The driver, an ``sg13g2_buf_1``, came from the
       first round's ``repair_design``; the second round measured the slew on extracted parasitics,
       and ``repair_design``, which has no wire estimate after routing, changed nothing. Sign-off's
       electrical check was the first to fail (run ``lp-591e0a8``), and the ECO of every part could
       do the same.
     - high
     - In the ECO's last round, the driver of every pin over its slew or capacitance limit on the
       annotated parasitics, scaled as sign-off's are, gets the next drive or a buffer
       (``flow/eco.tcl``); then ``flow/eco_verify.tcl`` reads the final database's extraction the same
       way and stops the ECO on any pin over its slew or capacitance limit and any net over 8 loads,
       in A0, A1, the derivative and ``btf-lp``.
     - sign-off's electrical check (run ``lp-591e0a8``: FAIL; run ``signoff-1.5.3``: every part passed); ``make
       check-eco-electrical-bad`` (in ``make signoff``: the guard stops on a driver taken to
       ``sg13g2_buf_1``)
   * - R153-LIB
     - The shift Liberty models' two timing groups of ``rst_n`` and of ``axi_aresetn`` (one for each
       clock) came in an order that the writer does not fix from one build to the next: the
       derivative's models of run ``signoff-1.5.3`` had ``axi_aclk`` first where the work tree's build
       of the same database had ``clk`` first, with equal values, and sign-off's rebuilt check failed
       on the order alone.
     - medium
     - ``scripts/views/liberty_order.py``, run after each model is written, sorts the timing groups of
       such a pin by related pin, and stops on a pin layout that it does not know.
     - sign-off's rebuilt check of every part on views built again at commit e1e4dc0 from the
       databases of run ``signoff-1.5.3``; a truncated model stops the script
