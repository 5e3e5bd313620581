RTL freeze
==========

The RTL is frozen at commit 1ddd71f. The runs after it (``cts-trunk``, ``route-3l``,
``signoff-3l``) called for no RTL change: every miss they found lies in the flow, the ECO stage
or the sign-off configuration. Later fixes are made on the layout or as an ECO, and the frozen
RTL and its scripts stay as they are, so that ``make`` rebuilds the same database.

The outline for the frozen netlist, from 54% utilization at 1.6:1 (``flow/outline.tcl``, run
``route-3l``):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells at the floorplan (after buffer removal, with scan and tie growth)
     - 666,298 um2
   * - six SRAMs
     - 903,901 um2
   * - core
     - 2,159.04 x 1,349.46 um (2,913,538 um2), aspect 1.600
   * - die
     - 2,179.20 x 1,372.14 um
   * - die area
     - 2,990,167 um2

The die area is the figure that can join the limits as a goal (``die_area_um2``, which the whole
sign-off run of ``signoff-3l`` measured as 2.9902e+06).
