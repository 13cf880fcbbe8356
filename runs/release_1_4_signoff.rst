Sign-off of release 1.4
=======================

Release 1.4 carries the allocator's round-robin on the begins taken (run record "Allocator
round-robin on the begins taken"). Every level was laid out again from it by ``make flow``
from an empty build folder, and signed off with eight threads and ``SIGNOFF_FLAGS=--record``,
one sign-off command at a time, on 2026-12-26. The layouts were copied between worktrees of the
same flow files, whose stages the targets then found unchanged:

- ``make flow`` and ``make ir-landings`` on commit 633ac5a, then ``make signoff`` from 14:52
  UTC; every stage of the flow was found unchanged. The run was stopped at 17:16, after the
  sign-off of ``hitbuf_metalfix``, because its ECO had missed (below).
- At commit 42bf2b5, in the same worktree: ``make eco``, the sign-off of ``hitbuf_revb``, ``make
  eco-own``, ``make handoff-release``, ``make signoff-own``, the metal fix's layout, the sign-off
  of ``hitbuf_revb_metalfix``, ``make handoff-metalfix``, ``make signoff-metalfix-own`` and
  ``make flat-timing-cases``, from 17:16.
- ``make signoff-1200`` at commit 42bf2b5 in a worktree of its own, from 17:52, on the grade's
  layouts of commit 633ac5a's flow files.
- At commit cbd916c, on the layouts of the first item: ``signoff run`` of ``hitbuf`` from 20:22
  and of ``hitbuf_metalfix`` from 20:55 to 21:29 UTC, one after the other, each with ``-j 8``
  and ``--record``.

The commits between 633ac5a and 42bf2b5 change the ECO's repair and the listing of the ECO's
clock-net rule (0e37e48), ``signoff/pending`` (42bf2b5) and documents. No stage of the flow has
another input. The commits between 42bf2b5 and cbd916c change documents and run records alone.

The ECO of commit 633ac5a
-------------------------

Rev B's ECO starts from rev A's routed top, ahead of the finish stage's routed repair. Its
repair took rev B's port budgets as ``eco/setup.tcl`` read them, before the parasitics, where the
register that they count from had another clock arrival, and saw hold at +4.6 ps. It added 7 hold
buffers. Flat timing of rev B then missed hold by 14.1 ps at SS and 5.5 ps at FF:

.. code-block:: text

   u_alloc.beg_port_valid$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  530.83  516.77  -14.06 (VIOLATED)   SS
   u_xbar.port_hit[118]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)    278.66  273.17   -5.48 (VIOLATED)   FF

The ECO's clock-net rule also read ``clknet_7_2__f_clk`` as routed otherwise. Its wire held the
same M7 run at x = 192.336 um from y = 176.656 to 185.104 um, which the router had written back
as three pieces after the pin move. Sign-off of ``hitbuf_revb`` passed every check but
``record`` (the pending row, below) and its ``ir`` row.

Commit 0e37e48 takes the budgets again on the extracted design, as sign-off takes them, keeps the
flow's hold margin of 10 ps, and lists each clock net by its metal, with the pieces of one
straight run joined. With the budgets taken again and no margin, flat timing still missed hold by
5.5 ps at FF on ``port_hit[118]``, since flat timing counts the port budgets from the whole
hierarchy's mean clock arrival.

.. list-table:: Rev B's ECO
   :header-rows: 1

   * - figure
     - commit 633ac5a
     - commit 42bf2b5
   * - cells added, moved (limit 927 together)
     - 7, 158
     - 685, 190
   * - flat hold, SS and FF
     - -14.1 ps, -5.5 ps
     - +4.9 ps, +2.3 ps
   * - clock nets with their metal kept
     - 512 of 513 by the old listing
     - 513 of 513
   * - sign-off setup, hold
     - +89.5 ps, +3.8 ps
     - +84.4 ps, +9.4 ps
   * - every clock pin against rev A, SS and FF
     - 0.816 ps, 0.468 ps
     - 0.816 ps, 0.468 ps

The bad inputs of the ECO's rules are caught on the new listing, the rerouted clock net and the
moved cells among them.

The pending ``record`` rows
---------------------------

``signoff/pending`` held four rows, one for each top, for a wire length 2.5 to 2.6% below release
1.3's recorded figure. With ``--record`` the run wrote release 1.4's figures, and the command then
failed ``record`` at ``hitbuf``, ``hitbuf_revb`` and ``hitbuf_metalfix``: "nothing fails under
the pending row ...: remove the row". Commit 42bf2b5 removes the four rows. ``hitbuf_revb`` and
``hitbuf_revb_metalfix`` were signed off after it, at that commit.

Rev A and its metal fix at commit cbd916c
-----------------------------------------

``hitbuf`` and ``hitbuf_metalfix`` were signed off again at commit cbd916c, on rev A's and the
fixed rev A's layouts of commit 633ac5a, with no pending ``record`` row. Each ended SIGNOFF OPEN
on ``ir`` alone, with 30 checks passing; ``record`` wrote 22 figures each. The
``runs/signoff.csv`` that the command wrote is the committed file byte for byte, so the rows that
had been written again from the reports of commit 633ac5a (below) are the command's own. The 22
figures of each are therefore those of commit 633ac5a, setup +94.7 ps and hold +9.4 ps at the top
among them, and ``ir`` read 2.7263% on VDD and 2.713% on VSS, as then. ``mutants`` leaves the same
survivors: the top's ``u_ret.pick_found`` held at 1, and at the fixed top also ``kind[1]`` at
``u_keep_bank1``.

Verdicts
--------

The partitions and the metal fix's partitions from the run of commit 633ac5a; rev B and the
fixed rev B from commit 42bf2b5; rev A and the fixed rev A from commit cbd916c; the grade from
its run of commit 42bf2b5.

========================== =============== ==================================================
Configuration              Verdict         Open or failed
========================== =============== ==================================================
``hitbuf_bank``            SIGNOFF PASS    none (29 checks pass)
``hitbuf_anyhit``          SIGNOFF PASS    none (29 checks pass)
``hitbuf`` (rev A)         SIGNOFF OPEN    ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_revb`` (rev B)    SIGNOFF OPEN    ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_bank_metalfix``   SIGNOFF PASS    none (30 checks pass)
``hitbuf_anyhit_metalfix`` SIGNOFF PASS    none (30 checks pass)
``hitbuf_metalfix``        SIGNOFF OPEN    ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_revb_metalfix``   SIGNOFF OPEN    ``ir``, a ``tool:`` row (30 checks pass)
``hitbuf_bank_1200``       SIGNOFF PASS    none (29 checks pass)
``hitbuf_anyhit_1200``     SIGNOFF PASS    none (29 checks pass)
``hitbuf_1200``            SIGNOFF OPEN    ``ir``, a ``tool:`` row (29 checks pass)
========================== =============== ==================================================

Each ``ir`` is the ``tool:`` row of every top: 2.7263% on VDD and 2.713% on VSS at the release's
tops, 2.5444% and 2.4987% at the grade's, against 1.75%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - rev A
     - rev B
     - 1200 grade
   * - sign-off setup, hold at the top
     - +94.7 ps, +9.4 ps
     - +84.4 ps, +9.4 ps
     - +20.7 ps, +10.0 ps
   * - flat timing: setup at SS, hold at SS and FF
     - +18.0 ps, +8.2 ps, +2.0 ps
     - +18.0 ps, +4.9 ps, +2.3 ps
     - +4.0 ps, +28.3 ps, +10.5 ps
   * - skew at SS and FF, insertion delay at SS
     - 94.6 ps, 54.7 ps, 507.9 ps
     - 94.8 ps, 54.7 ps, 508.2 ps
     - 85.8 ps, 56.0 ps, 491.6 ps
   * - IR of the hierarchy, VDD and VSS
     - 1.453%, 1.271%
     - 1.443%, 1.271%
     - 1.392%, 1.212%
   * - SLVT share: bank, any-hit, top
     - 1.3%, 0.0%, 5.0%
     - top 4.5%
     - 10.4%, 5.3%, 11.2%

The partitions' sign-off figures are those of release 1.3 but for the bank's workload power, 9.80
mW against 9.75 mW, since the bench's traffic reaches the banks in another order; the locked
bench's random runs read 2.94 and 2.93 candidates and commits a cycle against 2.95 and 2.94. Every
project check of ``make signoff`` passed at the two commits but the two that the ECO of commit
633ac5a missed; the bad inputs of flat timing were caught (``make flat-timing-cases``: skew 140.7
ps at SS, hold -12.6 ps at FF in shift, and the metal fix base's skew 140.7 ps). The metal fix's
own checks: flat timing of both fixed revisions within 0.159 ps of the base's clock arrival, IR,
rerouted nets, scan flush, spares and SLVT pass, and four bad inputs are caught.

``runs/signoff.csv`` holds each run's figures. The rows of the configurations signed off at
commit 633ac5a were written again from those runs' ``report.json``, in the command's own format,
since that worktree's copy of the file was reset when it moved to commit 42bf2b5; rows written
that way for ``hitbuf_revb`` and the grade equal the ones that the command wrote, and the runs of
``hitbuf`` and ``hitbuf_metalfix`` at commit cbd916c wrote their rows unchanged.
