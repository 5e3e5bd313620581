Run a1-route: the metal-only route of revision A1
=================================================

Revision A1 is routed on revision A0's final database (release 1.1) by ``eco/a1/route.py``: the
logic table is mapped onto spares, every untouched net is held as fixed special wiring, and only
the touched nets are routed. The runs below were made on the development build
(``/var/cache/btf/a1dev``, from the release 1.1 database of run ``release-1.1``) and then in the
work tree's build with ``make a1``, at 4 and 8 threads, while the script was written. The script as
it stands is in commit 74beb8c; release 1.2 (commit 620ec94) has it unchanged.

Held wires the router could not see
-----------------------------------

The first versions copied each held wire's segments and vias into special boxes of shape type
``NONE``. The router then stalled at 10 violations, all against held wires near pins
(``Short`` and ``Metal Spacing`` on Metal2), and more iterations did not help:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 245.
   [INFO DRT-0199]   Number of violations = 114.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 10.

A violation's box ended 0.095 um short of the held via it named, and the router's reader of special
wiring extends a box of type ``NONE`` by half its width at both ends. The boxes are now typed
``COREWIRE``, which it takes as drawn, and the router left no violation.

Sign-off's routing check of that layout still found 11 violations against held nets, one of them a
short on Metal3 (``cfg_start_inc[10]`` against ``spare_bus_tie_3_lo``), and LVS found the same
short. The held copy had no minimum-area patches: the path iterator of the database gives segments
and vias but not the ``RECT`` patches of a wire (86,220 patches on 34,895 nets here). The script
now reads them from a DEF of the block, and sign-off's routing and LVS checks passed on the next
layout.

Two ways that did not serve are left in the script's history: releasing a blocking held net to be
rerouted (it would move nets with Metal5 wires, ``cfg_step_inc[16]`` among them), and routing
obstructions over each violation (they changed nothing while the held copy was wrong). The
obstructions stay as the fallback for a real conflict.

Spare pins under held wires
---------------------------

Held wires cross some spare pins on Metal2. The map passes over a spare whose pin in use has no
free Metal2 track (10 pins of the two clusters). In the last layout it passed over four spares
(``spare_bus_dff_2``, ``spare_bus_or2_1``, ``spare_bus_mux2_4`` and ``spare_bus_mux2_5``) and took
the next free one of the same kind. The logic table was also written so that no source needs two more loads than its net allows,
and ``bus_out_of_reset``, whose wire runs on Metal5, is read only through its inverter.

Hold on the crossing
--------------------

The first clean layout missed hold at the fast corner by 4.4 ps, in both modes, from the aborted
flop (``spare_seq_dff_1``) to the first view flop (``spare_bus_dff_1``). The flag now enters the
bus domain through a spare buffer (``bus_aborted_delay``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Router violations
     - Sign-off routing
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - held boxes typed ``NONE``
     - 10, not converging
     - not run
     -
     -
   * - ``COREWIRE``, no patches
     - 0
     - 11 violations, 1 short
     - +0.129
     - -0.004
   * - patches held, hold buffer
     - 0 (83 nets, 113 s)
     - passed (6 of 6)
     - +0.129
     - +0.043

The last row's slacks are sign-off's, from ``signoff run signoff/btf_a1.toml --only slack`` on the
work tree's build (run ``signoff_a1_slack``), and the whole sign-off run of that layout passed every
check but the record, which ``--record`` writes. The own checks of the work tree then failed only on
the manifest: its step named A1's view folder but not A1's database, so make rebuilt the views
there from A0's. Commit 620ec94 passes the database too. The layer XOR of that layout against A0 changes
Metal1 to Metal4 and Via1 to Via3 only.
