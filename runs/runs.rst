Runs
====

Each run that decided something has a record beside this table. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty.

The runs from ``cts-trunk-b`` to ``eco3-3l`` were made from the work tree on top of commit
476c172 while the clock tree, routing and ECO scripts were written. Commit a430be4 holds those
scripts as they stood for ``eco3-3l``. The earlier of these runs used earlier versions of
``flow/eco.tcl`` and ``flow/eco_fixes.tsv``, as their records say.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-4l-ks
     - 5b11762
     - synthesis
     -
     -
     -
     -
     -
     - 745,417
     - synth-sizing
   * - synth-4l
     - 5b11762
     - synthesis
     -
     -
     -
     -
     -
     - 717,518
     - synth-sizing
   * - synth-3l
     - 5b11762
     - synthesis
     -
     -
     -
     -
     -
     - 575,194
     - synth-sizing
   * - synth-4l-abc0
     - 5b11762
     - synthesis
     -
     -
     -
     -
     -
     - 860,136
     - synth-sizing
   * - synth-3l-abc0
     - 5b11762
     - synthesis
     -
     -
     -
     -
     -
     - 694,986
     - synth-sizing
   * - place-3l
     - 119b969
     - detailed placement
     - +0.036 (func)
     - 0 (func)
     - +0.006
     - 0 (scratch global route)
     -
     - 680,229
     - place-3l
   * - place-3l-d6
     - a430be4
     - detailed placement
     - -0.114
     - -0.114
     - -0.016
     - 0
     -
     - 694,589
     - cts-trunk
   * - cts-trunk-a
     - a430be4
     - clock tree
     - +0.061
     - 0
     - -0.136
     -
     -
     -
     - cts-trunk
   * - cts-trunk-b
     - a430be4
     - clock tree
     - +0.165
     - 0
     - +0.031
     -
     -
     -
     - cts-trunk
   * - cts-trunk-c
     - a430be4
     - clock tree
     - +0.190
     - 0
     - +0.030
     -
     -
     - 729,093
     - cts-trunk
   * - route-3l
     - a430be4
     - GDS
     - +0.025
     - 0
     - -0.011
     - 0
     - 0
     - 730,429
     - route-3l
   * - signoff-3l
     - a430be4
     - whole sign-off run (ECO variant, no named fix)
     - -0.159
     - -0.159
     - -0.135
     - 0
     - 0
     - 730,430
     - signoff-3l
   * - eco2-3l
     - a430be4
     - ECO with named fixes, partial sign-off run
     - +0.161
     - 0
     - +0.044
     - 0
     - 3
     - 730,828
     - signoff-3l
   * - eco3-3l
     - a430be4
     - ECO with the trunk rerouted, partial sign-off run
     - +0.208
     - 0
     - +0.052
     - 0
     - 0
     - 730,830
     - signoff-3l
   * - signoff-eco3
     - 50516ec
     - whole sign-off run of the eco3 database: SIGNOFF OPEN
     - +0.208
     - 0
     - +0.052
     - 0
     - 0
     - 730,830
     - signoff-eco3
   * - clean-5f7f10b
     - 5f7f10b
     - final database, from a clean checkout (stopped in the ECO)
     -
     -
     -
     -
     -
     -
     - eco4
   * - eco4-3l
     - 5f7f10b + work tree
     - ECO with output port buffers and a diode
     - +0.210
     - 0
     - +0.053
     - 0
     - 0
     - 730,864
     - eco4
   * - signoff-eco4
     - 5f7f10b + work tree
     - whole sign-off run of the eco4 database: SIGNOFF FAIL on the obsolete pending row only
     - +0.210
     - 0
     - +0.053
     - 0
     - 0
     - 730,864
     - eco4
   * - release
     - cfbb8b4
     - make signoff from a clean checkout: SIGNOFF PASS, every own check passed
     - +0.210
     - 0
     - +0.053
     - 0
     - 0
     - 730,864
     - release
   * - signoff-release
     - cfbb8b4
     - whole sign-off run of the release databases from the work tree, lock compared
     - +0.210
     - 0
     - +0.053
     - 0
     - 0
     - 730,864
     - release
   * - closure-1 (first attempt)
     - work tree on c367506
     - placement: scan port buffers by insert_buffer stopped with EST-0104
     -
     -
     -
     -
     -
     -
     - closure
   * - closure-1 (second attempt)
     - work tree on c367506
     - routed; flow report -1.46 ns (nominal RC) after the global-route fanout split; stopped
     - -1.46
     -
     -
     -
     -
     -
     - closure
   * - ecotest
     - work tree on 8921897
     - one-round ECO on the routed database of run release: setup -0.398 ns, one antenna net
     - -0.398
     -
     - +0.053
     - 0
     -
     - 730,760
     - closure
   * - closure-1
     - 8921897
     - make signoff, one-round ECO: SIGNOFF PASS (30 passed); floorplan check failed on the port buffers
     - +0.258
     - 0
     - +0.049
     - 0
     - 0
     - 730,560
     - closure
   * - closure-4t
     - work tree on d3d2642
     - flow to the final database with 4 threads: byte for byte the databases of 8 threads
     -
     -
     -
     -
     -
     -
     - closure
   * - eco-other-names
     - cc49df2
     - two-round ECO on the routed database of run release: nine checks passed, strict antenna 0
     - +0.169
     - 0
     - +0.053
     - 0
     -
     - 730,770
     - closure
   * - closure-2
     - da13d9e
     - make signoff with --record: SIGNOFF PASS (30 passed), every own check passed
     - +0.258
     - 0
     - +0.050
     - 0
     - 0
     - 730,557
     - closure
   * - release-1.0
     - f253314
     - make signoff from a clean clone: SIGNOFF PASS (30 passed, lock compared), every own check passed
     - +0.258
     - 0
     - +0.050
     - 0
     - 0
     - 730,557
     - release-1.0
   * - signoff-1.0
     - f253314
     - signoff run --release on the release databases: SIGNOFF PASS (31 passed, record compared)
     - +0.258
     - 0
     - +0.050
     - 0
     - 0
     - 730,557
     - release-1.0
   * - skew-cause
     - f253314
     - release 1.0's databases on sign-off's parasitics: clk skew 0.624 ns at slow, over the 0.6 ns limit
     - +0.258
     - 0
     - +0.050
     - 0
     - 0
     - 730,557
     - skew-cause
   * - closure-3
     - 1895835
     - make signoff with --record in the work tree: SIGNOFF PASS (30 passed), every own check passed, clk skew 0.434 ns
     - +0.152
     - 0
     - +0.054
     - 0
     - 0
     - 738,735
     - release-1.0.1
   * - release-1.0.1
     - 1895835
     - make signoff from a clean clone: SIGNOFF PASS (30 passed, lock compared), every own check passed
     - +0.152
     - 0
     - +0.054
     - 0
     - 0
     - 738,735
     - release-1.0.1
   * - signoff-1.0.1
     - 1895835
     - signoff run --release on the release databases: SIGNOFF PASS (31 passed, record compared)
     - +0.152
     - 0
     - +0.054
     - 0
     - 0
     - 738,735
     - release-1.0.1
   * - shift-models
     - 030a26b
     - make signoff in the work tree with the shift models: SIGNOFF PASS (31 passed, record compared), every own check passed
     - +0.152
     - 0
     - +0.054
     - 0
     - 0
     - 738,735
     - shift-models
   * - spares-1
     - 6621799
     - whole flow with 475 spare cells from an empty build, make signoff --record: SIGNOFF PASS (30 passed); strict antenna check failed on one gate
     - +0.128
     - 0
     - +0.064
     - 0
     - 0
     - 750,271
     - spares
   * - spares-2
     - 39a8808
     - the same from the ECO on, with the ECO counting port drivers: SIGNOFF PASS (30 passed), every own check passed
     - +0.128
     - 0
     - +0.064
     - 0
     - 0
     - 750,276
     - spares
   * - route-fanout
     - 9c5e3e4
     - spares build from global routing on, with the route stage's split of nets over 8 loads: SIGNOFF PASS (31 passed), every own check passed
     - +0.129
     - 0
     - +0.064
     - 0
     - 0
     - 750,205
     - route-fanout
   * - release-1.1
     - 9c5e3e4
     - make signoff from a clean clone: SIGNOFF PASS (30 passed, lock compared), every own check passed
     - +0.129
     - 0
     - +0.064
     - 0
     - 0
     - 750,205
     - release-1.1
   * - signoff-1.1
     - 9c5e3e4
     - signoff run --release on the release databases: SIGNOFF PASS (31 passed, record compared)
     - +0.129
     - 0
     - +0.064
     - 0
     - 0
     - 750,205
     - release-1.1
   * - a1-route
     - 74beb8c
     - revision A1 from release 1.1's database: map onto spares and metal-only route; the last layout SIGNOFF FAIL only on the record that --record writes (32 passed), every own check passed but the manifest, whose step rebuilt A1's views from A0's database (fixed in 620ec94)
     - +0.129
     - 0
     - +0.043
     - 0
     - 0
     - 750,205
     - a1-route
   * - release-1.2
     - 620ec94
     - make signoff from a clean clone: SIGNOFF PASS for btf (30 passed) and btf-a1 (32 passed, frozen and its four goals at 0), every own check passed on both
     - +0.129
     - 0
     - +0.064 (A0), +0.043 (A1)
     - 0
     - 0
     - 750,205
     - release-1.2
   * - signoff-1.2
     - 620ec94
     - signoff run --release on the release databases: SIGNOFF PASS for btf (31 passed) and btf-a1 (33 passed), record compared
     - +0.129
     - 0
     - +0.064 (A0), +0.043 (A1)
     - 0
     - 0
     - 750,205
     - release-1.2
   * - synth-4l-a1
     - 294da51
     - four-lane derivative: synthesis of revision A1's RTL at LANES = 4 with the released script, 56,616 cells
     -
     -
     -
     -
     -
     - 760,560
     - synth-4l-a1
   * - place-4l
     - 294da51
     - four-lane derivative: detailed placement on the outline of the released method; RTL frozen at bd6d7bb
     - +0.256 (func)
     - 0 (func)
     -
     -
     -
     - 872,900
     - place-4l
   * - function-4l
     - f15f611
     - four-lane derivative: lock, design, bench, mutants and coverage, SIGNOFF PARTIAL with all five passed
     -
     -
     -
     -
     -
     -
     - function-4l
   * - grt-4l
     - 4dc3aa7
     - four-lane derivative: global route stopped in the released antenna hook with EST-0104; grt-4l-a (an empty incremental route ahead) stopped the same way, grt-4l-b (placement parasitics for the split) passed
     - -0.084 (global route)
     -
     - +0.033 (fast)
     - 0
     -
     -
     - route-4l
   * - route-4l
     - 4dc3aa7
     - four-lane derivative: detailed route clean, the released fanout split stopped with RSZ-3006 on a held load; route-4l-c (held loads freed) split down to 8 loads and took a diode again in each of three rounds
     -
     -
     -
     - 0
     - 0
     -
     - route-4l
   * - route-4l-d
     - 6fbfea2
     - four-lane derivative: detailed route clean, the derivative's own split moved 3 nets' far loads behind 7 buffers and no net was over 8 loads after one round
     -
     -
     -
     - 0
     - 0
     -
     - route-4l
   * - signoff-4l
     - 6fbfea2
     - four-lane derivative: ECO (two rounds), views, whole sign-off run in the work tree: 29 passed, failed only on the record that had no row yet; every own check passed
     - +0.130
     - 0
     - +0.051
     - 0
     - 0
     - 934,596
     - signoff-4l
   * - signoff-4l-record
     - c4c8da4
     - four-lane derivative: whole sign-off run with --record and the committed views: SIGNOFF PASS (30 passed, rebuilt 7 of 7)
     - +0.130
     - 0
     - +0.051
     - 0
     - 0
     - 934,596
     - signoff-4l
   * - signoff-4l-release
     - 748123f
     - four-lane derivative: signoff run --release on the same databases: SIGNOFF PASS (31 passed, record compared)
     - +0.130
     - 0
     - +0.051
     - 0
     - 0
     - 934,596
     - signoff-4l
   * - repro-4l
     - 10531ac
     - four-lane derivative: make 4l-views in a fresh clone; LEF, six Liberty models and manifest equal the committed views/4l byte for byte
     - +0.149 (ECO, extracted)
     - 0
     - +0.050 (ECO, fast)
     - 0
     - 0
     -
     - signoff-4l
   * - release-1.3
     - e60f5a1
     - make signoff from a clean clone: SIGNOFF PASS for btf, btf-a1 and btf-4l, every own check passed on all three, views equal to views/, views/a1 and views/4l; btf and btf-4l made again with --record beside the locked limits (lock compared)
     - +0.129 (A0, A1), +0.130 (4L)
     - 0
     - +0.064 (A0), +0.043 (A1), +0.051 (4L)
     - 0
     - 0
     - 750,205 (A0), 934,596 (4L)
     - release-1.3
   * - signoff-1.3
     - e60f5a1
     - signoff run --release on the release databases: SIGNOFF PASS for btf (31 passed), btf-a1 (33 passed) and btf-4l (31 passed), lock and record compared
     - +0.129 (A0, A1), +0.130 (4L)
     - 0
     - +0.064 (A0), +0.043 (A1), +0.051 (4L)
     - 0
     - 0
     - 750,205 (A0), 934,596 (4L)
     - release-1.3
   * - power-a1
     - cd533f4
     - revision A1's sign-off power broken down by unit, cell kind and register, whole run (release-1.3's check) and dwell window
     -
     -
     -
     -
     -
     -
     - power-a1
   * - a1-dwell
     - cd533f4
     - signoff run signoff/btf_a1_dwell.toml --only power on release-1.3's A1 database: 88.264 mW over 26,300 to 33,700 ns, SRAM macros 36.195 mW
     -
     -
     -
     -
     -
     -
     - power-a1
   * - lp-cts-1
     - 9b1cf6b
     - btf-lp tree stage with buf_4 throughout: latest clk sink 3.011 ns at slow on placement estimates, hold repair stopped (RSZ-3009)
     -
     -
     -
     -
     -
     -
     - power-lp
   * - lp-cts-2
     - 1b696d9
     - btf-lp tree stage with buf_4 leaves: estimate 48.6 mW whole run, 83.3 mW dwell window (A1 53.8, 88.6 by the same estimate); global route stopped (RSZ-3006, EST-0104)
     - +0.147
     - 0
     - +0.031
     -
     -
     -
     - power-lp
   * - lp-cts-3
     - 0773323
     - btf-lp with the trees below the clock gates at buf_4: estimate 47.7 mW whole run, 81.5 mW dwell window at the tree stage; global route balanced to 0.414 ns of skew at slow
     - +0.022
     - 0
     - +0.030
     - 0
     -
     -
     - power-lp
   * - lp-exp-1
     - ea490c4
     - btf-lp tree stage with the tap trees' early buffers downsized at a margin of 0.30 ns: estimate 46.6 mW whole run, 80.4 mW dwell window, clk mean 0.10 ns later; not taken
     - +0.115
     - 0
     - +0.031
     -
     -
     -
     - power-lp
   * - lp-exp-2
     - ea490c4
     - the same at a margin of 0.45 ns: estimate 47.3 mW, 81.1 mW, clk mean unchanged; taken into attempt 3
     - +0.166
     - 0
     - +0.032
     -
     -
     -
     - power-lp
   * - lp-3
     - 376f621
     - btf-lp attempt 3 from synthesis to sign-off in build/lp3: SIGNOFF PASS (32 passed), every own check passed, 46.89 mW whole run, 80.22 mW dwell window (goal 79.44 mW, missed)
     - +0.151
     - 0
     - +0.050
     - 0
     - 0
     - 731,566
     - signoff-lp
   * - leftovers-1.3
     - 4602c71
     - causes of the derivative's axi_aclk insertion (2.458 ns) and scan_en arrival (13.874 ns), measured on release-1.3's databases
     -
     -
     -
     -
     -
     -
     - leftovers-1.3
   * - signoff-lp-release
     - 218e985
     - signoff run --release of btf-lp on run lp-3's database: SIGNOFF PASS (33 passed), lock and record compared
     - +0.151
     - 0
     - +0.050
     - 0
     - 0
     - 731,566
     - signoff-lp
   * - repro-lp
     - 4f2a911
     - btf-lp's ECO stage run again from run lp-3's routed database with the committed lp-eco: ECO database byte for byte the signed-off one, views equal views/lp
     - +0.151
     - 0
     - +0.050
     - 0
     - 0
     - 731,566
     - signoff-lp
   * - release-1.4
     - d980d46
     - make signoff from a clean clone beside the locked limits: SIGNOFF PASS for btf, btf-a1, btf-4l and btf-lp with the lock compared in each, every database equal to its earlier run's byte for byte, views equal to their manifests; every own check passed but btf-lp's dwell window (80.218 mW, pending)
     - +0.129 (A0, A1), +0.130 (4L), +0.151 (LP)
     - 0
     - +0.064 (A0), +0.043 (A1), +0.051 (4L), +0.050 (LP)
     - 0
     - 0
     - 750,205 (A0), 934,596 (4L), 731,566 (LP)
     - release-1.4
   * - signoff-1.4
     - d980d46
     - signoff run --release on the release databases: SIGNOFF PASS for btf (31 passed), btf-a1 (33), btf-4l (31) and btf-lp (33), lock and record compared
     - +0.129 (A0, A1), +0.130 (4L), +0.151 (LP)
     - 0
     - +0.064 (A0), +0.043 (A1), +0.051 (4L), +0.050 (LP)
     - 0
     - 0
     - 750,205 (A0), 934,596 (4L), 731,566 (LP)
     - release-1.4
   * - mend-1.5
     - 0afa638
     - every part laid out again from the mended RTL in the work tree, in its frozen core: A0 and the derivative to their ECO databases, A1 by the metal-only map and route on A0's, btf-lp to its ECO database; the first layouts stopped on held nets (ODB-0373, RSZ-3006, ODB-0375) and A1's route on two spare pins, all mended in the scripts (``runs/release-1.5.rst``)
     - +0.139 (A0), +0.077 (4L)
     - 0
     - +0.052 (A0), +0.051 (4L)
     - 0
     - 0
     - 792,931 (A0), 998,611 (4L)
     - release-1.5
   * - signoff-1.5
     - 0afa638
     - signoff run --record of each part on its mended database: btf SIGNOFF PASS (30 passed), btf-a1 SIGNOFF PASS (32 passed, frozen and its goals), btf-4l SIGNOFF FAIL and, with its pending row, SIGNOFF OPEN (29 passed, electrical open), btf-lp SIGNOFF FAIL (30 passed; drc and goals failed)
     - +0.139 (A0, A1), +0.077 (4L), +0.233 (LP)
     - 0
     - +0.052 (A0), +0.036 (A1), +0.051 (4L), +0.039 (LP)
     - 0
     - 0 (A0, A1, 4L), 1 (LP)
     - 792,931 (A0, A1), 998,611 (4L), 777,250 (LP)
     - release-1.5
   * - signoff-1.5-release
     - 0afa638
     - signoff run --release on the databases of signoff-1.5: SIGNOFF PASS for btf (31 passed) and btf-a1 (33 passed), lock and record compared; not run for btf-4l and btf-lp, which have open items
     - +0.139 (A0, A1)
     - 0
     - +0.052 (A0), +0.036 (A1)
     - 0
     - 0
     - 792,931 (A0, A1)
     - release-1.5
   * - cap-4l
     - f723630
     - the derivative's ECO again with the capacitance step (nine drivers upsized or buffered in round 1, one in round 2), its views, and signoff run --record: SIGNOFF PASS (30 passed), every own check passed; A0's ECO stage ran again with the new flow/eco.tcl and gave A0's database byte for byte, and A1's map and route on it A1's, each with views equal to the committed ones
     - +0.064 (4L)
     - 0
     - +0.051 (4L)
     - 0
     - 0
     - 998,673 (4L)
     - release-1.5
   * - cap-4l-release
     - f723630
     - signoff run --release on the database of cap-4l: SIGNOFF PASS for btf-4l (31 passed), lock and record compared
     - +0.064 (4L)
     - 0
     - +0.051 (4L)
     - 0
     - 0
     - 998,673 (4L)
     - release-1.5
   * - lp-6
     - 7d408fb
     - btf-lp laid out again from synthesis in build/lp6 with the older sums kept for slots 0 to 2 only, its views, and signoff run --record: SIGNOFF FAIL (31 passed; mutants 25 of 30, now pending, so OPEN); dwell window 81.10 mW (passed); own checks passed but the clock tree check (clk +0.134 ns from A1's mean at slow)
     - +0.149 (LP)
     - 0
     - +0.058 (LP)
     - 0
     - 0
     - 773,958 (LP)
     - release-1.5
   * - rebuild-1.5
     - fe189f1
     - a clean clone built btf-4l and btf-lp from their RTL to their views side by side (8 and 6 threads): both ECO databases equal those of cap-4l and lp-6 byte for byte, views and manifests equal to the committed ones
     - +0.064 (4L), +0.149 (LP)
     - 0
     - +0.051 (4L), +0.058 (LP)
     - 0
     - 0
     - 998,673 (4L), 773,958 (LP)
     - release-1.5
   * - layout-1.5.1
     - 7aab011 to b49c695
     - every part laid out again in the work tree with shared ties at 6, 5 and 4 threads: A0 from its floorplan (SIGNOFF PASS, 30 passed, with --record), A1 mapped and routed on it (82 nets, equivalence and frozen checks passed), btf-4l from its floorplan (SIGNOFF PASS, 30 passed, with --record, own checks passed), btf-lp from its floorplan (mutants 26 of 30; clk mean +0.112 ns against A1's, outside the window)
     - +0.216 (A0), +0.114 (4L)
     - 0
     - +0.052 (A0), +0.051 (4L)
     - 0
     - 0
     - 776,953 (A0), 974,618 (4L)
     - release-1.5.1
   * - a1-dwell-1.5.1
     - b49c695
     - signoff run signoff/btf_a1_dwell.toml --only power on A1's database of layout-1.5.1: 92.464 mW over the dwell window
     -
     -
     -
     -
     -
     -
     - release-1.5.1
   * - signoff-1.5.1
     - 673d37f
     - make signoff SIGNOFF_ARGS=--record on a clean clone with an empty HOME: btf SIGNOFF PASS (30 passed), btf-a1 SIGNOFF PASS (32 passed), btf-4l SIGNOFF PASS (30 passed), btf-lp SIGNOFF PASS (32 passed); own checks of A0, A1 and btf-4l passed, btf-lp own checks failed on clk arrival (+0.112 ns) and one strict-antenna gate (201.3), so make signoff ended with FAILED: btf-lp; every database equals the work tree's
     - +0.216 (A0, A1), +0.114 (4L), +0.172 (LP)
     - 0
     - +0.052 (A0, A1), +0.051 (4L, LP)
     - 0
     - 0
     - 776,953 (A0, A1), 974,618 (4L), 757,410 (LP)
     - release-1.5.1
   * - signoff-1.5.2
     - 089ec9e, 05dfca2 and fbd6fa8 (btf-4l)
     - make signoff SIGNOFF_ARGS=--record on a clean clone with an empty HOME: btf SIGNOFF PASS (29 passed), btf-a1 SIGNOFF PASS (31 passed), btf-lp SIGNOFF PASS (31 passed), own checks of all three passed (SRAM frame included; btf-lp's clk mean +0.101 ns against this release's A1, pending); btf-4l failed capacitance (wire17965/X 305.1 fF), its ECO was run again with a third round at 05dfca2 and signed off at fbd6fa8: SIGNOFF PASS (29 passed), own checks passed (SRAM frame included); A0's and btf-lp's ECO run again with the new script gave the same databases
     - +0.140 (A0, A1), +0.072 (4L), +0.163 (LP)
     - 0
     - +0.061 (A0), +0.019 (A1), +0.051 (4L), +0.032 (LP)
     - 0
     - 0
     - 776,846 (A0, A1), 973,522 (4L), 755,447 (LP)
     - release-1.5.2
   * - a1-dwell-1.5.2
     - 089ec9e
     - signoff run signoff/btf_a1_dwell.toml --only power on A1's database of signoff-1.5.2: 92.358 mW over the dwell window
     -
     -
     -
     -
     -
     -
     - release-1.5.2
   * - lp-591e0a8
     - 591e0a8 (ECO scripts), on eco-1.5.3's routed btf-lp
     - btf-lp's ECO with the scripts of 591e0a8, then signoff run --only electrical: FAIL, slew 0.616 ns against 0.5952 at u_lane[0].u_core.u_sram_i.u_macro/B_ADDR[1], slow, func and shift
     -
     -
     -
     -
     -
     -
     - release-1.5.3
   * - eco-1.5.3
     - a153e7d (A0, A1), 5e4786f (btf-lp, btf-4l)
     - work tree, every part from synthesis with the ECO's electrical step and guard: A0's, A1's and btf-4l's views equal release 1.5.2's but for the order of two timing groups in btf-4l's shift models; btf-lp's ECO took wire13462 to buf_2 and its guard passed; signoff run --only power,electrical,slack,clocks on btf-lp passed (47.829 mW)
     - +0.115 (LP)
     -
     - +0.049 (LP)
     - 0
     -
     -
     - release-1.5.3
   * - signoff-1.5.3
     - 37562b6, and e1e4dc0 (views)
     - make signoff SIGNOFF_ARGS=--record on a clean clone with an empty HOME: btf SIGNOFF PASS (29 passed), btf-a1 SIGNOFF PASS (31 passed), btf-lp SIGNOFF PASS (31 passed, 47.829 mW; dwell window 82.332 mW against A1's 92.358 mW of the same run; clk +0.036 ns at slow), own checks of all four passed; btf-4l failed only rebuilt, on the order of two timing groups in its shift models; views of all four built again at e1e4dc0 from the same databases, rebuilt passed for all four
     - +0.140 (A0, A1), +0.072 (4L), +0.115 (LP)
     - 0
     - +0.061 (A0), +0.019 (A1), +0.051 (4L), +0.049 (LP)
     - 0
     - 0
     - 776,846 (A0, A1), 973,522 (4L), 758,568 (LP)
     - release-1.5.3
