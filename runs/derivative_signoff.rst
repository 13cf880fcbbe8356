Sign-off of the derivative r32
==============================

``make signoff-r32`` rebuilt the derivative from committed files and signed off its three
configurations, with ``SIGNOFF_FLAGS=--record`` and eight threads for the flow (cores 0 to 7).
It ran twice, each time in a worktree of the commit with an empty build folder:

- commit efaa088, 2026-12-25 23:42 to 2026-12-26 00:23 UTC, the command with nine jobs on
  cores 0 to 10, beside CI on cores 11 to 14;
- commit b09b3df, 2026-12-26 00:25 to 01:07 UTC, the command with ten jobs on cores 0 to 14,
  the run that the figures below come from. Short excerpts of its reports are in
  ``runs/signoff_excerpts_r32.rst`` and its figures in ``runs/signoff.csv``.

The commits differ only in ``signoff/pending``, which gained the row ``hitbuf_r32:ir`` after
the first run, and in the floorplan document. Both runs gave byte-identical ``final.def`` and
``final.gds`` of the derivative's bank and top and ``final.def`` of the release's any-hit
partition, and the same sign-off figures.

The target builds the release's any-hit partition into ``build/flow`` and the derivative's bank
and top into ``build/flow_r32``, writes the top's landing points on each partition, signs off
``hitbuf_bank_r32``, ``hitbuf_anyhit_r32`` and ``hitbuf_r32`` in that order into
``build/signoff_r32``, writes the derivative's rev A hand-off views, and runs the project's own
checks (``signoff-r32-own``).

First run, commit efaa088
-------------------------

Every configuration read as in the second run, except that ``hitbuf_r32`` ended SIGNOFF FAIL on
``ir`` alone:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 603 s
           fail drop/VDD: 2.9484 % (at most 1.75), 20.6 mV at u_bank0 (88.695, 234.916)
           fail drop/VSS: 2.825 % (at most 1.75), 19.8 mV at u_bank3 (88.695, 31.124)
   SIGNOFF FAIL hitbuf_r32 (not signed off): 24 passed; failed: ir; open: bench, coverage,
   mutants, gatesim, levels; not applicable: frozen, antenna, faults, record

Both nodes lie at x = 88.695 um, the die's middle, under the middle M7 band: the command draws
each hardened partition's current at one node of each of its M6 supply pins, nearest the
partition's centre, as at every release top (``hitbuf:ir`` in ``signoff/pending``; 2.72% and
2.71% at release 1.3's top). The project's check of the hierarchy passed in the same run.
Commit b09b3df lists the reading as the ``tool:`` row ``hitbuf_r32:ir``. Before the same commit,
commit efaa088 had fixed the bank's constraints, whose derate named only ``fakeregfile_128x64``;
an earlier run on an older commit had failed ``sdc`` of ``hitbuf_bank_r32`` on it.

Verdicts
--------

=========================== ============= ================================================
Configuration               Verdict       Open or failed
=========================== ============= ================================================
``hitbuf_bank_r32``         SIGNOFF OPEN  bench, gatesim, coverage, mutants (25 checks pass)
``hitbuf_anyhit_r32``       SIGNOFF OPEN  bench, gatesim, coverage, mutants (25 checks pass)
``hitbuf_r32``              SIGNOFF OPEN  ir (``tool:``), bench, gatesim, coverage, mutants,
                                          levels (24 checks pass)
=========================== ============= ================================================

Each open item is a row of ``signoff/pending``:

- ``bench`` and ``gatesim``: the locked bench's runs ``test=directed`` and ``test=resets``
  fail at 32 rays on RTL and on the synthesized and final netlists, from every start state, at
  the read of ``CTRL`` across ``rst_n``: the bench expects 00400001 (ray limit 64) and the
  derivative gives 00200001, the specification's value. Every other run passes.
- ``coverage`` and ``mutants``: the command judges them only when every bench run passes on the
  RTL. The stand-in configurations (``make derivative-function``) give 100% of lines and
  branches at each level and mutants at the bar (run record "Function of the derivative r32").
- ``levels`` at the top: the two partitions' verdicts are OPEN, not PASS.
- ``ir`` at the top: the ``tool:`` row above, 2.9484% on VDD and 2.825% on VSS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``hitbuf_bank_r32``
     - ``hitbuf_anyhit_r32``
     - ``hitbuf_r32``
   * - worst setup slack, sign-off
     - +44.9 ps
     - +46.5 ps
     - +91.7 ps (SS, at ``ah_req_ready``)
   * - worst hold slack, sign-off
     - +14.8 ps
     - +10.3 ps
     - +5.1 ps (FF, ``ray_end_id[1]`` into the end queue)
   * - cells, sign-off ``size`` (buffers and ties aside)
     - 10,593
     - the release's
     - 15,622 (partitions aside)
   * - cells at finish, the flow's
     - 13,653
     - 7,833
     - 29,942
   * - standard-cell area, um2
     - 2,170.2
     - 1,287.2
     - 4,197.8
   * - workload power, own cells (goal)
     - 8.41 mW (9.75)
     - 3.31 mW (5.7)
     - 8.99 mW own, 45.94 mW with the partitions
   * - power with the IR allowance (``power_mw``)
     - 32.41 mW
     - 7.31 mW
     - 145.94 mW
   * - IR drop, VDD and VSS (limit)
     - 0.638%, 0.701% (0.75%)
     - 0.156%, 0.149% (0.75%)
     - 2.948%, 2.825% (1.75%), ``tool:`` row
   * - supply points of the IR run
     - 247 VDD, 266 VSS landings
     - 108 VDD, 117 VSS landings
     - 180 VDD, 165 VSS bump points
   * - die, um2 (goal)
     - 6,114.7
     - 2,380.2 (2,385)
     - 47,224.8

The bank's VSS drop, 0.701% against 0.75%, is the closest figure to a limit; its worst point
is the first committed-buffer register file, ``u_cbuf.g_macro[0]``.

At the flow's finish the bank read setup +8.8 ps and hold +15.1 ps, and the top +40.0 ps and
+7.2 ps; global route left the bank 71 gcell edges 72 tracks over the adjusted capacity and the
top 2 edges 2 tracks over, all with free tracks, and the router ended with no violation at
either level. The top's SLVT share is 9.5%, against 1.4% on the first full layout of commit
1b8f6ae: the bank's netlist changed at commit 4d5e9ef, and the top's repair answered the new
bank views.

Project checks
--------------

.. code-block:: text

   pass  setup worst slack, slow, func                             35.6 ps         >= 0
   pass  hold worst slack, slow, func                              17.4 ps         >= 0
   pass  insertion delay, latest register, slow, func             462.1 ps  <= 595.0 ps
   pass  skew across the hierarchy, slow, func                     77.6 ps  <= 100.0 ps
   pass  hold worst slack, fast, func                               6.6 ps         >= 0
   pass  skew across the hierarchy, fast, func                     52.6 ps  <= 100.0 ps
   rail  partition (worst)   share %  limit   top %  top mV  limit   sum %  limit  verdict
   VDD   hitbuf_bank           0.638   0.75   0.810    5.64   1.75   1.448   2.50  pass
   VSS   hitbuf_bank           0.701   0.75   0.640    4.45   1.75   1.341   2.50  pass
   worst gate enable slack 75.7 ps, worst macro clock pin slew 33.8 ps, slow corner
   scan flush of hitbuf: 22 chains, 18541 flops, 4324 shift cycles, 25 macros held off: pass
   four-state workload, -DRAYS_PER_BANK=32: BENCH PASS
   four-state resets, -DRAYS_PER_BANK=32: BENCH FAIL

- Flat timing passes at SS and FF in both modes. The skew across the hierarchy is 77.6 ps at
  SS, below the 80 ps goal, against 94.8 ps on the first full layout; the top's own registers
  span it (384.6 to 462.1 ps), the banks' lie within 401.0 to 451.7 ps.
- The hierarchy's IR check passes, and its four bad inputs are caught.
- Floorplan checks pass at every level: the bank's frozen outline holds 52.15% on the frozen
  RTL (52.0% +-0.5), the any-hit partition 55.37%, channels 11.574 to 11.988 um.
- SLVT: bank 0.8%, any-hit 0.0%, top 9.5%, against 32%.
- Scan flush passes at every level: bank 4 chains of 3,033 flops, any-hit 2 chains of 1,988,
  top 22 chains of 18,541 with 25 macros held off.
- Spare clusters: bank 195 cells (1.43%), farthest 14.82 um; any-hit 104 (1.33%), 12.80 um;
  top 507 (1.69%), 25.26 um, against 30 um. Kept cells pass at every level.
- Hand-off views of rev A for the derivative are written to ``build/handoff/rev_a_r32`` and read
  back: 177.390 x 266.220 um, 1,192 signal pins, the SS, TT and FF Liberty, both SPEF, both
  modes' SDC, and a GDS with 4 banks, 1 any-hit partition, 24 ``fakeregfile_64x64`` and 1
  ``fakeregfile_128x64``. Its seven bad copies are caught.
- Power breakdown: the block draws 45.94 mW on the workload without the IR allowance, against
  51.59 mW at release 1.3; the register files' clock pins 15.61 mW of it.
- Four-state runs: ``workload`` passes; ``resets`` fails on the locked bench's 64-ray ``CTRL``
  value alone (65 model failures, each a read of ``CTRL`` that gives 00200001). This miss of
  the target's own checks has the cause of the ``bench`` rows, and the target exits with an
  error on it.

Not run
-------

``make signoff-r32`` does not sign off the release's levels. They were signed off after these
runs by ``make signoff`` at commit c1dd8fb, without ``--record``: every partition passes, and the
tops, which now set ``clock_net_slew``, fail ``record`` on their wire length alone and keep their
``ir`` row, which reads 2.7224% and 2.7089% as before (run record "Release top with
clock_net_slew"). The release's netlists are shown unchanged by ``make release-netlists``, and
the bank's layout by its flow at commit efaa088. Rev B, the metal fix and the 1200 grade are not
built for the derivative.

Sign-off with the allocator's round-robin, commit 02c3980
---------------------------------------------------------

The allocator fills the banks round-robin on the begins taken from commit b55a79d (run record
"Allocator round-robin on the begins taken"), and the derivative's top takes the release top's
routed repair (commit 02c3980). ``make signoff-r32`` ran in a worktree of commit 02c3980 on
2026-12-26, 14:12 to 14:57 UTC, with ``SIGNOFF_FLAGS=--record``, eight threads for the flow (cores
7 to 14) and eight jobs for the command; its layouts were built by ``make flow DERIVATIVE=r32`` in
the same worktree just before, so the target found every stage unchanged. Short excerpts of its
reports are in ``runs/signoff_excerpts_r32.rst`` and its figures in ``runs/signoff.csv``.

The verdicts are those of the run of commit b09b3df: SIGNOFF OPEN at each configuration, open on
the locked bench's two 32-ray runs and on what they hold back, and at the top on the ``ir``
``tool:`` row and ``levels``. The top's ``faults`` check plants the allocator from before the
mend at 32 rays, and the begin-spread bench fails on it.

.. list-table:: Derivative r32 before and after the mend
   :header-rows: 1

   * - figure
     - commit b09b3df
     - commit 02c3980
   * - top setup, hold (sign-off)
     - +91.7 ps, +5.1 ps
     - +46.3 ps, +10.0 ps
   * - bank and any-hit setup, hold (sign-off)
     - +44.9 and +14.8 ps, +46.5 and +10.3 ps
     - the same
   * - flat timing: setup at SS, hold at FF
     - +35.6 ps, +6.6 ps
     - +35.2 ps, +10.8 ps
   * - skew at SS and FF, insertion delay at SS
     - 77.6 ps, 52.6 ps, 462.1 ps
     - 67.0 ps, 47.7 ps, 440.4 ps
   * - top's own cells (sign-off ``size``), placed cells
     - 15,622, 29,942
     - 15,620, 29,256
   * - bank's workload power, block's power without the IR allowance
     - 8.41 mW, 45.94 mW
     - 8.46 mW, 45.84 mW
   * - random runs of the locked bench, candidates and commits per cycle
     - 2.89, 2.88
     - 2.92, 2.91
   * - IR of the hierarchy (``make ir-share-r32``)
     - 1.448%, 1.341%
     - 1.449%, 1.343%
   * - the command's ``ir`` at the top (``tool:`` row)
     - 2.95%, 2.83%
     - 2.9527%, 2.8289%

The own checks read as before: every one passes but the four-state ``resets`` run, on the locked
bench's 64-ray ``CTRL`` value, so the target exits 2. SLVT is 0.8% at the bank, 0.0% at the
any-hit partition and 3.3% at the top. ``make derivative-function`` on the working tree of
commit 633ac5a (the same RTL and benches) gave the stand-ins' figures of before: lines and
branches 100%, mutants 26 of 30 and 20 of 20 at the bank, 28 of 30 and 19 of 20 at the any-hit
partition, 28 of 30 and 20 of 20 at the top.
