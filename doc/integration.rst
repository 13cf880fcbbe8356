===============================
etrog-hitbuf integration notes
===============================

These notes are for placing ``hitbuf`` in a shader core. The ports, the
transfers and the registers are given in the interface specification, and the
budgets and the floorplan in the specification.

The block is not signed off. The Status section of the project README gives
the open items of each level and of rev B.

Revisions
=========

Two revisions are delivered, because the shader core's revised floorplan is
not yet approved. Rev A has the any-hit bus on the north edge. Rev B, the
ECO, has it on the east edge, in the same order, and is timed with the raised
input delays of the candidate ports and the any-hit responses. Everything
else is the same: the outline, the other pins, the clock tree, both
partitions, the function and the registers. Rev B's netlist is proved
equivalent to the frozen RTL.

Rev B is used once the shader core's revised floorplan is approved, and
rev A until then. The two must not be mixed. Each revision's abstract,
timing models, constraints and pin order belong to its own layout, and rev
B's are written from the ECO's database.

Speed grades
============

Two speed grades of the base revision are delivered. The 1.067 GHz release
(``clk`` at 937 ps) is the block as first signed off, in rev A and rev B. The
1200 grade (``clk`` at 833 ps) is the same RTL laid out again for the
LPDDR5X-9600 command clock, with the same outline, pins, partitions' outlines,
macros and scan chains as rev A. A core that runs ``clk`` at 1.2 GHz uses the
1200 grade, and one at 1.067 GHz or slower uses the release.

The grade's views keep the release's cell names (``hitbuf``, ``hitbuf_bank``,
``hitbuf_anyhit``), so they drop in for rev A's. Each grade's views stand in a
folder of their own, and a library holds one grade at a time. The two grades
must not be mixed in one core's timing.

The ECO (rev B) is not built at the 1200 grade. The grade's top was laid out
under the ECO's delays, so the same ECO script could later be applied to it
with no new flop, but no rev B views exist at this grade and none is signed
off.

The port budgets of the 1200 grade are the release's in picoseconds, since the
shader core's flops and wires outside the block are unchanged. Inside the
block a port path therefore has 104 ps less than at the release.

================= =========== ===========
Interface         1.067 GHz   1200 grade
================= =========== ===========
candidates        375 ps      375 ps
ray begin, end    375 ps      375 ps
distance updates  375 ps      375 ps
any-hit requests  420 ps      420 ps
any-hit responses 375 ps      375 ps
return            330 ps      330 ps
register port     4.0 ns      4.0 ns
reset             375 ps      333 ps
scan, ``func``    94 ps       83 ps
================= =========== ===========

The reset and the scan ports in ``func`` take a share of the period (40% and
10%), so their figures follow it.

``clk`` has 833 ps in the grade's ``func`` mode and 10 ns in ``shift``;
``reg_clk``, the uncertainties and the derates are the release's. The clock
insertion delay of the grade, from ``make flat-timing-1200`` in
``make signoff-1200`` on a clean checkout of commit 74064ce (release 1.3):

========== ======= ================== ================ ============= ==========
Grade      Corner  Registers (ps)     With derates     Insertion     Skew
                                      (ps)             (limit 595)   (limit 100)
========== ======= ================== ================ ============= ==========
1200       SS      387.4 to 479.3     368.0 to 503.3   479.3 ps      91.9 ps
1200       FF      203.0 to 261.8     192.8 to 274.9   261.8 ps      58.8 ps
========== ======= ================== ================ ============= ==========

Each register file's clock pins sit behind a clock gate and a buffer of their
own; these branches are part of the figures above.

``make handoff`` writes the grade's views into ``build/handoff/rev_a_1200``,
from the grade's layouts in ``build/flow_1200``, with the same files as rev A
(below). The timing models are libraries ``hitbuf_rev_a_1200_SS``, ``_FF``
and ``_TT`` (an estimate), and the constraints hold the grade's 833 ps. In that
run every view was read back and passed.

Each level's power on the bench's workload at TT, from the sign-off runs of
release 1.3 (commit db6bb9c at 1.067 GHz, commit 74064ce at 1.2 GHz), as
internal, switching and leakage power, without the register files' IR
allowance; release 1.2's in brackets:

================= =================== =================== =====
Level             1.067 GHz           1200 grade          ratio
================= =================== =================== =====
``hitbuf_bank``   9.75 mW (40.77)     10.97 mW (45.70)    1.12
``hitbuf_anyhit`` 3.31 mW (7.55)      3.62 mW (8.56)      1.09
block             51.59 mW (180.15)   57.86 mW (201.85)   1.12
================= =================== =================== =====

The block counts the top's own cells, four banks and the any-hit partition,
each at its own run's power. With the IR allowance of 4 mW on each register
file, sign-off's ``power_mw`` reads 151.59 mW and 157.86 mW for the block.
The register files count at their Liberty power, so these are estimates of
that kind (run records "Register-file clock gating", "Power breakdown of
release 1.2").

Metal fix
=========

Release 1.2 delivers a base and one metal fix of it, each in rev A and rev B
(Specification, Metal fixes). The base is the released function with spare
cells and kept decodes laid out at every level. The metal fix adds the abort
of inline ray queries: any-hit response kind 3 on a valid tag ends the ray's
search without a commit, where the base takes it as a protocol error
(interface specification, Any-hit requests and responses).

================================ =================== ===================
What                             Base                Metal fix
================================ =================== ===================
``ID[15:8]``                     8'h01               8'h02
kind 3 on a valid tag            protocol error,     abort, counted in
                                 code 5              ``CNT_ABORT``
register 0x17                    ``CNT_RSP_ERROR``   ``CNT_ABORT``
kind 3 on a stale tag            code 4              code 4
ports, pins, budgets, timing     as released         the same
cells and their places, fill     the base's          the base's
================================ =================== ===================

An SoC that has taped out with the base takes the metal fix's layouts in a
metal-only change: the fix keeps every cell of the base where it was, fill
included, and changes only wires and vias of the nets it touches. An SoC
that has not yet taped out takes the metal fix's views whole. An SoC keeps the
base only where its shader core never issues kind 3.

The metal fix's views stand in folders of their own, ``rev_a_metalfix`` and
``rev_b_metalfix``, beside ``rev_a`` and ``rev_b``, with the same cell names.
Its abstracts and pins are the base's. Its timing views differ from the
base's only by the rerouted nets. A library holds the base or the fix, never
both.

The driver reads ``ID`` and takes bits 15:8 as the revision of the function:
8'h01 treats kind 3 as an error that the shader core must not send, and 8'h02
lets the shader core send kind 3 for ``RayQuery::Abort`` and
``rayQueryTerminateEXT``.

The metal fix is not built at the 1200 grade. That grade's base carries the
same spares and kept decodes, so the same fix can be made there later.

Derivative r32
==============

The derivative r32 is the same block with 32 rays per bank, for a GPU that
needs fewer rays in flight (Specification, Derivative r32). It has the
release's rev A pins, edges, port budgets, modes, clocks and resets at
1.067 GHz, so a shader core wired for rev A takes it without change at its
ports. Rev B, the metal fix and the 1200 grade are not built for it.

================================ ========================= =========================
What                             Release (rev A)           Derivative r32
================================ ========================= =========================
rays in flight                   256, 64 a bank            128, 32 a bank
slots offered on ``ray_beg_id``  0 to 63                   0 to 31
``CTRL`` after ``rst_n``         32'h0040_0001             32'h0020_0001
``ID``                           32'h4842_0140 (base),     32'h4842_0120
                                 32'h4842_0240 (metal fix)
register files                   25 ``fakeregfile_128x64`` 24 ``fakeregfile_64x64``
                                                           and 1 ``fakeregfile_128x64``
bank configuration               ``hitbuf_bank``           ``hitbuf_bank_r32``
any-hit partition                ``hitbuf_anyhit``         the release's, signed off
                                                           again as
                                                           ``hitbuf_anyhit_r32``
top configuration                ``hitbuf``                ``hitbuf_r32``
================================ ========================= =========================

The RTL is the release's with the define ``RAYS_PER_BANK=32``. A simulation
of the block at 32 rays needs that define on every file, the bench's
included, and the 64-word register file's model beside the 128-word one. The
modules and the cells of the views keep their names (``hitbuf``,
``hitbuf_bank``, ``hitbuf_anyhit``), so the derivative's views stand in a
folder of their own, and a library holds the release or the derivative,
never both. Its any-hit partition is the release's own layout and views.

The driver reads ``ID[7:0]`` for the rays per bank, and a ``CTRL.RAY_LIMIT``
above it is clamped to it. Traversal uses only the IDs that it received on
``ray_beg_id``. A candidate or an end that names slot 32 to 63 is dropped as
a protocol error and changes no ray.

Each ``fakeregfile_64x64`` is taken at no less than 4 mW for static IR drop,
as the release's register files are. Its typical-only model is the
128-word macro's in every timing and power table, so the same caution about
estimates applies, and the real register file's views replace it before the
chip is timed.

Port budgets
============

Each budget is the external delay at the port. It binds both directions of
its interface, so the ready output of an input interface carries the same
delay as its valid. The specification derives them (section Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Interface
     - Ports
     - Rev A
     - Rev B
   * - candidates
     - ``cand*_valid`` and ``cand*_hit`` in, ``cand*_ready`` out
     - 375 ps
     - 469 ps
   * - ray begin and end
     - ``ray_beg_*``, ``ray_end_*``
     - 375 ps
     - 375 ps
   * - distance updates
     - ``dupd*`` out
     - 375 ps
     - 375 ps
   * - any-hit requests
     - ``ah_req_valid`` and ``ah_req_data`` out, ``ah_req_ready`` in
     - 420 ps
     - 420 ps
   * - any-hit responses
     - ``ah_rsp_valid``, ``ah_rsp_tag`` and ``ah_rsp_kind`` in,
       ``ah_rsp_ready`` out
     - 375 ps
     - 515 ps
   * - return
     - ``ret_valid`` and ``ret_data`` out, ``ret_ready`` in
     - 330 ps
     - 330 ps
   * - register port
     - ``rp_*`` and ``reg_rst_n``, on ``reg_clk``
     - 4.0 ns
     - 4.0 ns
   * - reset
     - ``rst_n`` in
     - 40% of the ``clk`` period
     - the same
   * - scan
     - ``scan_in`` in, ``scan_out`` out
     - 10% of the period in ``func``, 40% in ``shift``
     - the same

``clk`` has a period of 937 ps in the ``func`` mode and 10 ns in the
``shift`` mode. ``reg_clk`` has 10 ns in both. Setup uncertainty is 28 ps and
hold uncertainty 8 ps. Cells and nets take 5% derates, early and late, and the
register file macro takes 10%.

The delays count from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The hand-off constraints therefore give each port delay
a ``-reference_pin``, the clock pin of the register whose arrival is nearest
that mean. It is ``u_xbar.g_store[6].hit[102]$_DFF_P_/CLK`` in both revisions
and both modes. A core that times the block from its timing model must meet
the same budgets at the block's pins, with the drivers and loads that the
block was timed with (``BUFx4_ASAP7_75t_R`` and 10 fF).

Clocks and resets
=================

================= ====================================================
Input             What to supply
================= ====================================================
``clk``           937 ps in ``func``, 10 ns in ``shift``
``reg_clk``       10 ns, asynchronous to ``clk``
``rst_n``         active low, synchronous to ``clk``
``reg_rst_n``     active low, synchronous to ``reg_clk``
``scan_en``       0 in functional mode, 1 in scan shift
================= ====================================================

The resets may be applied alone or together, in any order, and each must
stay low for at least its minimum length in the specification.

The clock insertion delay below runs from the ``clk`` pin to each register's
clock pin, flops and register files in every partition included. It was
measured by ``make flat-timing-revb`` in ``make signoff`` on a clean
checkout of commit db6bb9c (release 1.3), which times both revisions flat,
with every level's routed netlist and parasitics.

========== ======= ================== ================ ============= ==========
Revision   Corner  Registers (ps)     With derates     Insertion     Skew
                                      (ps)             (limit 595)   (limit 100)
========== ======= ================== ================ ============= ==========
rev A      SS      393.6 to 491.7     374.0 to 516.3   491.7 ps      98.1 ps
rev A      FF      204.2 to 262.6     194.0 to 275.7   262.6 ps      58.4 ps
rev B      SS      393.9 to 491.7     374.2 to 516.3   491.7 ps      97.8 ps
rev B      FF      204.2 to 262.7     194.0 to 275.9   262.7 ps      58.6 ps
========== ======= ================== ================ ============= ==========

The ECO left the clock tree as it was. The same run compared every clock
pin's arrival between the revisions, and the largest difference was 0.503 ps
at SS and 0.280 ps at FF, against 1 ps. The timing models carry the tree's delay in their
arcs, so a core timed with them needs no separate latency for the block.
Each register file's clock pins sit behind a clock gate and a buffer of their
own; these branches are part of the figures above.

Views
=====

``make handoff`` writes each revision into a folder of its own,
``build/handoff/rev_a`` and ``build/handoff/rev_b``, and then reads every
view back. Neither layout is rebuilt. Rev A is taken from the routed top in
``build/flow/hitbuf`` and rev B from ``$(ECO_DIR)`` (``build/eco`` by
default), with the partitions from ``build/flow`` in both. A file
``sources.txt`` in each folder lists every file that was read, with its
SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Content
   * - ``hitbuf.gds``
     - The flow's merged layout, copied. The top cell ``hitbuf`` holds the
       kit's standard cells, four placements of ``hitbuf_bank`` and one of
       ``hitbuf_anyhit``, each with its own routed layout.
       ``fakeregfile_128x64`` is placed 25 times (six in each bank, one in the
       any-hit partition) as an empty cell, since the kit has no layout for
       the register file. The real macro's layout must replace it.
   * - ``hitbuf.lef``
     - The abstract: size, every pin with its layer and shape, the supply
       pins ``VDD`` and ``VSS`` as 34 M9 straps each, and obstructions on M1
       to M6, M8 and M9 over the whole die and on M7 between the shader
       core's bands.
   * - ``hitbuf_SS.lib``, ``hitbuf_FF.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), libraries
       ``hitbuf_rev_a_SS`` and so on, cell ``hitbuf``.
   * - ``hitbuf_TT.lib``
     - Timing model at TT (0.70 V, 25 C). It is an estimate and says so in
       its first line and its ``comment`` attribute.
   * - ``hitbuf.v``, ``hitbuf_bank.v``, ``hitbuf_anyhit.v``
     - The routed netlists of the three levels, scan chains stitched, fill
       and tap cells included. The register file is instantiated as
       ``fakeregfile_128x64``.
   * - ``hitbuf_SS.spef``, ``hitbuf_FF.spef``, and the same for
       ``hitbuf_bank`` and ``hitbuf_anyhit``
     - Parasitics of each level at each corner.
   * - ``hitbuf_func.sdc``, ``hitbuf_shift.sdc``
     - The revision's constraints in each mode, as the timer holds them on
       the final database. They need none of the project's scripts.
   * - ``hitbuf_pins.csv``
     - The pin order: each signal pin's edge, offset along the edge, name,
       direction, layer and the centre of its shape, in um from the die's
       lower-left corner. Rows run north, east, south, west, and along each
       edge by offset (west to east on north and south, south to north on
       east and west).
   * - ``checks.txt``
     - The read-back results of the run.

How the views are written
-------------------------

Each timing model is written in a layout session of its own, with only that
corner's libraries and the partitions' views of that corner loaded. With
several corners in one session the fast model takes the slow clock-to-output.
The model's constraints are the revision's own in the ``func`` mode with
every ``set_driving_cell`` left out, the file that rev B's constraints source
included. A driving cell on the clock port would count its delay into every
arc. The writer warns that it leaves out path exceptions with ``-through`` or
``-to``, so arcs near the ``clk`` to ``reg_clk`` crossings may be tighter in
the model than in the block.

The abstract writer obstructs every layer in use over the whole die, M7
included. That would keep the shader core's bus out of its bands, so the M7
obstruction is cut to the columns between the database's band obstructions.

The constraints are written by the timer in its compatible form, because its
usual form leaves out ``set_case_analysis`` on ``scan_en``.

The kit's extraction rules hold one process corner, so the SS and FF
parasitics have the same total capacitance on every net. A few nets split it
differently among their nodes from one extraction to the next.

Figures of the views
--------------------

From ``make handoff`` at commit 732eb67 on 2026-12-24, with rev A from the
routed top in place and rev B from ``make eco`` at commit c23dc86 (its DEF,
netlist and GDS are byte for byte those in ``build/eco`` that day). A run with
``build/eco`` itself gave the same read-back. The run took 87 s on two cores,
both revisions and the read-back included, and a later run of the same
scripts 98 s.

========================= ======================== ========================
Figure                    Rev A                    Rev B
========================= ======================== ========================
die                       198.882 x 298.350 um     198.882 x 298.350 um
signal pins               1192                     1192
north edge                158                      0
east edge                 138                      296
south edge                124                      124
west edge                 772                      772
M7 pins                   69, north edge           none
GDS size                  101.2 MB                 100.7 MB
========================= ======================== ========================

The pins by interface, from the two pin orders:

.. list-table::
   :header-rows: 1
   :widths: 16 8 24 10 24 10

   * - Interface
     - Pins
     - Rev A edge, offset (um)
     - Layers
     - Rev B edge, offset (um)
     - Layers
   * - ``dupd3``
     - 42
     - west, 11.4 to 58.4
     - M4
     - the same
     -
   * - ``dupd2``
     - 42
     - west, 71.0 to 117.9
     - M4
     - the same
     -
   * - ``cand0``
     - 138
     - west, 119.1 to 132.7
     - M4, M6
     - the same
     -
   * - ``cand1``
     - 138
     - west, 132.8 to 146.5
     - M4, M6
     - the same
     -
   * - ``cand2``
     - 138
     - west, 146.6 to 160.2
     - M4, M6
     - the same
     -
   * - ``cand3``
     - 138
     - west, 160.3 to 174.0
     - M4, M6
     - the same
     -
   * - ``ray_beg``
     - 42
     - west, 174.1 to 178.2
     - M4, M6
     - the same
     -
   * - ``ray_end``
     - 10
     - west, 178.3 to 179.2
     - M4, M6
     - the same
     -
   * - ``dupd1``
     - 42
     - west, 179.1 to 226.1
     - M4, M6
     - the same
     -
   * - ``dupd0``
     - 42
     - west, 238.7 to 285.6
     - M4, M6
     - the same
     -
   * - ``ah_req``
     - 146
     - north, 178.8 to 196.8
     - M5, M7
     - east, 167.6 to 178.1
     - M4, M6
   * - ``ah_rsp``
     - 12
     - north, 196.9 to 198.2
     - M5, M7
     - east, 178.3 to 179.0
     - M4, M6
   * - ``ret``
     - 138
     - east, 130.6 to 167.5
     - M4, M6
     - the same
     -
   * - clocks and resets
     - 4
     - south, 49.7 to 52.1
     - M5
     - the same
     -
   * - ``rp``
     - 75
     - south, 52.9 to 112.2
     - M5
     - the same
     -
   * - scan
     - 45
     - south, 113.1 to 148.3
     - M5
     - the same
     -

Read-back
---------

``make handoff`` ends with ``make handoff-check``, which reads each view with
the tool that will use it and prints one line per view. It fails on any
mismatch, and on a check that cannot run or prints no verdict.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Check
   * - abstract
     - The layout tool reads it. The cell's size is the DEF's die, every pin
       has the DEF's direction, use, layer and shape, and M7 is obstructed
       over exactly the plan's four columns between the bands.
   * - timing models
     - The timer reads each model in a session of its own. The one cell
       ``hitbuf`` has the abstract's signal pins and the netlist's ports,
       with their directions. The TT model says that it is an estimate.
   * - constraints
     - The timer reads each mode's file on the hand-off netlists. The clock
       periods, ``scan_en`` held at 0 or 1, and the external delay of one
       port of every interface match the revision's budgets.
   * - netlists
     - The timer links the three levels' netlists for the two checks below.
   * - parasitics
     - The timer reads each corner's files, each partition's under each of
       its five placements. Every driver whose net has a load is annotated.
       45 drivers without a load (unused register file outputs among them)
       have no parasitics.
   * - pin order
     - Every signal pin of the DEF is listed once, on its edge and layer, at
       its position, and the rows are in order.
   * - GDS
     - KLayout reads it. ``hitbuf`` is the one top cell, its extent is the
       abstract's size, the partitions and register files are placed as
       counted above, no cell but ``fakeregfile_128x64`` is empty, and every
       row of the pin order has its label and pin shape on its layer at its
       position.

Every check passed on both revisions in the run above. ``make
handoff-cases`` holds the checks to six bad copies of the rev A views that
``make handoff`` last wrote, and each was caught after that run: a pin moved 1.152 um along its edge in the pin order
and in the abstract, a pin renamed in the SS model, the abstract with M7
obstructed over the whole die, the top's SS parasitics without one loaded
net, and the ``func`` constraints with rev B's candidate delay on
``cand0_valid``.

The checks above do not judge the layout itself. In the same ``make
signoff`` run, sign-off's drc and lvs passed on both revisions' GDS
(``hitbuf`` and ``hitbuf_revb``).

The register file's typical-only model
======================================

The register file ``fakeregfile_128x64`` has one Liberty view, at the
typical corner. Every level reads it at SS, FF and TT alike, with a 10%
derate at every corner. The following rest on it and are estimates:

- every arc of the SS and FF models whose path starts or ends at a register
  file, and every sign-off figure of such a path;
- the whole TT model, which also rests on the partitions' TT views and is
  timed at no sign-off corner;
- the register file's pin capacitance and clock-pin load, which enter the
  partitions' clock trees and so the insertion delay above.

The GDS has no layout of the register file, and nothing in the hand-off
stands for its area, density or supply current but its abstract and the
4 mW per macro of the static IR-drop rule (Power).

Scan
====

The block has 22 full-scan chains, each inside one level and one clock and
at most 1,600 flops long. The chain number is the bit of ``scan_in`` and
``scan_out``.

========= ============================ ===========
Chains    Level                        Clock
========= ============================ ===========
0 to 2    top                          ``clk``
3         top                          ``reg_clk``
4 to 7    ``u_bank0``                  ``clk``
8 to 11   ``u_bank1``                  ``clk``
12 to 15  ``u_bank2``                  ``clk``
16 to 19  ``u_bank3``                  ``clk``
20 to 21  ``u_anyhit``                 ``clk``
========= ============================ ===========

``scan_en`` is buffered inside the block. Macro enables are off while it is
1, so the memories keep their contents through shift but are not tested by
the chains. A reset must precede functional use after shift.

Routing and the M7 reservation
==============================

The block routes signals on M1 to M7 and leaves three vertical M7 bands
empty for the shader core's L1-to-texture return bus. Each band runs the full
height and is one ninth of the die's width. On the 198.882 um die they span
22.099 to 44.197 um, 88.392 to 110.490 um and 154.685 to 176.783 um from the
west edge, as the layout database holds them. The abstract leaves M7 open over
the bands and obstructs M1 to M6 under them. No M7 pin of either revision lies
in a band.

Power
=====

M8 and M9 carry the block's grid. The abstract gives ``VDD`` and ``VSS`` as
M9 straps over the full height of the die. The static IR-drop limit is 2.5% of
the supply per rail, shared between the levels, with each SRAM taken at no
less than 4 mW. The specification gives the bump plan and the shares (section
Power grid and IR drop).

From release 1.3 the register files' clocks are gated, so a register file can
draw less than 4 mW on the workload. Each partition's sign-off therefore adds
4 mW to each register file's own power for static IR drop, at both grades and
on the metal fix. The top holds no register file and takes each partition at
its own run's power, allowance included, and so does the project's IR check
of the hierarchy. The workload power figures of release 1.3 leave the
allowance out (Speed grades).

What the integrator must guarantee
==================================

- ``rst_n`` and ``reg_rst_n`` each stay low for at least their minimum length.
- Traversal sends a ray's candidates and its end no earlier than the cycle
  after the ray's begin, and its end no earlier than the transfer of its last
  candidate.
- Traversal takes every distance update, since the update ports have no
  ready.
- The shader answers every any-hit request exactly once, after its transfer.
- The shader discards every request that ``rst_n`` cancels, and presents no
  response to any of them after ``rst_n`` is released.
- The register port's requester follows the four-phase handshake and starts
  with ``rp_req`` low after ``reg_rst_n``.
- The core meets the port budgets of the delivered revision at the block's
  pins.
- The register file's real layout and timing views replace
  ``fakeregfile_128x64`` before the chip is timed or verified.
