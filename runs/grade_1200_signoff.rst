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

The release's ``make signoff`` then ran on the same checkout; the release notes give its
verdicts.
