Run leftovers-1.3: the derivative's bus clock insertion and scan enable arrival
================================================================================

Release 1.3 left two figures of the four-lane derivative ``btf-4l`` without a cause. Its
``axi_aclk`` insertion delay at slow is 2.458 ns, above the plan's 2.45 ns and above the 2.283 ns
of its ``clk`` tree, and its ``scan_en`` arrival in shift rose from 11.509 ns in ``btf`` to
13.874 ns. Both parts pass the specification's limits (2.7 ns and 24 ns). This run measures both
figures on the ECO databases of run ``release-1.3`` for A0 and ``btf-4l``, and changes nothing.

Bus clock insertion delay
-------------------------

The bus domain (330 registers of ``btf-4l`` in a box of 780 x 350 um at the bottom left) has a
short tree of four ``sg13g2_buf_8`` levels. The tree stage then puts delay stages at the root,
next to the ``axi_aclk`` port, until the mean arrival of ``axi_aclk`` meets the mean arrival of
``clk`` at the registers on paths between the two clocks. These root stages make up most of the
insertion delay. The last of them, an ``sg13g2_buf_1``, drives 557 um of wire to the tree's root
buffer at the centroid of the domain, and the wire delay along the whole path is small.

.. code-block:: text

   btf:    cts_repair: axi_aclk_delay_112236 (sg13g2_dlygate4sd3_1), 0.363 ns left
   btf:    cts_repair: axi_aclk_delay_212237 (sg13g2_dlygate4sd2_1), 0.099 ns left
   btf:    cts_repair: axi_aclk_delay_312238 (sg13g2_buf_1), 0.009 ns left
   btf-4l: cts_repair: axi_aclk_delay_115549 (sg13g2_dlygate4sd3_1), 0.678 ns left
   btf-4l: cts_repair: axi_aclk_delay_215550 (sg13g2_dlygate4sd3_1), 0.087 ns left
   btf-4l: cts_repair: axi_aclk_delay_315551 (sg13g2_buf_1), 0.013 ns left

The path to the latest ``axi_aclk`` sink at slow on sign-off's parasitics is split as follows
(A0 ends at ``u_axi.write_index[5]``, ``btf-4l`` at ``u_btf.u_axi.coef_a2[0]``):

=====================================================  ===============  ===============
Path to the latest ``axi_aclk`` sink (ns)              A0               ``btf-4l``
=====================================================  ===============  ===============
Port to the first delay stage (wire)                   0.035            0.032
First delay stage                                      0.610 (sd3)      0.599 (sd3)
Second delay stage                                     0.310 (sd2)      0.602 (sd3)
Third delay stage (``sg13g2_buf_1``) and its wire      0.348 (492 um)   0.377 (557 um)
Root stages in all                                     1.268            1.578
Own tree, four ``sg13g2_buf_8`` levels                 0.799            0.848
Wire delay along the whole path                        0.080            0.075
Insertion delay (latest sink)                          2.102            2.458
Mean arrival over the domain                           2.078            2.433
``clk`` insertion delay (latest sink)                  2.164            2.283
=====================================================  ===============  ===============

Of the 0.356 ns that ``btf-4l`` adds over A0, 0.310 ns is in the root stages and 0.049 ns in the
tree. The root stages are longer because the target is later. The ``clk`` registers on crossing
paths are the sequencer's (``u_seq``, 267 of 269) and the two reset synchronizers
(``u_rst_core``, ``u_sync_bus_reset``), all below the front tap. In ``btf-4l`` the trunk to that
tap runs through two spine repeaters to the center at the lane split and back to the front branch,
about 2.4 mm against 1.7 mm in A0, and the front tap's tree has one more level for its 2,527 sinks
(1,960 in A0). These registers therefore arrive at 2.242 ns on average, only 0.041 ns before
``clk``'s latest sink, which is in the front end as well. In A0 they arrive at 1.930 ns, 0.234 ns
before the latest sink in lane 1.

The match is made on placement estimates, and the estimate reads ``clk``'s long trunk as much
slower than the bus tree. At the tree stage of ``btf-4l`` the two means meet within 0.008 ns. On
sign-off's parasitics the ``clk`` crossing registers come 0.424 ns earlier and the bus domain only
0.241 ns earlier, so ``axi_aclk`` lands 0.191 ns after them (0.148 ns in A0). The balance after
global routing and the ECO lift only early ``clk`` leaves. None of the 269 crossing registers
carries a lift stage, and the final database on placement estimates gives the same means as the
tree stage's database. The insertion delay is thus the crossing registers' mean (2.242 ns), plus
the 0.191 ns offset, plus the 0.025 ns by which the domain's latest sink follows its mean.

======================================================  =========  =========  ============  ============
Arrival at slow (ns)                                    A0 est.    A0 SPEF    btf-4l est.   btf-4l SPEF
======================================================  =========  =========  ============  ============
``clk`` at the front tap's output                       1.051      0.800      1.300         0.944
``clk`` crossing registers, mean (268, 269)             2.225      1.930      2.666         2.242
``axi_aclk``, mean (328, 330)                           2.258      2.078      2.674         2.433
``axi_aclk`` mean less ``clk`` crossing mean            +0.033     +0.148     +0.008        +0.191
``clk``, latest sink                                    2.597      2.164      2.782         2.283
``axi_aclk``, latest sink                               2.305      2.102      2.728         2.458
======================================================  =========  =========  ============  ============

"est." is the tree stage's database (``4_cts.odb``) with the platform's placement estimate, which
reproduces the stage's own line for the latest ``clk`` sink (``cts_repair: latest clk sink at
2.782 ns``, 2.597 ns in A0). "SPEF" is the ECO database with sign-off's slow-corner parasitics.
The own clock tree check reports the same offset from the other side:

.. code-block:: text

   clock_tree: slow: axi_aclk   330 sinks, insertion 2.458 ns (limit 2.7), skew 0.210 ns (limit 0.6), earliest 2.247 ns, ok
   clock_tree: slow: clk to axi_aclk, 20 endpoints, capture minus launch arrival 0.203 ns mean, 0.178 to 0.213 ns (information only)
   clock_tree: slow: axi_aclk to clk, 267 endpoints, capture minus launch arrival -0.208 ns mean, -0.347 to -0.171 ns (information only)

If it ever mattered, the root stages could be matched again on routed parasitics in the ECO, as the
``clk`` leaves are. Taking the 0.191 ns offset out of the root stages would bring ``axi_aclk`` to
about 2.27 ns, under the plan and under ``clk``.

Scan enable arrival in shift
----------------------------

``scan_en`` enters at the bottom left corner of both parts (34.1, 0.5 um). The flow's port
buffering at global placement gives it an ``sg13g2_buf_1``, which placement then pulls toward the
loads. Behind it the resizer builds a tree that meets the Liberty fanout limit of 8 and the slew
limits, from ``sg13g2_buf_1`` almost throughout (buffers named ``fanout*``, ``place*`` and
``wire*``). The loads are the SCE pins of every scan flop and clock gate. The flow constraints
bound ``scan_en`` at 26.085 ns, so timing repair never restructures this tree, and it grows
unbalanced chains of weak buffers. On the longest branch each drives up to 2.9 mm of net, at slews
up to 1.6 ns.

======================================================  ==========================  ==========================
``scan_en`` at slow on sign-off's parasitics            A0                          ``btf-4l``
======================================================  ==========================  ==========================
SCE loads (scan flops, clock gates)                     4,568 (4,389, 179)          5,641 (5,400, 241)
Port buffer, routed wire from the port                  ``sg13g2_buf_1``, 282 um    ``sg13g2_buf_1``, 493 um
Tree buffers behind it                                  822 buf_1, 1 buf_2          1,010 buf_1, 2 buf_2, 1 buf_8
Stages from the port to a load, mean and most           7.6, 15                     8.6, 19
Longest branch, stages                                  15 (14 buf_1, 1 buf_2)      19 (17 buf_1, 2 buf_2)
Longest branch, Manhattan length stage to stage         2,791 um                    4,585 um
Routed length of its nets (whole nets)                  11.1 mm on 16 nets          12.3 mm on 20 nets
Cell and wire delay on it (ns)                          11.182, 0.327               13.450, 0.424
Latest load and its place                               lane 1 gate, 1104, 807 um   drain gate, 2347, 1140 um
Farthest load from the port                             3,222 um                    3,708 um
Arrival, latest and mean (ns)                           11.509, 4.806               13.874, 5.038
Loads later than 10 ns                                  49                          73
======================================================  ==========================  ==========================

The latest load of A0 is ``u_lane[1].u_core.u_accum_i.u_gate_capture.u_cell_c2/SCE``. That of
``btf-4l`` is ``u_btf.u_drain.g_skid[0].u_gate.u_cell/SCE`` at the far end of channel A, and the
drain's skid and output registers and their gates take 54 of its 60 latest loads. The branch to it
in ``btf-4l`` (stage output, cell, arrival in ns, slew in ns, fanout):

.. code-block:: text

   input3796/X     sg13g2_buf_1   0.264  0.056  1
   fanout15476/X   sg13g2_buf_1   1.011  0.942  3
   fanout15275/X   sg13g2_buf_1   2.481  1.593  8
   ...
   place14402/X    sg13g2_buf_1  11.660  1.303  4
   fanout15896/X   sg13g2_buf_1  12.549  0.696  7
   fanout15895/X   sg13g2_buf_1  13.286  0.646  8
   fanout15894/X   sg13g2_buf_1  13.866  0.430  8

No single stage makes the difference. The derivative's die is 2,476 x 1,557 um (2,179 x 1,372 um
for A0), so its channels and the drain at their right end lie about 300 um further from the port,
and it has 23% more loads. The resizer's groups of eight therefore reach further, and the longest
branch takes four more stages and 1.8 mm more length. The four stages cost the 2.365 ns, about
0.6 ns each. The bulk of the tree hardly moved (mean 4.806 to 5.038 ns). The own check leaves
10.1 ns of the 24 ns budget:

.. code-block:: text

   scan_enable: slow_1p08V_125C: scan_en    4568 loads, latest 11.509 ns from the port (input delay not counted) at u_lane[1].u_core.u_accum_i.u_gate_capture.u_cell_c2/SCE (sg13g2_slgcp_1, slack 13.308 ns), budget 24.000 ns (40.0 ns period less 16.0 ns input delay), ok
   scan_enable: slow_1p08V_125C: scan_en    5641 loads, latest 13.874 ns from the port (input delay not counted) at u_btf.u_drain.g_skid[0].u_gate.u_cell/SCE (sg13g2_slgcp_1, slack 10.907 ns), budget 24.000 ns (40.0 ns period less 16.0 ns input delay), ok

If it ever mattered, a balanced tree for ``scan_en`` built like the clock trunk (strong repeaters
from a buffer beside the port, leaves of eight) or a tighter bound in the flow constraints would
cut the longest branch to a few stages.

What was run
------------

Every measurement used OpenROAD at no more than 4 threads on the ECO databases of run
``release-1.3`` (``btf`` and ``btf-4l``), with the kit's slow-corner standard cell library, the
SRAM's slow-corner library and sign-off's ``slow_1p08V_125C.spef`` of each part. The scripts are
kept in the build folder and not in the repository.

- The own checks ``scripts/checks/clock_tree.tcl`` and ``scripts/checks/scan_enable.tcl`` judged
  the release's reports again (``CLOCK_TREE_REPORT``, ``SCAN_ENABLE_REPORT``) and printed the same
  figures as release 1.3.
- A Tcl script read each database with the flow constraints and wrote every clock sink's arrival,
  tap, lift stages and crossing flag, and the stages to the latest sink of each clock. The
  crossing registers were collected as the tree stage collects them. The functional constraints
  give the same arrivals, but only 22 and 23 bus registers on crossing paths, because they fix the
  scan controls by case analysis. The same script ran on the tree stage's databases and on the ECO
  databases with the platform's placement estimate.
- A second Tcl script read each database with the shift constraints, the scan controls freed as
  in the own check, and wrote the ``scan_en`` tree's drivers, the stage count to every load and the
  path to the latest load. ``report_wire_length`` gave the routed length of the nets on that path.

Not done here: the fast corner was not broken down, no change to the root stages or the scan enable
tree was tried, and the estimate was read on the tree stage's database after its timing repair
rather than at the moment the root stages were inserted.
