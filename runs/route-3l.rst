Routing to GDS at three lanes (route-3l)
========================================

Run ``route-3l`` took the tree of run ``cts-trunk-c`` through global route, antenna repair,
detailed route, fill and the final report to ``6_final.gds``, with 8 threads. Global routing used
the layer adjustments of the flow (0.65 on Metal2, 0.5 on Metal3, 0.15 above) on the tracks of
0.48 and 0.42 um, with every clock net on Metal4 and Metal5. Nothing was changed between the
stages, so this is a single pass.

Global route had no overflow in any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          184770         71472           38.68%             0 /  0 /  0
   Metal3          323660        120949           37.37%             0 /  0 /  0
   Metal4          453762         35441            7.81%             0 /  0 /  0
   Metal5          574758         53142            9.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2837635 um

Repair at global route resized 43 cells for setup and added 4 buffers and 43 hold buffers. The
stock antenna repair added 60 diodes for 86 violations. The second repair with a ratio margin of
30% found none left. Detailed routing converged in five iterations (9,168, 1,864, 1,415, 13, 0
violations) in 17 minutes, and its antenna repair added 20 diodes and routed clean again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Final
   * - standard cells (no fill)
     - 51,842
     - 51,862
   * - standard-cell area
     - 730,319 um2
     - 730,429 um2
   * - utilization (cells and SRAMs over the core)
     - 56.09%
     - 56.09%
   * - worst setup slack, slow
     - +0.004 ns
     - +0.025 ns
   * - worst hold slack, fast
     - +0.035 ns
     - -0.011 ns
   * - overflow, router violations
     - 0
     - 0
   * - wire, vias
     - 2.84 m (global)
     - 2.04 m, 319,876 vias
   * - antenna diodes
     - 60
     - 80

The final column is the flow's own report, with its nominal extraction read for both corners. In
that SPEF 31 nets had the name of an instance (delay stages from the tree stage), and the reader
took their nodes for the instances' pins, so those nets lost their parasitics. The ECO stage
renames them (``_net``) before the GDS is streamed again, and sign-off extracts afresh.

Not checked here: the SRAM pins' antennas (the abstract has no antenna values) and the strict
antenna deck.
