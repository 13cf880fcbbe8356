Release top with clock_net_slew
===============================

From commit cb369e7 every top sets ``clock_net_slew`` (60 ps). After the tree is built, each
tree buffer whose output slew at SS is over it becomes the largest clock buffer. The 1.2 GHz
top set it alone before (run record "The 1200 grade's top: scan enable slew, channel gates and
gated skew"). The release's top, signed off in release 1.3 without it, takes it at its next
rebuild. Its top was rebuilt once at commit cb369e7 (``make hitbuf-views``, then ``make
flat-timing``) on the release's partitions of this build, whose layouts equal release 1.3's.

.. code-block:: text

   clock net clknet_leaf_7_clk: clkbuf_leaf_7_clk at 104.7 ps of slew becomes BUFx12_ASAP7_75t_R
   clock nets: 7 buffers over 60 ps of slew resized

The seven buffers had 62.3 to 104.7 ps of output slew at SS.

.. list-table:: Release top, before (release 1.3's layout) and after
   :header-rows: 1

   * - figure
     - release 1.3
     - with ``clock_net_slew``
   * - skew across the hierarchy, SS (flat timing)
     - 98.1 ps
     - 97.7 ps
   * - insertion delay, SS
     - 491.7 ps
     - 488.9 ps
   * - skew across the hierarchy, FF
     - 58.4 ps
     - 58.2 ps
   * - setup WNS, SS (flat timing)
     - +18.0 ps
     - +18.0 ps
   * - hold WNS, SS and FF (flat timing)
     - +36.7 ps, +10.2 ps
     - +24.1 ps, +7.0 ps
   * - worst register clock pin slew, SS
     - 39.2 ps
     - 40.1 ps
   * - cells, finish
     - 31,364
     - 32,483
   * - SLVT share, finish
     - 1.7%
     - 4.1%
   * - setup and hold WNS, finish
     - +31.8 ps, +9.2 ps
     - +39.5 ps, +7.0 ps
   * - router violations
     - 0
     - 0

The skew falls by 0.4 ps and the register clock pins keep their slews. The release's port
registers were already within 32.2 ps of their mean against sign-off's 46.85 ps, so the
setting is not expected to move a sign-off figure there; no sign-off run of the rebuilt top was
made. The hold margin at FF falls by 3.2 ps and stays positive.

Sign-off at commit c1dd8fb
--------------------------

``make signoff`` (the base of both revisions, then the metal fix) ran on a worktree of commit
c1dd8fb with an empty build folder, eight threads and without ``--record``, 2026-12-26 01:12 to
03:51 UTC, beside CI. Its top sets ``clock_net_slew``; its partitions' layouts are release
1.3's. It exited with an error on two causes, neither a fault of the layout.

=========================== ============= =============================================
Configuration               Verdict       Failed or open
=========================== ============= =============================================
``hitbuf_bank``             SIGNOFF PASS  none (30 checks pass)
``hitbuf_anyhit``           SIGNOFF PASS  none (30 checks pass)
``hitbuf`` (rev A)          SIGNOFF FAIL  ``record`` (wire length); ``ir``, a ``tool:`` row
``hitbuf_revb``             SIGNOFF FAIL  ``record`` (wire length); ``ir``, a ``tool:`` row
``hitbuf_bank_metalfix``    SIGNOFF PASS  none (31 checks pass)
``hitbuf_anyhit_metalfix``  SIGNOFF PASS  none (31 checks pass)
``hitbuf_metalfix``         SIGNOFF FAIL  ``record`` (wire length); ``ir``, a ``tool:`` row
``hitbuf_revb_metalfix``    SIGNOFF FAIL  ``record`` (wire length); ``ir``, a ``tool:`` row
=========================== ============= =============================================

- ``record`` compares each figure with the one recorded from release 1.3's run of commit
  db6bb9c. At each top only the wire length moved beyond its 2%: 400,229 um against 410,840 um at
  rev A, -2.6%; 380,874 against 390,710 um at rev B, -2.5%; the fixed tops -2.6% and -2.5%.
  Setup at rev A is +48.5 ps (+38.5 ps recorded) and hold +7.1 ps (+9.9 ps), within record's
  tolerance. ``signoff/pending`` lists the four rows until release 1.4's recorded run.
- ``ir`` reads 2.7224% on VDD and 2.7089% on VSS at rev A, as before (signoff 1.6d).
- The project's checks: the ECO's equivalence, its cell and clock-net rules (245 cells added and
  moved against 974, 485 clock nets kept), flat timing of both revisions (setup +18.0 ps at SS,
  hold +7.1 ps at FF, skew 97.5 ps and insertion 488.9 ps at SS, rev B's clock arrival within
  0.569 ps of rev A's), the IR check of the hierarchy (1.442% and 1.340%), scan flush, spare and
  kept cells, the four-state runs, the hand-off views and the metal fix's own checks pass. The
  ECO's input rule missed: it compared the RTL with commit 9046cba file by file, and the
  derivative's define changed five files whose release netlists are byte-identical to release
  1.3's. Its frozen RTL is now commit 4d5e9ef, and ``make eco-checks`` then passes on this build,
  its bad inputs caught (commit 7212f5c).

Flat timing of the rebuilt top reads 97.5 ps of skew at SS, against 97.7 ps in the rebuild above
and 98.1 ps at release 1.3; the 80 ps goal stays unmet at the release's top.

With the four ``record`` rows in ``signoff/pending`` and the ECO rule's frozen RTL at commit
4d5e9ef, ``signoff run`` of ``hitbuf`` and ``hitbuf_revb`` at commit 93383d3, on the same build,
gives SIGNOFF OPEN at both (29 and 30 checks pass; open: ``ir`` and ``record``), 2026-12-26 04:17
to 05:09 UTC. The fixed tops were not run again at that commit.
