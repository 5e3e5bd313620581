Function sign-off of the four-lane derivative (function-4l)
===========================================================

Run ``function-4l`` is ``signoff run signoff/btf_4l.toml --only lock,design,bench,mutants,coverage -j 4``
on the derivative's RTL (``make 4l-rtl``) with the four-lane vectors of ``tests/cases/4l`` and the
bench built with ``BTF_4L``, at commit f15f611. Runs ``function-4l-a0`` and ``function-4l-a1`` are the
same checks of ``signoff/btf.toml`` and ``signoff/btf_a1.toml`` with the changed bench, to show that
the define leaves both revisions as they were.

.. code-block:: text

   btf-4l  SIGNOFF PARTIAL  lock, design, bench, mutants, coverage passed
   btf     SIGNOFF PARTIAL  lock, design, bench, mutants, coverage passed
   btf-a1  SIGNOFF PARTIAL  lock, design, bench, mutants, coverage passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``btf-4l``
     - ``btf``
     - ``btf-a1``
   * - sustained workload (``bench_msps``)
     - 458.1 M samples/s
     - 343.9
     - 343.9
   * - excitation latency, every beat of every run
     - 8 cycles
     - 8
     - 8
   * - mutants caught, all modules and control logic
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - lines, branches covered
     - 99.9%, 98.7%
     - 99.9%, 99.0%
     - 99.9%, 99.0%

The first draw at four lanes left mutant 94 alive: ``seen_state != 3'd0`` inverted lets the busy bit
drop for one bus cycle after a start. The four-lane ``bus`` run now reads the busy bit alone two bus
edges after each of two starts, and the model gives busy from the start's handshake edge, as the
interface document states (Gislaved-BTF interface, section Register map). The four survivors left are
explained in Gislaved-BTF verification, section Four-lane derivative.

Two weaknesses of the tests came to light and were fixed in the four-lane vectors only, since A0's
and A1's stay as released: the ``drain`` run's rounding ties reached only lanes 1 and 3 at four
lanes (its step increments now put every lane on the tie), and no A0 or A1 run reads the busy bit
just after a start. Not run here: gate simulation, power and every layout check of the derivative,
which the whole sign-off run covers.
