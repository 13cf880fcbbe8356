=============================
etrog-hitbuf release notes
=============================

Release 1.4
===========

Release 1.4 fills the banks round-robin on the begins taken. In release 1.3
the allocator's round-robin pointer followed every offer, taken or not, so
begins at a steady spacing of 4 cycles all went to one bank and at 2 or 6 to
two banks, and such a traversal ran at a quarter or a half of the unit's
candidate rate. The allocator now forms two offers from flops, one for a begin
taken at the coming edge and one for none, and ``ray_beg_valid`` selects
between them (Specification, Top units). From an empty unit each bank receives
every fourth begin at any spacing. No transfer changes its cycle, and the
locked bench passes unchanged. ``ray_beg_valid`` now has logic ahead of its
flops, within its 40% input budget (Specification, Timing plan).

Beside the allocator:

- The begin-spread bench (``tests/begin_spread``) checks the spread at every
  spacing of 1 to 8 cycles and at random gaps, a full unit and its refill, and
  a bank held behind a fifth non-opaque candidate. The tops' configurations
  plant the allocator from before the mend, and one that offers a held bank, as
  ``[[fault]]`` rows.
- The release's top and the derivative's repair the routed design, on port
  budgets taken again on the extracted design; the 1200 grade's routed repair
  goes on to the ends within reach. The rev B ECO takes its budgets the same
  way and keeps the flow's 10 ps hold margin, and its clock-net rule compares
  the nets' metal (run record "Sign-off of release 1.4").
- ``make signoff`` judges rev A's flat timing and that of the metal fix's base,
  with bad inputs, and the SLVT share of every level, rev B's top included. CI
  judges coverage.
- The interface and the specification state the allocator's rule, when
  ``ray_beg_ready`` is 0 with slots free, how many ends the unit holds, the
  ``end`` flag of later updates, ``rp_req`` at ``reg_rst_n``, the counters'
  delays, a t of -0.0 sent on as +0.0, and the ID of the release with the
  metal fix.

Verdicts
--------

The partitions and the fixed partitions were signed off by ``make signoff``
at commit 633ac5a, rev B and the fixed rev B at commit 42bf2b5, rev A and the
fixed rev A at commit cbd916c on the layouts of commit 633ac5a, and the grade
by ``make signoff-1200`` at commit 42bf2b5. Every run had
``SIGNOFF_FLAGS=--record`` and eight threads, 2026-12-26 (run record
"Sign-off of release 1.4"). ``ir`` at every top is the ``tool:`` row of
release 1.3; the project's IR check of the hierarchy stands in and passes.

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


Release 1.3
===========

Release 1.3 recovers power. The register files' clock pins drew 143.4 mW of
the block's 180.2 mW on the bench's workload at 1.067 GHz, since both clocks
of every register file ran free (run record "Power breakdown of release
1.2"). Each register file's ``rclk`` and ``wclk`` now pass through a clock
gate of their own in the wrapper, opened by a read or write clock enable that
covers the macro's exact enable (Specification, Clock gating of the register
files). No port sees the change: every transfer keeps its cycle and outcome,
and the locked bench passes unchanged. Both grades, both revisions and the
metal fix carry it; the metal fix is its patch of release 1.2, reconnected by
name on the new base.

Beside the gating:

- The 1.067 GHz top hangs its clock gates' buffers one stage up and evens its
  tree out again once those buffers and the partitions' delay buffers are in.
  The 1.2 GHz top gives a tree buffer whose output slew is over 60 ps at SS the
  largest clock buffer. The skew goal of 80 ps was not met (run record "Clock
  skew across the hierarchy, release 1.3").
- The 1.2 GHz top's three settings of release 1.2 became every level's
  defaults where their causes are general: ``keep_case_trees`` and
  ``join_through_buffers`` in the common settings, ``clock_gate_buffer_up``
  with the release's top settings.
- The flow's procedures were merged (one walk of a port's buffer tree, one net
  filter for the unit groups, one procedure for the any-hit bus's layer range),
  the layout tool's own commands stand behind procedures in
  ``tools/layout_commands.tcl``, and every stage lists the common scripts
  among its inputs, so that a change to one runs the stage again.
- The partitions' limits hold the workload's own power as a goal, and their
  sign-off configurations add 4 mW to each register file for the IR check.

Verdicts
--------

``make signoff`` (the base of both revisions, then the metal fix of every
level) ran on a clean checkout of commit db6bb9c, and ``make signoff-1200`` on
one of commit 74064ce, side by side, with empty build folders, eight threads
and ``SIGNOFF_FLAGS=--record``, on 2026-12-25 (run record "Sign-off of release
1.3"). Both exited 0. Commit 74064ce adds the grade's ``clock_net_slew``; every
1.067 GHz layout built at 74064ce is byte-identical to the signed-off one.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Configuration
     - ``signoff run``
     - Open or failed
   * - ``hitbuf_bank``
     - SIGNOFF PASS
     - none (29 checks pass)
   * - ``hitbuf_anyhit``
     - SIGNOFF PASS
     - none (29 checks pass)
   * - ``hitbuf`` (rev A)
     - SIGNOFF OPEN
     - ``ir``, ``tool:`` (29 checks pass)
   * - ``hitbuf_revb`` (rev B)
     - SIGNOFF OPEN
     - ``ir``, ``tool:`` (30 checks pass)
   * - ``hitbuf_bank_metalfix``
     - SIGNOFF PASS
     - none (30 checks pass, ``frozen`` included)
   * - ``hitbuf_anyhit_metalfix``
     - SIGNOFF PASS
     - none (30 checks pass, ``frozen`` included)
   * - ``hitbuf_metalfix``
     - SIGNOFF OPEN
     - ``ir``, ``tool:`` (30 checks pass, ``frozen`` included)
   * - ``hitbuf_revb_metalfix``
     - SIGNOFF OPEN
     - ``ir``, ``tool:`` (30 checks pass, ``frozen`` included)
   * - ``hitbuf_bank_1200``
     - SIGNOFF PASS
     - none (29 checks pass)
   * - ``hitbuf_anyhit_1200``
     - SIGNOFF PASS
     - none (29 checks pass)
   * - ``hitbuf_1200``
     - SIGNOFF OPEN
     - ``ir``, ``tool:`` (29 checks pass)

Open rows in ``signoff/pending``, all ``tool:``:

- ``hitbuf:ir``, ``hitbuf_revb:ir``, ``hitbuf_metalfix:ir``,
  ``hitbuf_revb_metalfix:ir``, ``hitbuf_1200:ir``. The command draws each
  hardened partition's current at one node of each M6 supply strap under the
  middle M7 band, and reads 2.72% and 2.71% at the release's tops and 2.55%
  and 2.50% at the grade's, against the top's 1.75% (signoff 1.6d, tried
  again in these runs). The project's check of the hierarchy stands in and
  passes: 1.442% and 1.340% on both base revisions, 1.442% and 1.340% on the fixed
  tops, 1.394% and 1.244% at the grade, against 2.5%.

Goals: every partition meets its power goal. Bank 9.75 mW (10.97 mW at
1.2 GHz) against 20.4 mW (22.9 mW); any-hit partition 3.31 mW (3.62 mW)
against 5.7 mW (6.4 mW). The block draws 51.59 mW of its own power at
1.067 GHz and 57.86 mW at 1.2 GHz, against 180.15 mW and 201.85 mW in release
1.2 (run record "Register-file clock gating"). The skew goal of 80 ps is not
met: 98.1 ps (rev B 97.8 ps) and 91.9 ps at SS, against the limit of 100 ps
(run record "Clock skew across the hierarchy, release 1.3").

Every project check passed: flat timing of both revisions (setup +18.0 ps at
SS, hold +10.2 ps at FF, rev B's arrivals within 0.503 ps of rev A's), the
ECO's rules (164 cells added and moved against 941), the IR checks, the
gated clocks' report (worst gate enable +76.2 ps, macro clock slew at most
33.5 ps), spares, kept cells, floorplan (52.44% and 55.37%), scan flush,
four-state runs and the hand-off read-back; at the grade flat timing (setup
+11.6 ps, hold +10.5 ps, skew 91.9 ps, insertion 479.3 ps at SS), IR, SLVT,
floorplan, spares, kept cells, scan flush and hand-off. The 1.067 GHz levels' SLVT share was not measured, base or metal fix: ``make signoff`` had no SLVT step until release 1.4. Every project check of the metal fix passed: flat timing of both fixed revisions (every clock pin within 0.346 ps of the base's), the IR check of both fixed tops, the rerouted-net and abstract checks with their bad inputs, the scan flush and spare check of every fixed level, and the read-back of the fix's hand-off views.

Earlier runs of this release, both stopped or superseded: at commit 6613a14
the any-hit partition's gate-level runs failed on the wrapper's checks before
the first reset (mended in 9046cba); at commit db6bb9c the grade's top failed
sign-off's port skew by 4.4 ps (mended in 74064ce).

What is delivered
-----------------

``make handoff`` writes the base's views of both revisions
(``build/handoff/rev_a``, ``rev_b``), the metal fix's (``rev_a_metalfix``,
``rev_b_metalfix``) and the grade's (``rev_a_1200``), each read back. The
ports, pins, budgets and outlines are release 1.2's; the timing views carry
the gated clock branches, and the power figures are the new ones
(Integration notes).

How to rebuild
--------------

From a clean checkout with ``build/`` empty: ``make rebuild``, which runs
``make signoff`` and ``make signoff-1200`` in turn. ``bash .ci/run`` runs the
landing checks; ``sh tests/regfile_gate/cases.sh`` the gate benches' bad
inputs.

Release 1.2
===========

Release 1.2 gives the block what a production block carries at tape-out, and
its first late change. The base is the released function with spare clusters
at every level of both grades, the revision ``ID[15:8]`` in tie cells, and
the any-hit and bank kind decodes and the csr's kind-3 error enables in kept
modules (Specification, Metal fixes). The metal fix makes the abort of inline
ray queries (DXR ``RayQuery::Abort``, Vulkan ``rayQueryTerminateEXT``): any-hit
response kind 3 on a valid tag ends the ray's search without a commit, is
counted in ``CNT_ABORT`` (0x17) and is no protocol error; ``ID[15:8]`` reads
8'h02. It changes wires and vias alone, at the bank master, the any-hit
partition and the tops of rev A and rev B. It is not built at the 1200 grade.
Ports, pins, budgets and timing targets are unchanged.

The commands that build everything are those of the release's commit (the
README names it); ``make signoff`` builds and signs off the base of both
revisions and then the metal fix of every level, and ``make signoff-1200`` the
grade on the new base.

Verdicts
--------

One commit, 7356d60, was signed off whole: ``make signoff`` (the base of both
revisions, then the metal fix of every level) and ``make signoff-1200`` (the
grade) on two clean checkouts, empty build folders, eight threads,
``SIGNOFF_FLAGS=--record``, 2026-12-25, 10:30 to 13:37 UTC, one sign-off run
at a time (run record "Sign-off of release 1.2"). Both exited 0.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - Configuration
     - ``signoff run``
     - Open or failed
   * - ``hitbuf_bank``
     - SIGNOFF PASS
     - none (29 checks pass)
   * - ``hitbuf_anyhit``
     - SIGNOFF PASS
     - none (29 checks pass)
   * - ``hitbuf`` (rev A)
     - SIGNOFF OPEN
     - ``ir``, ``tool:`` (29 checks pass)
   * - ``hitbuf_revb`` (rev B)
     - SIGNOFF OPEN
     - ``ir``, ``tool:`` (30 checks pass)
   * - ``hitbuf_bank_metalfix``
     - SIGNOFF PASS
     - none (30 checks pass, ``frozen`` included)
   * - ``hitbuf_anyhit_metalfix``
     - SIGNOFF PASS
     - none (30 checks pass, ``frozen`` included)
   * - ``hitbuf_metalfix``
     - SIGNOFF OPEN
     - ``ir``, ``tool:`` (30 checks pass, ``frozen`` included)
   * - ``hitbuf_revb_metalfix``
     - SIGNOFF OPEN
     - ``ir``, ``tool:`` (30 checks pass, ``frozen`` included)
   * - ``hitbuf_bank_1200``
     - SIGNOFF PASS
     - none (29 checks pass)
   * - ``hitbuf_anyhit_1200``
     - SIGNOFF PASS
     - none (29 checks pass)
   * - ``hitbuf_1200``
     - SIGNOFF OPEN
     - ``ir``, ``tool:`` (29 checks pass)

Open rows in ``signoff/pending``, all ``tool:``:

- ``hitbuf:ir``, ``hitbuf_revb:ir``, ``hitbuf_metalfix:ir``,
  ``hitbuf_revb_metalfix:ir``, ``hitbuf_1200:ir``. The command draws each
  hardened partition's current at one node of each M6 supply strap under the
  middle M7 band, and reads about 3.3% on each rail against the top's 1.75%.
  signoff 1.6d was tried again in these runs and reads as before. The project's
  check of the hierarchy stands in and passes: 1.641% and 1.517% on both base
  revisions and on both fixed tops, 1.739% and 1.600% at the grade, against
  2.5%.

Rev B's clock arrival (``make flat-timing-revb``) missed in this release's
first runs: it moved by up to 5.223 ps at SS against rev A's 1 ps rule, with
the coupling to the any-hit bus's repeater chains, which the ECO removes from
the east channel. Two trials with non-default rules on the clock wires left
3.784 ps and 9.534 ps. The third attempt keeps the bus's nets on M2 to M4,
apart from the clock trunk's M6 and M7, from global routing to detailed
routing, and drops that range once routed. Rev B's arrivals now stay within
0.703 ps at SS and 0.366 ps at FF (run record "Rev B's clock arrival against
rev A's"). The ECO script is unchanged.

Every project check passed: the IR checks, flat timing of both revisions
(setup +12.9 ps at SS, hold +7.4 ps at FF, skew 91.9 ps, insertion 505.8 ps
at SS, rev B's arrivals within 1 ps of rev A's), the ECO's rules (219 cells
added and moved against 989), the spare and kept-cell checks,
floorplan and chains (52.38% and 55.31% starting utilization), the scan flush
with the spare flops in the chains, four-state runs, and the hand-off
read-back of both revisions, of the fix and of the grade. The 1.067 GHz
levels' SLVT share was not measured: ``make signoff`` had no SLVT step until
release 1.4. Every project check of the metal fix passed: flat timing of both fixed revisions against the
base's (every clock pin within 0.047 ps), the IR check of both fixed tops,
the rerouted-net and abstract checks with their bad inputs, the scan flush and
spare check of every fixed level, and the read-back of the fix's hand-off
views. Every project check of the grade passed: flat timing (setup +4.9 ps,
hold +10.4 ps, skew 93.7 ps, insertion 493.7 ps at SS), IR, floorplan, SLVT
share, scan flush, spares, kept cells and hand-off.

The grade's top was laid out again with three settings of its own, which
closed its slew, skew and channel misses of the first run of this release
(run record "The 1200 grade's top: scan enable slew, channel gates and gated
skew"). The grade's layouts of commit 7356d60 are byte-identical to those of
commit e43c1f0, and the partitions' of the release to those of the first
run; the release's top changed with the bus's layers.

What is delivered
-----------------

``make handoff`` writes the base's views of both revisions
(``build/handoff/rev_a``, ``rev_b``), the metal fix's
(``rev_a_metalfix``, ``rev_b_metalfix``) and the grade's (``rev_a_1200``):
GDS, LEF, Liberty at SS and FF and an estimated TT, netlists, SPEF per corner,
SDC per mode and the pin order, each read back. The integration notes say
which database an SoC takes and how its driver tells the base from the fix by
``ID[15:8]``.

How to rebuild
--------------

From a clean checkout with ``build/`` empty: ``make rebuild``, which runs
``make signoff`` (base and metal fix, with their hand-off views) and
``make signoff-1200`` (the grade, with its hand-off views) in turn. ``bash .ci/run``
runs the landing checks, the metal fix's copy and bench included.

Release 1.1
===========

Release 1.1 adds the 1200 speed grade: the released RTL laid out again for a
1.2 GHz ``clk`` (833 ps), with the base revision's pins and the same outline,
partitions' outlines, macros and scan chains. Release 1.0 is unchanged. Both
are built by commands of commit 43cf8b9; the grade was signed off at commit
c49894e, whose grade flow is the same.

Verdicts of the 1200 grade
--------------------------

One ``make signoff-1200`` on a clean checkout of commit c49894e, with an
empty build folder, gave these verdicts (run of 2026-12-24, grade's flow
17:03 to 17:17 UTC, sign-off 17:58 to 18:46 UTC, eight threads,
``SIGNOFF_FLAGS=--record``):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - ``signoff run``
     - Open
   * - ``hitbuf_bank_1200``
     - SIGNOFF PASS
     - none (29 checks pass)
   * - ``hitbuf_anyhit_1200``
     - SIGNOFF PASS
     - none (29 checks pass)
   * - ``hitbuf_1200``
     - SIGNOFF OPEN
     - ``ir`` (29 checks pass)

The one open row is in ``signoff/pending``:

- ``hitbuf_1200:ir``. Reason: ``tool:``. The command draws each hardened
  partition's current at one node of each of its M6 supply straps, under the
  middle M7 band, as at release 1.0, and reads 3.33% on VDD and 3.27% on VSS
  against the top's 1.75%. The project's check ``make ir-share-1200`` stands
  in and passes: the bank 0.619% and 0.681% (its own sign-off, fed at the
  landings), the top 1.120% and 0.920%, their sums 1.739% and 1.601% against
  2.5%.

Every project check of the grade passed in the same run: flat timing of its
hierarchy at SS and FF in both modes (setup +12.1 ps, hold +10.0 ps, skew
65.7 ps, insertion 505.1 ps), the IR check of the hierarchy, the floorplan and
chain checks, the SLVT share at every level, the gate-level scan flush, and
the read-back of the grade's hand-off views.

The release's ``make signoff`` on the same checkout of commit c49894e gave
release 1.0's verdicts for ``hitbuf_bank``, ``hitbuf_anyhit`` (both SIGNOFF
PASS, 30 checks with ``record`` passing) and ``hitbuf`` (SIGNOFF OPEN on
``ir``), but ``hitbuf_revb`` failed drc and lvs: the ECO's finish script
stopped on a variable of the grade's flow before writing rev B's GDS. Commit
43cf8b9 fixes it; the grade's flow at that commit gives the same 39 layout and
view files byte for byte (run record "Sign-off of the 1200 grade").
The release's ``make signoff`` then ran on a clean checkout of commit 43cf8b9
(flow 19:49, sign-off to 21:14 UTC, eight threads) and exited 0 with release
1.0's verdicts: ``hitbuf_bank`` and ``hitbuf_anyhit`` SIGNOFF PASS (30 checks
each), ``hitbuf`` SIGNOFF OPEN on ``ir`` (30 checks pass) and ``hitbuf_revb``
SIGNOFF OPEN on ``ir`` (31 checks pass). ``record`` passed at every level, so
every recorded figure is within 2% of release 1.0's. Every project check
passed: the IR sums 1.641% and 1.527% (rev A) and 1.631% and 1.527% (rev B),
flat skew 66.8 ps at SS and 37.8 ps at FF, 158 cells moved by the ECO, and the
hand-off views of both revisions read back. ``make signoff-1200`` on the same checkout of commit 43cf8b9 then gave hitbuf_bank_1200 and hitbuf_anyhit_1200 SIGNOFF PASS (30 checks each, record passing) and hitbuf_1200 SIGNOFF OPEN on its ir row alone (30 checks pass).

What is delivered
-----------------

``make handoff`` also writes the grade's views into
``build/handoff/rev_a_1200``: GDS, LEF, Liberty at SS and FF (libraries
``hitbuf_rev_a_1200_SS`` and ``_FF``) and an estimated TT, the netlists, SPEF
per corner, SDC per mode at 833 ps, and the pin order. The cells keep their
names, so the grade's views replace rev A's; one library holds one grade. The
integration notes say when to use which grade.

Known limits
------------

- The ECO (rev B) is not built or signed off at the 1200 grade.
- Timing through the register files, and the whole TT model, rest on the
  register file's typical view and are estimates.
- The grade's any-hit partition closes at +16.8 ps in sign-off; in the flow's
  own timing it ends at +0.2 ps.
- The grade's bank has wider M6 supply straps, and its global route counts more
  edges over the reduced capacity, all with free tracks; detailed routing is
  clean.

Rebuild
-------

From a clean checkout, with ``build`` an empty folder or a link to one::

   make signoff-1200     # the 1200 grade, about 60 minutes on eight threads
   make signoff          # release 1.0, about 85 minutes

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
