Sign-off of the 1200 grade
==========================

``make signoff-1200 SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit c49894e, with
an empty build folder, eight threads, on 2026-12-24. The grade's and the release's layouts
were built first in the same checkout by ``make GRADE=1200 flow`` and ``make flow``
(17:03 to 17:17 UTC); the sign-off target then found them up to date and ran from 17:58 to
18:46 UTC. It exited 0.

============================= ================ =========================================
Configuration                 Verdict          Open
============================= ================ =========================================
``hitbuf_bank_1200``          SIGNOFF PASS     none (29 checks pass)
``hitbuf_anyhit_1200``        SIGNOFF PASS     none (29 checks pass)
``hitbuf_1200``               SIGNOFF OPEN     ``ir`` only, a ``tool:`` row (29 pass)
============================= ================ =========================================

The top's ``ir`` reads 3.33% and 3.27% against 1.75% by the same one-node model of each
partition's supply pins as at the release; the stand-in passes (run record "Bank IR drop at
1.2 GHz"). ``runs/signoff_excerpts_1200.rst`` has the report lines, and ``runs/signoff.csv``
the figures that this run recorded.

=============================== ============== ============== ============
figure                          bank           any-hit        top
=============================== ============== ============== ============
setup slack, sign-off           +21.5 ps       +16.8 ps       +16.0 ps
hold slack, sign-off            +10.8 ps       +8.2 ps        +10.0 ps
power, workload at 0.834 ns     45.78 mW       8.64 mW        201.86 mW
IR drop, VDD and VSS            0.619%, 0.681% 0.166%, 0.160% see above
SLVT share of cells             12.0%          1.6%           11.1%
placed cells                    20,620         7,693          31,013
mutants caught, all and control 26/30, 20/20   27/30, 19/20   29/30, 20/20
=============================== ============== ============== ============

The top's power counts each partition at its own run's power. Line and branch coverage is
100% at every level, and the bench's figures are the release's (4.00 candidates and 4.00
commits per cycle, 1.00 any-hit response and 1.00 return per cycle, 6 cycles to a distance
update).

The project's checks in the same run all passed:

=========================================== =============================================
check                                       result
=========================================== =============================================
flat timing, SS and FF, func and shift      setup +12.1 ps (SS, func), hold +10.0 ps (FF);
                                            skew 65.7 ps at SS and 41.1 ps at FF;
                                            insertion 505.1 ps and 268.2 ps
IR drop of the hierarchy                    sums 1.739% VDD and 1.601% VSS against 2.5%
floorplan and chain checks                  pass at every level; utilization 52.49% and
                                            54.96%; channels 11.30 to 11.88 um
SLVT share                                  pass at every level; the bad case is caught
gate-level scan flush                       pass at every level: 22 chains, 24,482 flops
hand-off views of the grade                 written to build/handoff/rev_a_1200 and read
                                            back, every view passing
=========================================== =============================================

The release on the same checkout
--------------------------------

The release's ``make signoff`` then ran on the same checkout (18:46 to 19:48 UTC). The
partitions passed with 30 checks each, ``record`` among them, so their figures are the
release's, and ``hitbuf`` was OPEN on ``ir`` alone, as at release 1.0. ``hitbuf_revb``
failed:

.. code-block:: text

    Error: finish.tcl, 87 can't read "::flow_dir": no such variable
    make[1]: *** [eco/eco.mk:19: eco] Error 1
    SIGNOFF FAIL hitbuf_revb (not signed off): 29 passed; failed: drc, lvs; open: ir

The ECO's finish script writes its final views with the flow's procedure, which the grade's
work had made read the flow folder from the grade's settings; the ECO reads no settings of
that kind, so it stopped before the GDS. With no GDS, rev B's drc and lvs failed, as did the
ECO's own checks and its hand-off views. The procedure now takes the flow folder as an
argument, the release's by default (commit 43cf8b9). The release's ``make signoff`` on a
clean checkout of that commit exited 0 with release 1.0's verdicts (``hitbuf_revb`` SIGNOFF
OPEN on ``ir``, 31 checks passing), ``record`` passing at every level, and every project
check passing.

The grade at commit 43cf8b9
---------------------------

``make GRADE=1200 flow`` on a clean checkout of commit 43cf8b9, eight threads, gave the
same 39 files as the sign-off run of commit c49894e, byte for byte: every level's
synthesized netlist, final DEF, netlist, SPEF, database and GDS, and the partitions' and
the top's views. Commit 43cf8b9 changes no layout of the grade, so the grade's verdicts
above hold for it. ``make signoff-1200`` then ran on that checkout as well (21:14 UTC on),
without ``--record``: hitbuf_bank_1200 and hitbuf_anyhit_1200 SIGNOFF PASS (30 checks each, record passing) and hitbuf_1200 SIGNOFF OPEN on its ir row alone (30 checks pass). It exited 0 at 22:07 UTC, every project check of the grade passing.
