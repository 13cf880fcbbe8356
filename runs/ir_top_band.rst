Top IR drop under the middle M7 band
====================================

The top's sign-off on the layouts of commit 1bda08f failed ir, fed at the 198 bump points a
rail of ``signoff/hitbuf_power.toml``:

.. code-block:: text

   fail drop/VDD: 3.2759 % (at most 1.75), 22.9 mV at u_bank3 (99.441, 34.916)
   fail drop/VSS: 3.2607 %, 22.8 mV at u_bank0 (99.441, 261.796)

An earlier run of ir alone, with a copy of the configuration and the same bump points, had read
0.30% and 0.33%. Its script gave the five partitions 0.0 W, and its total power was 8.94 mW,
the top's own cells alone. The sign-off run counts each partition with its own run's power (a
bank 40.6 mW, the any-hit partition 7.7 mW) and reads 179 mW. The partitions' own sign-off runs
were being redone while that copy ran (their reports date from 01:34 and 01:38, the copy from
01:18 to 01:24), which is the likely reason it found no power for them. ``build/ir/try0``, ir
alone on the same layout with ``signoff/hitbuf.toml``, reads 3.28% and 179 mW again. Both runs
measure against 0.7 V, the typical corner.

Where the drop builds up
------------------------

The reported place is not a hot spot of the grid. It is the node at which the analysis takes a
partition's current: each of the partition's M6 supply straps gets it at the point nearest the
partition's centre. Every bank is centred on the die, so that point lies on the centre line, in
the middle of the middle band, where the top has no M7. The current then runs sideways in the
bank's M6 strap (0.544 um, 0.70 ohm/um) to the nearest M7 strap of its net. From
``ir/VDD.current.csv`` of bank 3, on the strap at y = 16.196 um:

.. list-table:: VDD drop of bank 3, sign-off layout
   :header-rows: 1

   * - path
     - length, um
     - current, mA
     - drop, mV
   * - M6, west to the M7 strap at 87.349 um
     - 12.09
     - 1.97
     - 16.7
   * - M6, east to the M7 strap at 113.833 um
     - 14.39
     - 2.11
     - 21.2
   * - bumps to the west M7 strap (M9, M8, M7 and vias)
     -
     -
     - 6.2
   * - bumps to the east M7 strap
     -
     -
     - 1.7

A column of M7 straps started with a ground strap 0.5 um east of a band and ended with a power
strap 1.044 um west of it, so each net had one near side and one far side (14.4 um for VDD,
14.9 um for VSS). A bank has 16 straps a net, 3.6 mA each on average. Even with both nets 0.5 um
outside the band and no drop above M6, the two M6 halves in parallel (4.0 ohm) drop 14.6 mV,
2.1% of 0.7 V, against the top's 1.75% (12.25 mV). The top's grid cannot reach its share alone.

Trials
------

.. list-table:: ir alone, fed at the same bump points (``build/ir``)
   :header-rows: 1

   * - run
     - top grid
     - VDD
     - VSS
     - router violations
   * - try0
     - as signed off
     - 3.28%
     - 3.26%
     - 0
   * - try2
     - both nets 0.5 and 1.344 um from every band edge, columns pitched again
     - 3.03%
     - 3.02%
     - 4
   * - try3
     - as signed off, and a strap of the other net 0.3 um beside each band's outer strap
     - 3.06%
     - 3.06%
     - 0

In try2 a power strap of the new pitch stood over the any-hit partition's west edge, and the
router left 4 markers on M6 there. Try3 keeps every strap of the columns where it was and adds
one strap a net beside each band, so VDD reaches the middle band at 12.09 and 12.39 um from the
centre line and VSS at 11.55 and 12.94 um. It is kept. The top was placed and routed again from
the power grid on (1 min 37 s on four threads): setup +38.0 ps, hold +6.0 ps, 0 router
violations, cell area 4,269.5 um2 (was +26.3 ps, +6.2 ps, 0 and 4,194 um2). The bumps did not
move, so ``signoff/hitbuf_power.toml`` is unchanged.

Not checked: drc, lvs and the rest of sign-off on the new grid. ir stays open at 3.06%. The
drop left is in the banks' M6 straps; half their pitch would halve the current a strap
carries, which is a change to both partitions' grids, or else a different split of the 2.5%
between the levels.

The strap of try3 was taken back. On the top rebuilt with it, the rev B ECO's
incremental routing left 2 router violations, and the drop still missed the
limit by 1.3 points. The top stays on the grid of its signed-off layout, with
3.28% and 3.26%. The drop is closed only by shortening the banks' sideways M6
path, which changes the signed-off partitions, or by another split of the
2.5% between the levels; both are open.


Where the command takes a partition's current
----------------------------------------------

The sign-off run's per-piece current file of the top (``ir/VDD.current.csv``) holds every
resistor of the grid that the command solved. On bank 3's VDD strap at y = 16.196 um it
holds these M6 pieces and M6-to-M7 vias between x = 81.662 and 119.520 um:

.. code-block:: text

   M6,81.6620,16.1960,M6,87.3490,16.1960,4.623e-04
   M6,81.6620,16.1960,M7,81.6620,15.9550,1.309e-04
   M6,87.3490,16.1960,M6,99.4410,16.1960,1.974e-03
   M6,87.3490,16.1960,M7,87.3490,15.9550,1.512e-03
   M6,99.4410,16.1960,M6,113.8330,16.1960,2.113e-03
   M6,113.8330,16.1960,M6,119.5200,16.1960,3.172e-04
   M6,113.8330,16.1960,M7,113.8330,15.9550,1.796e-03
   M6,119.5200,16.1960,M7,119.5200,15.9550,4.105e-04

The strap has a node only at each M7 landing and one more at x = 99.441 um, the bank's
centre line, where no via stands. The piece from the landing at 87.349 um to that node is
one resistor of 12.09 um, and the piece from it to the landing at 113.833 um one of
14.39 um, so no current can leave the strap between a landing and the centre node.
At each landing the currents balance with nothing drawn: at 87.349 um the via brings
1.512 mA and the piece from the west 0.462 mA, and 1.974 mA leaves eastward. At the centre
node 1.974 mA and 2.113 mA arrive and nothing leaves, so the bank's 4.087 mA for this
strap is drawn there alone. Every one of the bank's 16 VDD straps has such a node. The
command models a hardened partition as its power drawn at one node of each supply pin,
the node nearest the partition's centre, and the drop that it reports (22.9 mV at
(99.441, 34.916)) is that model's.

In the partition the same current is drawn by its cells and register files along the
whole strap, through M1 to M5, and enters from the top at the landings. The command's
model cannot serve straps that cross the top's M7 bands. The item stays open as
``hitbuf:ir`` and ``hitbuf_revb:ir`` in ``signoff/pending``, with a reason that starts
with ``tool:``.

The project's check that stands in
----------------------------------

``make ir-share-a`` (rev A) and ``make ir-share-b`` (rev B) judge the drop in the two
shares of the specification (section "Power grid and IR drop"), which add:

- Each partition's own sign-off run is fed only at the landing points of the top's M7
  straps on its M6 pins. ``make ir-landings`` writes these points from the top's power
  grid (320 a rail on a bank, 96 VDD and 91 VSS on the any-hit partition, the same in
  every bank in its own coordinates); the partitions' configurations include the committed
  copies, which ``[[rebuilt]]`` holds to the built ones. The command's ir check judges the
  partition against 0.75%, with its own cells and SRAMs at their power, so the M6 path
  under each band is counted there.
- The top's drop from the bumps to the landings comes from the layout tool's static
  analysis of the routed top (``checks/ir/top_drop.tcl``): the same bump points, the
  top's cells at their sign-off power, and each partition drawn at each landing with the
  current that its own run drew there (the sum over the landings matches the partition's
  power within 0.01%). The partition instance draws nothing; its straps stay in the grid.
- Per rail: partition at most 0.75%, top at most 1.75%, their sum at most 2.5%.

The check fails on a missing or unreadable input, on landings that differ from those the
partitions were signed off with, and on an analysed power that differs from the given one
by more than 1%. ``make ir-share-cases`` runs four bad inputs, and each is caught: a bank
report at 0.90%, top cells at 40 times their power, one landing moved by 1 um, and a
missing current file.

The layout tool and the command read the same grid alike when no partition draws: with the
top's own cells alone, 8.94 mW, the tool reads 0.33% on VDD and 0.41% on VSS
(``make ir-top-reference``), the command 0.30% and 0.33% (the copy run above). With each
partition drawn through its own instance the tool reads 0.56% and 0.60%, since it spreads a
block's current over its pin's nodes, where the command reads 3.28%. The check takes
neither model of a hardened block: it draws the partitions at the landings itself.

Figures
-------

.. list-table:: IR drop of the hierarchy, layouts of commit 1bda08f, check of commit 3548023
   :header-rows: 1

   * - rail
     - bank (own sign-off, fed at landings)
     - any-hit (same)
     - top, bumps to landings
     - sum, worst partition and top
     - limits
   * - VDD
     - 0.621%
     - 0.143%
     - 1.020% (7.13 mV)
     - 1.641%
     - 0.75%, 1.75%, 2.5%
   * - VSS
     - 0.687%
     - 0.138%
     - 0.830% (5.84 mV)
     - 1.517%
     - 0.75%, 1.75%, 2.5%

The bank's worst point is at its register file ``u_cbuf.g_macro[0]`` (154.9, 30.9 um), under
the east M7 band, where the SRAMs' current runs sideways on M6 to the band's landings. Its
drop was 0.22% when the command fed it over all its pins.

In ``make signoff`` on a clean checkout of commit 4025beb (the released layouts) the same
checks read: bank 0.621% and 0.687%, any-hit 0.143% and 0.138% (command, fed at the
landings); top 1.020% and 0.840% on rev A, 1.010% and 0.840% on rev B (layout tool);
sums 1.641% and 1.527% on rev A, 1.631% and 1.527% on rev B. The command's own ir of
both tops read 3.2791% and 3.2639%.
