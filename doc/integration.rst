Integration notes
=================

Gislaved-BTF is delivered as a hard macro with GDS, an abstract LEF, Liberty views at the slow,
typical and fast corners, the final netlist, SPEF and the constraints of both modes. This page
lists what the chip must provide and what it can rely on.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Requirement on the chip
   * - ``clk``
     - 8.695 ns (115 MHz)
     - from the chip's clock generator, entering at the macro's lower-left corner
   * - ``axi_aclk``
     - 17.39 ns (57.5 MHz)
     - ``clk`` divided by 2, rising edges aligned with ``clk``

The two clocks must arrive at the macro's ports within 0.20 ns of each other, at every corner.
Every transfer between the domains is synchronous and timed by STA at one core period, with 0.20 ns
added to the setup and hold uncertainty of those paths. A larger difference at the ports breaks
hold on one side or setup on the other, and no simulation shows it.

The clock tree inside the macro is built from the corner pins. Its insertion delay is at most
2.7 ns and its skew at most 0.6 ns, and the ``axi_aclk`` tree is balanced to the ``clk`` tree at the
registers that cross between them. Use the Liberty view's clock latency when you balance the chip's
tree to the macro.

Resets
------

Both resets are asynchronous active-low inputs, synchronized inside. Hold ``rst_n`` low for at least
16 ``clk`` cycles and ``axi_aresetn`` low for at least 8 ``axi_aclk`` cycles, with both clocks running.
A core reset alone cuts a drain packet in flight, so the drain receiver must drop a packet that
ends without ``drn_last``.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the macro
   * - ``adc_``
     - left, each lane at its own band
     - 3.5 ns input delay
   * - ``exc_``
     - left, each lane at its own band
     - 3.9 ns output delay
   * - ``drn_``
     - right
     - 4.3 ns each way
   * - ``s_axi_``
     - bottom, left part
     - 8.7 ns each way, against ``axi_aclk``
   * - ``scan_``
     - bottom, left part
     - 40% of the clock period, in both modes
   * - clocks and resets
     - lower-left corner
     -

Budgets count from the mean clock arrival at the macro's registers. Every port is registered inside
the macro. The excitation for the sample beat on ``adc_`` in cycle n is on ``exc_`` in cycle n + 8,
exactly, so the kicker path can align on a fixed delay.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 straps. The macro draws nothing on TopMetal2,
which stays with the chip. The static IR drop limit of 3% per rail is shared between the levels,
since their drops add, so the chip's grid must stay within its own share.

Scan
----

The macro has 8 scan chains, ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 6 are in the ``clk``
domain and chain 7 in the ``axi_aclk`` domain. Shift runs at 25 MHz on both clocks with ``scan_en``
and ``scan_mode`` high. Hold both low in functional mode.
