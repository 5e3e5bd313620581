Output port buffers and an antenna diode in the ECO (eco4-3l, signoff-eco4)
===========================================================================

Causes
------

The whole run ``signoff-eco3`` left one item open, ``btf:electrical:port_buffers``: the scan
stitching joins ``scan_out[0]``, ``scan_out[1]``, ``scan_out[2]`` and ``scan_out[7]`` to their last
flops after the flow has buffered the ports, and the ECO's port fix handled input ports only.

The kit's antenna deck, as sign-off runs it, passes a net with any diffusion on it. A stricter copy
of the deck, which counts a net as protected only by more than 0.16 um2 of diode area joined at or
below the layer judged (``scripts/checks/antenna_strict.py``), found one gate on the ``eco3`` GDS,
inside lane 1's in-phase SRAM:

.. code-block:: text

   antenna_strict: Ant.b_Metal3 gate (1128.65,741.845;1128.65,742.405;1128.78,742.405;1128.78,741.845), largest ratio 238.9
   antenna_strict: 10 items in eco3_strict.lyrdb

The two gate shapes add up to 0.2008 um2, the ``ANTENNAGATEAREA`` of an address pin. Measuring the
wires of every input net of that SRAM on the ``eco3`` database gave ``A_ADDR[8]`` 56.1 um2 of
Metal3 from its ``sg13g2_dlygate4sd2_1`` delay cell, against under 8 um2 for every other pin. The
delay cell's drain is below 0.16 um2, so it protects nothing. The same pin has the worst slew of
the block (0.510 ns at slow, limit 0.595).

Fixes
-----

- ``flow/eco.tcl``: a port fix on an output port puts the cell between the driver and the port,
  beside the port; the driver keeps its net and its other loads. A new diode fix joins an
  ``sg13g2_antennanp`` to a named pin's net beside the pin.
- ``flow/eco_fixes.tsv``: port fixes for the four scan outputs and a diode on
  ``u_lane[1].u_core.u_sram_i.u_macro/A_ADDR[8]``, each group with its reason.
- ``scripts/checks/antenna_strict.py`` joins ``make signoff`` and the bad-input checks.

The ECO was run on the routed database of the ``base`` variant into a variant ``eco4`` by calling
ORFS as ``make eco`` does, with 6 threads. It reported 31 cells new or changed (26 in eco3) and rerouted 62 nets; the router's own
antenna check found 0 net and 0 pin violations.

Results
-------

The stricter antenna deck on the ``eco4`` GDS: ``antenna_strict: 0 items``, PASS.

``signoff run signoff/btf.toml -D variant=eco4 -j 6 --out build/signoff/btf_eco4``, with the
pending row still in place (commit 5f7f10b plus the two fixes in the work tree):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 110 s
           fail pending/port_buffers: nothing fails under the pending row btf:electrical:port_buffers: remove the row
   PASS  slack        39 of 39 items passed, 110 s
   PASS  drc          3 of 3 items passed, 1463 s
   figures: ... cell_area_um2=7.3086e+05 wire_length_um=2.0465e+06 power_mw=50.745 period_ns=8.695 setup_slack_ns=0.21032 hold_slack_ns=0.052994 ...
   SIGNOFF FAIL btf (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Every other check passed, lvs, ir, gatesim, rtl and mutants among them. The one failure is the
pending row under which nothing fails any more, so commit 609e7f1 removes ``signoff/pending``.
Setup slack rose from +0.208 to +0.210 ns and hold from +0.052 to +0.053 ns.

Reproduction
------------

Before this run, ``make signoff`` was started on a clean checkout of commit 5f7f10b with 8 threads
and stopped in its ECO stage, once the ``eco4`` results had made that ECO obsolete. Its
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb`` were
byte for byte those of the earlier session's ``base`` variant; the synthesized netlist differed
only in the source paths of its ``src`` attributes. Its ``5_1_grt.odb`` differed in bytes while the
global route log, apart from times, was the same.
