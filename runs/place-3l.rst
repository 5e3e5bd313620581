First placement at three lanes (place-3l)
=========================================

Run ``place-3l`` took commit 119b969 (before the drift change) through synthesis, floorplan,
global placement with scan stitching, repair and detailed placement, with 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after synthesis (without ABC buffers)
     - 45,281 (42,930)
   * - placed cells, area
     - 49,484, 680,229 um2 (with 2,700 tie cells, 3,886 buffers and 624 hold delay cells)
   * - core, die
     - 2,147.04 x 1,341.90 um, 2,167.20 x 1,364.58 um
   * - utilization at the floorplan
     - 53.96%
   * - scan chains
     - 8: chains 0 to 6 of 543 or 544 flops on ``clk``, chain 7 of 320 on ``axi_aclk``
   * - sliced registers off their site
     - 0 of 912; farthest ``rd_data`` 15.5 um from its ``A_DOUT`` pin
   * - global route of the placed database (scratch session)
     - no overflow, 2.64 m of wire

Timing at the slow corner, ideal clocks, placement parasitics:

.. list-table::
   :header-rows: 1

   * - View
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - functional (``scan_en``, ``scan_mode`` held low, as sign-off's func mode)
     - +0.036
     - 0
     - +0.006
   * - flow constraints (scan controls free)
     - -1.664
     - -822.9
     -

The flow's own report shows -1.66 ns because its SDC leaves ``scan_en`` free at the functional
period, so the scan-enable tree to about 4,100 scan flops and the clock gates' ``SCE`` pins is timed
against 8.695 ns. Sign-off holds ``scan_en`` low in func and runs shift at 40 ns, so these paths are
not functional ones. The clock-tree stage is to time them against their shift budget.

The functional worst path ran from ``u_drift.kind[1]`` to ``u_drift.level[9]``:

.. code-block:: text

   Startpoint: u_drift.kind[1]   Endpoint: u_drift.level[9]   Corner: slow
      0.431  u_drift.kind[1]/Q  ... 55 stages ...
      8.033  u_drift.level[9]/D   data arrival time
      8.069  data required time (8.695 - 0.26 uncertainty - 0.366 setup)
      0.036  slack (MET)

One cycle held the update's five-operand sum and both clamps of the drift recursion, and the clock
tree and routing were expected to cost more than 0.036 ns. Commit 1ddd71f gives the rounding and
clamping a stage of their own (``DRIFT_DELAY`` 6). The next placement measures the result.

Not run here: clock tree, routing, and sign-off timing.
