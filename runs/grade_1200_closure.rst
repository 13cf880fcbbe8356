Closing the 1200 grade
======================

The 1200 grade runs the released RTL at 833 ps. It was closed in layout alone: budgets, sizing
and the threshold voltages that placement and repair choose, with no change of the RTL and no
new clock latency.

The release's layouts at 833 ps
-------------------------------

The release's routed layouts (commit 4025beb) were timed with the grade's constraints
(``checks/grade/path_groups.tcl``, slow corner, the flow's extracted parasitics). Each group
is the worst path between two units, split into the launching clock arrival, cell delay
(clock-to-output included), wire delay and the capturing clock arrival.

============ ==================================== ======== ======= ======= ====== ======
level        group                                slack    failing cells   wires  levels
============ ==================================== ======== ======= ======= ====== ======
bank         ``u_ray`` to ``u_ret``               -88.3 ps 12      835 ps  5 ps   16
bank         ``u_write`` to ``u_ray``             -77.9 ps 210     841 ps  6 ps   17
bank         stage C, ``u_commit`` to itself      -66.7 ps 30      827 ps  21 ps  24
bank         ``u_ahq`` to its ports               -38.9 ps 137     182 ps  1 ps   2
any-hit      ``u_tags`` to itself                 -54.0 ps 63      800 ps  8 ps   14
any-hit      ``u_rsp`` to ``u_tags``              -51.5 ps 188     802 ps  4 ps   17
any-hit      ``u_rsp`` to ``ahs*`` ports          -35.8 ps 172     178 ps  1 ps   2
top          any-hit partition to ``ah_req_*``    -72.4 ps 66      595 ps  14 ps  4
top          crossbar search, ``u_xbar``          -54.0 ps 173     771 ps  17 ps  20
top          ray-slot allocation, ``u_alloc``     -55.8 ps 6       813 ps  5 ps   17
top          top ports into the banks             -30.0 ps 1       172 ps  10 ps  3
============ ==================================== ======== ======= ======= ====== ======

The bank had 643 failing endpoints (worst -88.3 ps), the any-hit partition 488 (-54.0 ps)
and the top 261 (-72.4 ps). Wire delay is under 25 ps on every group, and the clock
arrivals of launch and capture are within 20 ps of each other inside each level. The paths
are cell delay: 14 to 24 cells, 96.6% of the bank's cells and 99.3% of the any-hit
partition's in RVT. Macro reads and the ``bank_dreg`` read mux were not among the worst
groups. The plan was therefore faster cells along these paths, with the partition budgets
and the partitions' outlines as the release has them.

Trials
------

All trials below ran the whole flow to detailed routing at eight threads. Setup is the
flow's own at finish, SS, functional mode.

1. Synthesis at 833 ps with RVT logic cells barred, leaving LVT and SLVT, and a launching
   share of 180 ps on the partition-to-partition ports. Global placement sized most of the
   logic back to RVT on its own estimate (RVT 28.5% of cells after synthesis, 83.8% after
   placement). The bank routed at -16.5 ps, all of it on the ``ahq_*`` outputs (the
   launching share); its internal paths were at +17.3 ps.
2. The same with the router's sign-off aim and high effort (-18.9 ps on the bank), and
   with high effort alone (-15.8 ps). Neither gained, so neither is kept, and synthesis
   went back to the release's library set.
3. A launching share of 200 ps (a flop's clock-to-output, the port buffer, a flop's clock
   after the mean, and uncertainty). The bank routed at +13.1 ps and the any-hit partition
   at +2.1 ps (the routed layouts timed by ``path_groups.tcl``).

The outlines
------------

At 833 ps synthesis made the bank's netlist 2,642.4 um2 of cells and the any-hit
partition's 989.0 um2, against 2,617.1 and 967.9 um2 at the release. In the frozen outlines
that is 52.8% and 55.9% starting utilization, over the specification's 52% and 55% (+-0.5).
The any-hit partition's outline, which follows its netlist, grew by 19 sites, moved 1.03 um
west in the top, and brought two of its M6 pins (``scan_out[0]``, ``st_ev_accept``) level
with the top's M6 VSS straps, 0.104 um from their ends. The top then routed with two M6
shorts to VSS, which neither a new detailed route of the two nets nor the router's mending
of markers cleared.

The partitions are therefore synthesized under the release's constraints. Their netlists
are byte for byte the release's, the outlines and utilization are the release's (52.5% and
55.0%), and placement sizes the logic for 833 ps. With those netlists the bank routed at
-1.3 ps in the flow's timing and +17.4 ps in sign-off's slack check, and the any-hit
partition at +0.2 ps and +16.8 ps.

The top
-------

The first top on these partitions (commit 440aa87) routed at +7.4 ps in its own timing,
with no router violation. Flat timing of the hierarchy (``make GRADE=1200 flat-timing``)
then missed by 6.9 ps at SS on ``ah_req_valid`` and by 2.7 ps on ``ah_req_data[126]``:

.. code-block:: text

    u_anyhit/u_out.u_skid.main_valid$_SDFFE_PP0P_/CLK   500.0
    u_anyhit/output977/Y                                 699.0
    rebuffer11379/Y                                      824.2
    ah_req_valid (out)                                   827.6
    output external delay                               -420.0   required 820.7
    slack                                                 -6.9

The top alone read the same path at +16.4 ps. Its required time counts from the mean clock
arrival of the top's own registers, 460.7 ps; flat timing counts from the mean of every
register in the hierarchy, 420.4 ps plus 15.4 ps of reconvergence credit. The top's
repairs after the clock tree now keep 25 ps of setup slack in hand (commit 6cbc57e). Flat
timing then passes:

=============================== =========== =========== =========== ===========
flat timing, functional mode    SS setup    SS hold     FF setup    FF hold
=============================== =========== =========== =========== ===========
first top, commit 440aa87       -6.9 ps     +16.6 ps    +194.4 ps   +1.6 ps
margin 25 ps, commit 6cbc57e    +6.7 ps     +17.5 ps    +196.8 ps   +3.2 ps
bank grid final, commit 60b379a +7.8 ps     +6.2 ps     +188.9 ps   +0.1 ps
hold margin 20 ps, trial        -11.1 ps    +16.9 ps    +187.3 ps   +9.3 ps
=============================== =========== =========== =========== ===========

At commit 60b379a skew across the hierarchy is 78.5 ps at SS and 43.1 ps at FF, and
insertion delay 483.1 ps and 252.7 ps, against 100 ps and 595 ps.

The same earlier reference makes hold at FF tighter in flat timing than in the top alone on
the top's input ports, whose hold delay is 0. With the bank's final grid (commit 60b379a)
flat timing reads +0.1 ps of hold at FF, on ``cand0_hit[65]`` into the crossbar's port flop
(clock 252.1 ps against the reference's 213.1 ps), where the top alone keeps its 10 ps hold
margin. A trial with a hold margin of 20 ps in the top's repairs read +9.3 ps there, but
the hold cells cost setup: -11.1 ps at SS in flat timing and +0.8 ps in the top alone. The
hold margin stays at 10 ps. With the final tree (below) flat hold at FF reads +10.0 ps.

Electrical limits of the bank
-----------------------------

The sign-off command's electrical check of the bank with the final grid (commit 60b379a)
failed on three items, though setup read +40.0 ps:

.. code-block:: text

    fail slew/func/SS: 2 pins over; worst hold4970/Y 0.3639 ns (at most 0.32), hold4817/Y 0.3538 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ahs_slot[4]

``hold4970`` and ``hold4817`` are HB1 hold cells that the second hold repair at global
routing put on register file write data (``wdata_in[27]``, ``wdata_in[29]``) about 36 um
from the two macros they drive; the slew repair before it had already run. Setup repair had
rebuilt the logic behind ``ahs_slot[4]`` and left the port wired to four gates. The grade's
bank now runs the slew repair and the hold repair twice at global routing, and gives a
buffer to every port left bare, as the top does (commit f45c1e6). Electrical then passes,
with setup +21.5 ps and hold +10.8 ps in the command's slack check.

The top's clock tree
--------------------

On that bank the top's tree came out with its registers 119.2 ps apart (420.4 to 539.6 ps
in flat timing at SS), over the 100 ps across the hierarchy, and flat setup at SS missed by
6.8 ps. The tree builder reported that it had kept back 61 ps of the 60 ps limit for what
cells, legalizing and routing add, and that about 74 ps would leave room. Bounding skew on
purpose to none changed nothing. With a limit of 75 ps the top's registers spread over
57.7 ps and the hierarchy over 65.7 ps, but the repairs before routing left two ends short,
``u_alloc.below_limit[50]`` by 9.2 ps and ``scan_out[9]`` by 5.7 ps. The finish stage now
repairs setup and hold on the routed, extracted design with the same 25 ps margin, routes
the changed nets again and keeps a round only where it gains (commit 0263042). The router
ends with no violation.

============================ ========= ========= ========= ========= ========= =========
flat timing, commit          SS setup  SS hold   FF setup  FF hold   SS skew   FF skew
============================ ========= ========= ========= ========= ========= =========
limit 60 ps, f45c1e6         -6.8 ps   +19.0 ps  +189.7 ps +5.1 ps   119.2 ps  66.9 ps
limit 75 ps, trial           -9.2 ps   +27.2 ps  +197.6 ps +9.4 ps   65.7 ps   41.1 ps
with routed repair, 0263042  +12.1 ps  +27.2 ps  +196.3 ps +10.0 ps  65.7 ps   41.1 ps
============================ ========= ========= ========= ========= ========= =========

At commit 0263042 flat timing passes in both modes at both corners; in shift mode setup is
+141.2 ps at SS and +487.1 ps at FF. Insertion delay is 505.1 ps at SS and 268.2 ps at FF.
The command's slack check of the top alone reads setup +16.0 ps and hold +10.0 ps.

The ECO's delays
----------------

The grade's top is laid out under the ECO's delays (469 ps on the candidate ports, 515 ps
on the any-hit responses) from its first layout, and each stage reports both revisions. At
finish both read +2.1 ps setup and +10.1 ps hold in the flow's timing (commit 0263042), so
the ECO's budgets bind no path that the base budgets leave looser, and the ECO would need
no new flop at this grade. The ECO itself was not built or signed off at this grade.

Flow figures
------------

======================== ========= ========= ========= ========= ========== ======
level, commit            setup     hold      cells     cell area SLVT share router
======================== ========= ========= ========= ========= ========== ======
bank, 0263042            +9.1 ps   +10.3 ps  20,620    3,301 um2 12.0%      0
any-hit, 0263042         +0.2 ps   +8.0 ps   7,693     1,272 um2 1.6%       0
top, 0263042             +2.1 ps   +10.1 ps  31,013    4,261 um2 11.1%      0
======================== ========= ========= ========= ========= ========== ======

The flow's own timing at finish, SS, functional mode; the top under the ECO's budgets,
which read the same as the base ones. The bank's global route ends with 780 gcell edges
over the reduced capacity by 794 tracks in all, all with free tracks, against 265 edges
at the release; the wider M6 straps (run record "Bank IR drop at 1.2 GHz") take M6
tracks. The top's global route ends with 5 gcell edges 5 tracks over, against 6 edges
7 tracks over at the release. Detailed routing ends clean at every level.

The release
-----------

The grade shares the stage scripts and constraint files with the release, which take the
grade's settings only under ``GRADE=1200``. The release's flow of commit 6cbc57e, run in an
empty build folder, gave final DEF, netlist, SPEF and synthesized netlist of all three
levels byte for byte equal to those of the release's sign-off run (commit 4025beb).

Sign-off of these layouts is in the run table of sign-off (``runs/signoff.csv``) and the
README.
