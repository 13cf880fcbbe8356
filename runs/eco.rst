Rev B ECO on the routed top
===========================

``make eco`` takes a copy of the routed rev A top (``build/flow/hitbuf/route.odb``) and
writes rev B to ``build/eco/``: ``final.def``, ``final.gds``, ``final.v`` and
``final.spef``. The rev A build is not touched. The partitions' databases and the clock
tree are the frozen ones. The run took 39 s on three cores: 16 s to move the ports and
route, 14 s to repair and route, 9 s to fill and write. On two cores it took 56 s. Runs on
two and three cores gave byte-identical DEF and netlist.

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

Timing under rev B
------------------

Sign-off ``slack``, functional mode, rev B budgets (candidates 469 ps, any-hit responses
515 ps), extracted parasitics, partitions by their Liberty views:

========= ============== ============== ============
corner    setup WNS, ps  setup TNS, ps  hold WNS, ps
========= ============== ============== ============
SS        +34.6          0              +25.9
TT        +209.8         0              +12.0
FF        +261.5         0              +6.7
========= ============== ============== ============

The worst setup path at SS runs inside a counter of ``u_csr``. The worst hold end at every
corner is ``rp_wdata[2]``. Scan shift meets setup by 173.2 ps and hold by
6.7 ps. The ECO's own report at finish gave +26.3 ps setup at SS, and hold +33.7 ps at
SS and +8.5 ps at FF.

Sign-off checks
---------------

``signoff run signoff/hitbuf_revb.toml --only frozen,sdc,constrained,exceptions,routing``
then ``slack``, ``electrical,clocks``, ``antenna,equiv`` and ``placement,crossings``, each
with its own output folder under ``build/eco/``:

=========== ======= ========================================================
check       result  figures
=========== ======= ========================================================
frozen      pass    outline, clock_tree, logic, ports: 0 changes
routing     pass    0 rule violations, 0 opens of 31,414 nets, 0 shorts
sdc         pass    21 of 21, rev B input delays on ``cand*`` and ``ah_rsp_*``
constrained pass    19 of 19
exceptions  pass    3 of 3
slack       pass    36 of 36
electrical  pass    13 of 13, 0 slew or load over, a buffer at every port
clocks      pass    16 of 16, port skew at SS 31.3 ps (limit 46.9), TT clock slew 26.0 ps
placement   pass    4 of 4, legal, every cell within 30 um of a tap
crossings   pass    5 of 5, the register port's listed crossings
=========== ======= ========================================================

Equivalence
-----------

``make eco-equiv`` runs the top's equivalence recipe on the ECO's database. The ECO's
netlist was proved equal to the frozen RTL in 14 s, with ``scan_en`` held at 0 and the
partitions compared at their pins. Sign-off's ``equiv`` also passes against the rev A
synthesized netlist: 4542 of 4542 registers' next states, 498 of 498 outputs and 1501 of
1501 partition inputs. Its ``antenna`` check is not applicable, since the kit has no
antenna rules.

Not run
-------

The other sign-off checks of rev B were not run: bench, gatesim, rtl, structure, grid, ir,
drc, lvs, parasitics and the rest. Flat timing across the hierarchy
with the ECO's netlist was not run. The rev B hand-off views (LEF,
Liberty) are not written by the ECO.
