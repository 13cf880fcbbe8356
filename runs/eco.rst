Rev B ECO on the routed top
===========================

The sections below record the ECO's development runs on the layouts before the
finish-order fix (commits 740e5c6 to 1ac962a). On the released layouts, ``make
signoff`` on a clean checkout of commit 4025beb ran the same script: 0 cells
added and 158 moved against a limit of 940 (3% of 31,338), 501 repeaters
removed, 1 resized, no flop added; rev B's sign-off was SIGNOFF OPEN with
``ir`` alone open (a ``tool:`` row), setup +62.6 ps and hold +6.0 ps; the ECO
rules, flat timing against rev A (every clock pin within 0.202 ps) and
equivalence passed.

``make eco`` takes a copy of the routed rev A top (``build/flow/hitbuf/route.odb``) and
writes rev B to ``build/eco/``: ``final.def``, ``final.gds``, ``final.v`` and
``final.spef``. The rev A build is not touched. The partitions' databases and the clock
tree are the frozen ones. The run took 39 s on three cores: 16 s to move the ports and
route, 14 s to repair and route, 9 s to fill and write. On two cores it took between 35 s
and 56 s. Runs on two and three cores gave byte-identical DEF and netlist. Each stage lists
the files it read, with their SHA-256, in ``reports/inputs.sha256``, for the ECO checks
below.

What moved
----------

The 158 any-hit bus ports (``ah_req_*`` and ``ah_rsp_*``) moved from the north edge to the
east edge, in the same order.

=========== ======================== ===================== ========
revision    edge                     span                  layers
=========== ======================== ===================== ========
rev A       north, west to east      x 178.8 to 198.2 um   M5, M7
rev B       east, south to north     y 167.6 to 179.0 um   M4, M6
=========== ======================== ===================== ========

The rev B span is the channel between the any-hit partition's top edge and bank 1. The
floorplan check of the pins passes on the ECO's DEF with ``PIN_REVISION=B`` (1192 ports
placed, 0 on another edge).

In rev A each port had a buffer beside it and a chain of 2 to 7 buffers up to the any-hit
partition's north pins, 130 um below. The chains would now run north and back, so their
376 repeaters were removed. The 158 port buffers moved beside their new ports, and other
cells were locked while they were legalised. The wires of the port nets and of the port
buffers' other nets were destroyed, then routed again by incremental global routing and
detailed routing. Sign-off counts 1031 nets rerouted.

Repair
------

Setup needed no repair. Hold was repaired to zero slack rather than the flow's 10 ps,
because a margin would have put hold cells across the whole top. The repair still padded
narrow hold ends with 92 hold cells and resized 18 cells. No flop was added.

=============================== =======
cells (fill and taps aside)     count
=============================== =======
top instances at the start      29,299
added                           92
moved                           159
resized                         18
removed                         376
added and moved                 251
limit, 3% of the start          878
=============================== =======

The top has 29,010 cells after the ECO, against 29,294. Cell area is 4154.2 um2, against
4194.0. SLVT is 3.5% of cells.

Whole sign-off of rev B
-----------------------

``make eco ECO_AFTER=`` (THREADS=2 on two cores) ran on commit 740e5c6 and gave ``final.def``
and ``final.gds`` with SHA-256 prefixes 66afccb16dc5 and 6a7be8cb7c1d. Then:

.. code-block:: text

   flock /var/cache/etrog-hitbuf/whole-signoff.lock taskset -c 0-5 \
     signoff run signoff/hitbuf_revb.toml -j 6 --out build/signoff/hitbuf_revb

It ran from 03:31 to 04:10 UTC on 2026-12-24. The ECO of commit c23dc86, which adds the
input lists, later wrote the same bytes (``final.def``, ``final.gds``, ``final.v`` and
``final.spef`` compared by content, and the first two against the run's own list of inputs).
The bench was edited in the work tree while the run went on (commits 42812a9 and ce59ad0),
so bench, coverage and mutant figures rest on the bench as the run read it, which is not one
commit.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 966 s
           fail drop/VDD: 3.2759 % (at most 1.75), 22.9 mV at u_bank3 (99.441, 34.916)
           fail drop/VSS: 3.2607 % (at most 1.75), 22.8 mV at u_bank0 (99.441, 261.796)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hitbuf_revb: run once with --record, and commit it
   SIGNOFF FAIL hitbuf_revb (not signed off): 30 passed; failed: ir, record; not applicable: antenna, faults

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - check
     - result
     - figures
   * - frozen
     - pass
     - outline, clock_tree, logic, ports: 0 changes; 92 cells added, 159 moved, 18 resized, 376 removed, 1031 nets rerouted
   * - equiv, rtl
     - pass
     - netlist equal to the synthesized one and to the RTL, with ``scan_en`` at 0
   * - bench
     - pass
     - 14 of 14 items; 4.00 candidates and commits per cycle, distance update in 6 cycles
   * - coverage
     - pass
     - lines and branches 100%
   * - mutants
     - pass
     - 28 of 30, control 20 of 20
   * - gatesim
     - pass
     - 20 of 20
   * - slack
     - pass
     - 36 of 36 (table below)
   * - clocks
     - pass
     - port skew at SS 31.3 ps (limit 46.9 ps), clock slew at TT 26.0 ps
   * - electrical
     - pass
     - 13 of 13
   * - sdc, constrained, exceptions
     - pass
     - 21, 19 and 3 items
   * - routing
     - pass
     - 0 rule violations, 0 opens, 0 shorts
   * - drc
     - pass
     - 0 violations; 192,831 markers in the 14 rules that stock blocks break too
   * - lvs
     - pass
     - 0 of 31,416 nets open, 0 shorts, labels on all 1194 ports
   * - grid, placement, macros, power
     - pass
     - 179.05 mW on the workload
   * - levels
     - pass
     - both partitions' runs say PASS on this GDS and RTL
   * - goals
     - pass
     - 6 of 6, die 59,336 um2
   * - ir
     - fail
     - 3.2759% on VDD, 3.2607% on VSS, against 1.75%
   * - record
     - error
     - no row for ``hitbuf_revb`` in ``runs/signoff.csv``

The ir figures equal rev A's (3.2759% and 3.2607% at the same two nodes). The ECO leaves the
power grid, the bump points and the partitions as they are, so rev A's cause holds, as the run
record "Top IR drop under the middle M7 band" gives it. Rev A's ir stands in
``signoff/pending``; rev B has no row there yet.

The record check compares a run's figures with ``runs/signoff.csv``, which has rows for the
three rev A levels and none for rev B. A row is written only by a run with ``--record``, which
this work did not make, so record stays failed.

Timing under rev B
------------------

Sign-off ``slack`` of the whole run, rev B budgets (candidates 469 ps, any-hit responses
515 ps), extracted parasitics, partitions by their Liberty views:

========= ============== ============== ============ ==============
corner    setup WNS, ps  setup TNS, ps  hold WNS, ps shift setup, ps
========= ============== ============== ============ ==============
SS        +34.6          0              +25.9        +173.2
TT        +209.8         0              +12.0        +426.2
FF        +261.5         0              +6.7         +566.3
========= ============== ============== ============ ==============

Hold in scan shift equals functional hold at each corner. The worst setup path at SS runs
inside a counter of ``u_csr``; the worst hold end at SS is ``rp_wdata[2]``. The ECO's own
report at finish gave +26.3 ps setup at SS, and hold +33.7 ps at SS and +8.5 ps at FF.

Flat timing across the hierarchy
--------------------------------

``make flat-timing-revb`` (commits 48063d5 and 1ac962a, the same figures) times the ECO's
netlist and parasitics with the partitions' own final netlists and SPEFs, under
``constraints/hitbuf_revb.sdc``, at SS and FF in both modes. Each run is compared with a run
of rev A in the same corner and mode: the arrival at each of the 24,508 register clock pins,
early and late and without derates, must match within 1 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, ps
     - hold, ps
     - skew, ps
     - latest arrival, ps
     - largest difference from rev A, ps
   * - func, SS
     - +19.6
     - +27.2
     - 77.4
     - 492.7
     - 0.172
   * - func, FF
     - +254.9
     - +7.8
     - 42.3
     - 263.6
     - 0.087
   * - shift, SS
     - +149.4
     - +27.2
     - 77.4
     - 492.7
     - 0.172
   * - shift, FF
     - +556.5
     - +7.8
     - 42.3
     - 263.6
     - 0.087

Skew and insertion delay equal rev A's to the tenth of a ps, within 100 ps and 595 ps. Rev
A's ``make flat-timing`` gave byte-identical reports with the script of commit 740e5c6 and
with that of commit 29e0dcb, which takes the options for rev B (SS +19.6 ps setup and
+18.2 ps hold, FF +7.8 ps hold). Rev A in scan shift,
run only as the reference, gives +149.4 ps setup and +18.2 ps hold at SS.

ECO rules
---------

``make eco-checks`` (commits 48063d5 and 1ac962a, on the ECO above and both whole sign-off
runs) prints one line per rule. Where sign-off's own check judges a rule, the line names
that check.

.. list-table::
   :header-rows: 1
   :widths: 25 60 15

   * - rule
     - judged by
     - result
   * - no flop added
     - sign-off ``frozen`` (keep logic and clock_tree)
     - pass
   * - clock tree cells, places and sinks
     - sign-off ``frozen`` (keep clock_tree)
     - pass
   * - clock tree nets
     - ``checks/eco/clock_nets.tcl``: names, pins and routed wires of the 471 clock nets
     - pass
   * - cells added or moved within 3%
     - ``checks/eco/cell_changes.tcl``: 251 against 878 (3% of 29,299)
     - pass
   * - partitions frozen
     - ``checks/eco/partitions.tcl``: 10 partition files of rev B's sign-off and 6 read by the ECO have rev A's content; ``checks/eco/partition_gds.py``: both partitions' cells in the final GDS equal rev A's
     - pass
   * - ECO inputs
     - ``checks/eco/inputs.tcl``: ``rtl/`` equals commit 29458b5, rev A's synthesis read it, its stages lead to ``route.odb``, and the ECO started from that database; no patch in ``eco/``
     - pass

``make eco-checks-cases`` (commit 1ac962a) gives each rule a bad input and catches all nine:
900 more cells moved (1149 against 878), one clock net unrouted, another bank LEF in rev B's
sign-off, another bank Liberty read by the ECO, one box added below the bank in the GDS, the
ECO started from ``cts.odb``, the RTL of the commit before the freeze, a patch in the ECO's
folder, and a rev A reference with one clock pin 2 ps late.

What the ECO checks leave out, by reasoning rather than by a case:

- The clock nets are the nets that the tree builder marked as clock nets, the two clock ports'
  nets among them. A net of rev A's tree that was never marked would not be compared.
- Cells without a signal pin (taps, fill, decaps) are not counted as added or moved.
- The partition rule reads rev A's whole sign-off report. While that run is being redone its
  folder is empty, and the rule then fails rather than passes.
- No flop added rests on sign-off's frozen check: a new register has no name of rev A's and is
  none of the changes that keep logic allows, and a new sink changes the clock tree.

Equivalence
-----------

``make eco-equiv`` (commits 48063d5 and 1ac962a) proved the ECO's netlist equal to the
frozen RTL in 10 to 11 s, with ``scan_en`` held at 0 and the partitions compared at their
pins. ``make eco-own`` runs it with the flat timing and the ECO rules.

Open
----

- ``ir`` fails for the same cause as rev A.
- ``record`` fails until ``runs/signoff.csv`` holds rev B's figures from a run with
  ``--record``.
- ``make signoff`` runs the ECO and rev B's sign-off, but not yet ``make eco-own``.
- Rev B's hand-off views were not built or checked in this work.
