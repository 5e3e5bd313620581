Runs
====

Each run that decided something has a record beside this table. Slacks are at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty.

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
