=============================
etrog-hitbuf release notes
=============================

Release 1.0
===========

Release 1.0 delivers the hit-attribute and committed-hit buffer in two
revisions: rev A, the block as planned, and rev B, the shader core's late
I/O-budget and pin-move ECO on rev A's routed database. Both are built by one
command from commit 4025beb.

Verdicts
--------

One ``make signoff`` on a clean checkout of commit 4025beb, with an empty
build folder, gave these verdicts (run of 2026-12-24, 07:47 to 09:09 UTC, eight threads,
``SIGNOFF_FLAGS=--record``):

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Configuration
     - ``signoff run``
     - ``signoff run --release``
   * - ``hitbuf_bank``
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks pass)
   * - ``hitbuf_anyhit``
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks pass)
   * - ``hitbuf`` (rev A)
     - SIGNOFF OPEN
     - SIGNOFF FAIL: ``ir``, the open row (30 checks pass)
   * - ``hitbuf_revb`` (rev B)
     - SIGNOFF OPEN
     - SIGNOFF FAIL: ``ir``, the open row (31 checks pass)

``make release`` ran on the same checkout after ``make signoff`` (from
09:09 UTC). Under the release bars ``record`` is judged too, against the
figures that the run above recorded. It ended at 10:27 UTC; ``make release``
exits non-zero, as it must while a row is open.
The release bars let no item stay open, so the two tops, each with its
``ir`` row, cannot pass them.

Open rows
---------

Both open rows are in ``signoff/pending``:

- ``hitbuf:ir``. Reason: ``tool:``. The command draws each hardened
  partition's current at one node of each of its M6 supply straps, the node
  nearest the partition's centre, which lies under the middle M7 band, so the
  strap between the nearest landings and that node carries the strap's whole
  current as one resistor. It reads 3.28% on VDD and 3.26% on VSS against the
  top's 1.75%. The project's check ``make ir-share-a`` stands in and passes:
  the partitions 0.621% and 0.687% at worst (their own sign-off, fed at the landings), the top 1.020% and 0.840%, their sums 1.641% and 1.527% against 2.5%.
- ``hitbuf_revb:ir``. The same model on the same grid and partitions; the
  stand-in ``make ir-share-b`` passes: the top 1.010% and 0.840%, the sums 1.631% and 1.527%.

No other check of the command fails at any level.

Project checks
--------------

The same ``make signoff`` ran these, and each passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result in the run above
   * - IR drop of the hierarchy (``make ir-share-a``, ``-b``)
     - pass on both revisions; four bad inputs caught
   * - ECO equivalence to the RTL (``make eco-equiv``)
     - pass
   * - Flat timing of rev A and rev B against rev A (``make flat-timing-revb``)
     - pass at SS and FF in both modes; every clock pin of rev B within
       1 ps of rev A's
   * - ECO rules (``make eco-checks``)
     - pass: 158 cells added or moved (0 added, 158 moved) against 940;
       clock nets, partitions' views and GDS, and inputs unchanged; 10 bad
       inputs caught
   * - Hand-off views (``make handoff``)
     - both revisions written and read back; six bad copies caught
   * - Floorplan and chain checks (``make check-floorplan``)
     - pass at every level
   * - Gate-level scan flush (``make scan-flush``)
     - pass at every level: 22 chains, 24,482 flops at the top
   * - Four-state runs, workload and resets
     - BENCH PASS

What is delivered
-----------------

``make handoff`` writes each revision's views into ``build/handoff/rev_a``
and ``build/handoff/rev_b``: GDS with the partitions merged (the 25 register
files as empty cells, since they have no layout), the LEF abstract, Liberty at
SS and FF and an estimated TT, the netlists, SPEF per corner, SDC per mode
with the revision's budgets, and the pin order. Each is read back by the tool
that uses it. The integration notes say when to use each revision and what
rests on the register file's typical-only model.

Known limits
------------

- Timing through the register files, and the whole TT model, rest on the
  register file's typical view and are estimates.
- The top's global route ends with gcell edges over the reduced capacity at
  bank 1's south-east corner, all with free tracks; detailed routing ends
  with no violation.
- The bank catches 26 of 30 mutants, the bar; two survivors are equivalent
  and two change only a latency that the specification leaves open.
- The protocol models check progress under bounded environment delays; the
  whole unit's deadlock freedom is not model-checked.

Rebuild
-------

From a clean checkout, with ``build`` an empty folder or a link to one::

   make signoff          # about 85 minutes on eight threads
   make release          # the release bars, about 75 minutes

``bash .ci/run`` runs the landing checks in about 8 minutes.
