Finish order of the bank
========================

The commit pipeline model's progress run found that a ray which has ended can wait without
bound for its return. ``bank_ray`` finished the lowest ready slot first. While returns are
held, each return that leaves makes room for one finish, and a lower slot that became ready
again takes it. A high slot then never finishes.

The bench sequence ``pipeline_progress`` (in the directed run) shows it on the RTL of commit
29458b5. Every slot of the unit holds an open ray, the 24 lowest slots of bank 0 end, then
slot 63 ends. Each released return lets one finish, and the slot that it frees takes a new
ray, which ends at once:

.. code-block:: text

   FAIL bench cycle 98902: pipeline_progress: ray 3f ended at cycle 92101 and has not
   returned after 200 returns of lower slots of its bank

The fix (commit 1c2f27b) is a change of the frozen RTL, for this failing test. The finish
order rotates: the lowest ready slot at or above the slot after the last one to finish goes
first, else the lowest ready slot. A six-bit pointer holds the slot after the last finish.
A ready ray therefore finishes within 64 finishes of its bank. The same sequence then
passes (``ray 3f returned after 25 rounds``), and all ten bench runs pass, with the same
figures (candidates 4.00, commits 4.00, any-hit responses 1.00, returns 1.00, update
latency 6 cycles).

Outline
-------

Synthesis of the bank rose from 16,488 to 16,633 cells and from 4,227.7 to 4,268.2 um2
(the synthesis report's own count, eight threads). At 52% the floorplan would have
grown the bank by one row and twelve sites, to 176.202 by 48.330 um (8,516 um2), over the
outline that the limits hold from the RTL freeze (at most 8,455 um2). The outline stays
frozen instead: 174 rows by 3231 sites, 175.554 by 48.060 um, which the cells and macros
now fill to 52.5% of the core. The top's floorplan follows the bank's outline and is
unchanged.

Layout, flow figures
--------------------

=============== ============ ============ ============= ============= ==========
level           setup, ps    hold, ps     cells         cell area     router
=============== ============ ============ ============= ============= ==========
bank, before    +19.6        +8.4         19,810        3,209 um2     0
bank, after     +15.7        +8.8         20,685        3,300 um2     0
top, before     +26.3        +6.2         29,294        4,194 um2     0
top, after      +43.5        +12.6        32,205        4,319 um2     0
=============== ============ ============ ============= ============= ==========

The flow's own timing at finish, SS, functional mode. The any-hit partition's layout is
unchanged (byte-identical stage outputs). The top was synthesized again, since it reads the
bank's timing views, and its hold repair at global route inserted 3,066 hold buffers, most
on scan paths into the crossbar's and the return unit's flops (worst hold ends on ``SI``
pins). Its final netlist holds 5,787 hold cells, against about 4,160 in the layout before
(4,252 in that layout's rev B netlist, less the ECO's 92). The top's global route ends with two gcell
edges 3 tracks over the reduced capacity at bank 1's south-east corner, both with free
tracks; detailed routing ends with no violation.

Sign-off of these layouts is in the run table of sign-off (``runs/signoff.csv``) and the
README.

Scan enable slew at the top
---------------------------

The top's sign-off of that layout (run of 05:43 UTC, commit 808dd6e, not kept) failed
``electrical``: 43 scan-enable pins of ``u_xbar.g_store`` flops reached 360.6 ps of slew at
SS against 320 ps. One net, driven by a ``BUFx2`` that the placement repair had put into the
``scan_en`` tree, carried all 43. The repair had sized it for the placement's wire estimate;
the routed wires and the 3,066 hold cells around it did the rest.

Three changes were tried on the top alone. Each moved only the top; the partitions' stage
outputs stayed byte-identical.

=============================================== ============= ========= ======== ======
change                                          setup, ps     hold, ps  cells    kept
=============================================== ============= ========= ======== ======
repair after hold as in the partitions          -581.9 (GR)   +12.4     35,794   no
repair of the case-analysis trees after hold    -866.4 (GR)   +12.3     35,361   no
20% slew margin in the placement repair         +21.9         +9.0      32,168   yes
=============================================== ============= ========= ======== ======

The first two lifted or kept the case on ``scan_en`` and repaired hold again; both strung
hold cells on the reset and scan paths (``rst_n`` to the port-reset flops through 12 to
28 buffers, ``scan_out`` through 27). The third keeps a margin where the tree is built
(commit e670579): the top then passes sign-off ``electrical`` (``--only electrical``, 13 of
13 items). Setup and hold are the flow's own at finish, SS, functional mode; router
violations 0; two gcell edges over the reduced capacity by 3 tracks, with free tracks.

Skew across the hierarchy
-------------------------

The first clean ``make signoff`` of these layouts (commit e670579) passed every check of the
command but the ``tool:`` rows, and its flat timing of rev A and rev B missed one target:

.. code-block:: text

   pass  insertion delay, latest register, slow, func             513.9 ps  <= 595.0 ps
   MISS  skew across the hierarchy, slow, func                    103.2 ps  <= 100.0 ps

The banks' registers arrived from 410.6 to 473.0 ps and the top's own from 423.8 to
513.9 ps: the top's tree, built with a skew limit of 80 ps, spread its own registers by
90 ps. With a limit of 60 ps (commit of this record) the flow's flat timing of rev A reads
66.8 ps at SS (412.8 to 479.6 ps) and 37.8 ps at FF, insertion delay 479.6 and 252.5 ps,
setup +15.7 ps and hold +4.7 ps at worst. Sign-off ``electrical``, ``slack`` and ``clocks``
pass on that layout (``--only`` runs). The same run's ECO checks also failed on the clean
build alone: the top's stamps listed no partition views, since the flow took them by a
wildcard before the partitions were built; the layout stages now name them outright.
