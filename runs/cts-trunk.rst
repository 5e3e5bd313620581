Clock trunk and leaves (cts-trunk)
==================================

Three clock-tree runs were made on placement ``place-3l-d6`` (commit 1ddd71f, ``DRIFT_DELAY`` 6),
each judged by ``make check-clock-tree-cts`` at the slow and fast corners with placement
parasitics. The trunk is built by ``flow/clock_trunk.tcl`` from ``sg13g2_buf_16`` on Metal4 and
Metal5 with double width and spacing, and the tool builds the leaves below its taps.

Run cts-trunk-a
---------------

The taps split each channel into a left and a right half. The check failed:

.. code-block:: text

   clock_tree: slow: clk       4025 sinks, insertion 3.229 ns (limit 2.7), skew 0.939 ns (limit 0.6), earliest 2.290 ns, OVER LIMIT
   clock_tree: fast: clk       4025 sinks, insertion 1.654 ns (limit 2.7), skew 0.531 ns (limit 0.6), earliest 1.122 ns, ok

Before any delay stage the latest sinks were the drain's skid registers (2.67 ns). The drain's
four clock gates sit in channel A, while a third of their registers are in channel B, so each gated
tree ran around the SRAM rows, and the right tap's own tree added three levels above the gates.
The tool also hung 32 leaf buffers on one buffer of each drain tree, which breaks the fanout limit
of 8. The delay stages that bring early leaves up were measured on each leaf's own registers, so
a leaf that also fed a clock gate delayed that gate's registers to 3.23 ns.

Run cts-trunk-b
---------------

Each drain gate got a copy in channel B for the registers there, the buffers over the fanout limit
got copies on the same input net, each branch buffer moved to the mouth of its channel, and a leaf
is measured over every register below it. The check still failed, by the SRAM clock pins:

.. code-block:: text

   clock_tree: slow: clk       4025 sinks, insertion 2.705 ns (limit 2.7), skew 0.910 ns (limit 0.6), earliest 1.796 ns, OVER LIMIT

The twelve SRAM clock pins hung on leaves that also fed clock gates, so their leaves were never
lifted (1.80 to 1.86 ns). The drain tap held 35 pins, the drain's ungated registers with the gates,
so the tool built a tree of three levels above the gates again.

Run cts-trunk-c
---------------

The drain tap of each channel drives only the drain's clock gates (four pins, no tree of the
tool's), the drain's other registers join the lanes' tap, and early registers on a leaf that also
feeds a late gate get a buffer and a delay stage of their own. 48 delay stages lift the early
leaves, and four stages at the root of ``axi_aclk`` bring it to the ``clk`` tree at the crossing
registers.

.. code-block:: text

   clock_tree: slow: clk       4025 sinks, insertion 2.574 ns (limit 2.7), skew 0.498 ns (limit 0.6), earliest 2.076 ns, ok
   clock_tree: slow: axi_aclk   320 sinks, insertion 2.374 ns (limit 2.7), skew 0.071 ns (limit 0.6), earliest 2.303 ns, ok
   clock_tree: fast: clk       4025 sinks, insertion 1.427 ns (limit 2.7), skew 0.379 ns (limit 0.6), earliest 1.049 ns, ok
   clock_tree: fast: axi_aclk   320 sinks, insertion 1.033 ns (limit 2.7), skew 0.047 ns (limit 0.6), earliest 0.985 ns, ok
   clock_tree: PASS

.. list-table::
   :header-rows: 1

   * - Run
     - clk insertion, slow (ns)
     - clk skew, slow (ns)
     - clk skew, fast (ns)
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - cts-trunk-a
     - 3.229
     - 0.939
     - 0.531
     - +0.061
     - -0.136
   * - cts-trunk-b
     - 2.705
     - 0.910
     - 0.440
     - +0.165
     - +0.031
   * - cts-trunk-c
     - 2.574
     - 0.498
     - 0.379
     - +0.190
     - +0.030

The hold misses of cts-trunk-a were scan paths from the SRAM address registers, whose nets were
dont_touch to keep the wrapper's delay cells. From cts-trunk-b on, those cells are held by
instance and their nets take hold buffers.

The figures use placement parasitics with the platform's clock wire resistance (2.5 ohm/um), which
is eight times that of the trunk's double-width Metal4 and Metal5, so the routed tree is expected
to be faster. The check's limits are met with 0.13 ns of insertion to spare at slow.
