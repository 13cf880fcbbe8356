Register-file clock gating
==========================

Release 1.3 gates each register file's ``rclk`` and ``wclk`` by its enables
(Specification, Clock gating of the register files). The breakdown of
release 1.2 put 143.4 mW of the block's 180.2 mW on the register files' clock
pins, which the free-running clock charged in every cycle (run record "Power
breakdown of release 1.2"). This record gives what the change gained and what
it costs, at both grades. Unless another run is named, the figures come from
the clean-checkout sign-off runs of commit db6bb9c at 1.067 GHz and of
commit 74064ce at 1.2 GHz, whose partitions are byte-identical to those of
db6bb9c's grade run (run record "Sign-off of release 1.3").

The change
----------

- RTL: commit 1f238f9, and commit 9046cba for the wrapper's checks. Each
  macro clock pin has a gate of its own in ``hitbuf_regfile``
  (``hitbuf_clock_gate``, ICGx1 with ``SE`` on ``scan_en``): 12 in a bank, 2
  in the any-hit partition, 50 in the block.
- The first trial used an ICGx4 in the wrapper. The tree builder put a
  ``BUFx12`` after each gate at its macro all the same, and the layout sized
  the gates down to ICGx1 and ICGx2, so the wrapper keeps the project's ICGx1
  gate. The trial bank with ICGx1 had 844 fewer cells (20,437 against
  21,281; 2,655 buffers against 3,516), and met timing at finish as well.
- The enables, exact or early, are in the specification's table. The two
  that the design review found too late for a gate (PR-1), the candidate
  store's write and the tag table's read, take early enables, and so does the committed
  buffer's read, whose exact enable follows the return port's ready.

Gate enables and clock branches
-------------------------------

``make macro-clocks`` reads each macro clock pin on the finished layout at
SS: its gate, the buffers after it, the clock arrival at the gate and at the
pin, the pin's slew, and the setup slack at the gate's enable. The budget of
a gate enable is the period less the setup uncertainty (909 ps and 805 ps),
less the gate's setup and the clock's lead at the gate over the enable's
launching flop. Worst slack of each enable, on the layouts of the sign-off
runs (``make macro-clocks`` on the clean checkouts' layouts, read before
their own checks ran it):

======================== ============ ============= ===============
Gate enable              kind         1.067 GHz     1.2 GHz
======================== ============ ============= ===============
committed buffer write   exact, flop  +571.0 ps     +402.7 ps
committed buffer read    early        +275.9 ps     +134.4 ps
candidate store write,   early        +183.0 ps     +182.7 ps
pair 0
candidate store write,   early        +76.2 ps      +108.1 ps
pair 1
candidate store read,    exact, flops +373.7 ps     +251.5 ps
pair 0
candidate store read,    exact, flops +409.9 ps     +360.3 ps
pair 1
tag table write          exact        +446.3 ps     +355.7 ps
tag table read           early        +259.9 ps     +368.0 ps
======================== ============ ============= ===============

- Every gate drives one ``BUFx12`` at its macro, and the buffer drives the
  pin. The slew at every macro clock pin is 32.3 to 33.7 ps at SS at both
  grades, against the library's 320 ps and the 60 ps that sign-off holds
  register clock pins to at TT.
- From the gate's clock pin to the macro's it is 77 to 88 ps at SS. The tree
  builder balances the branch: in a bank the macro clock pins arrive at 282
  to 296 ps at 1.067 GHz and 294 to 300 ps at 1.2 GHz, among the bank's
  flops (274 to 309 ps and 279 to 301 ps), on the bank alone at SS.
- No clock enable is exempted from timing; sign-off times the gates'
  enables at every level (``slack``).

Power
-----

The goals are the workload's own power, internal plus switching plus
leakage, over the bench's whole ``workload`` run at TT (figure
``workload_power_mw`` of the partitions' sign-off, a locked goal).

.. list-table::
   :header-rows: 1

   * - Level
     - 1.067 GHz, release 1.2
     - 1.067 GHz, release 1.3
     - goal
     - 1.2 GHz, release 1.2
     - 1.2 GHz, release 1.3
     - goal
   * - ``hitbuf_bank``
     - 40.77 mW
     - 9.75 mW
     - 20.4 mW
     - 45.70 mW
     - 10.97 mW
     - 22.9 mW
   * - ``hitbuf_anyhit``
     - 7.55 mW
     - 3.31 mW
     - 5.7 mW
     - 8.56 mW
     - 3.62 mW
     - 6.4 mW
   * - block
     - 180.15 mW
     - 51.59 mW
     - none
     - 201.85 mW
     - 57.86 mW
     - none

- The block is the top's own cells, four banks and the any-hit partition,
  each at its own run's internal, switching and leakage power, without the IR
  allowance. At 1.067 GHz: 9.26 + 4 x 9.75 + 3.31 mW. Rev B's block is
  51.38 mW.
- With the allowance of 4 mW on each register file, which the partitions'
  configurations add for IR drop, the command's ``power_mw`` reads 33.75 mW
  a bank, 7.31 mW for the any-hit partition and 151.59 mW for the block. IR
  drop is judged at that power: bank 0.552% on VDD and 0.600% on VSS against
  0.75%, the hierarchy 1.442% and 1.340% against 2.5% (``make ir-share-a``).
- The release 1.2 figures are those of its sign-off runs at commit 7356d60
  (run record "Power breakdown of release 1.2"); the shares after the gating
  are in the same record.

Checks of the change
--------------------

- The bench passes unchanged on RTL and on every netlist, from every start
  state, at both grades (``bench``, ``gatesim``).
- The wrapper asserts on the free-running clock, once ``rst_n`` has been low,
  that each exact enable has its gate enable and that no word is read and
  written in one cycle. The first clean sign-off runs, of commit db6bb9c's
  parent 6613a14, armed these checks while ``rst_n`` was high: from an
  all-ones start the any-hit partition's gate-level runs, which keep the
  banks in RTL, saw bank 0's committed buffer read and write word 127 before
  the top's reset synchronizer had brought ``rst_n`` low, and ``gatesim`` of
  ``hitbuf_anyhit`` failed 20 of 20 at both grades. The runs were stopped and
  started again on the mended commit.
- ``tests/regfile_gate``: ``regfile_gate_tb`` drives the wrapper alone through
  every combination of its enables and ``scan_en``; ``bank_gate_tb`` and
  ``anyhit_gate_tb`` drive a whole partition. A probe bound into every macro
  holds each clock pin to one pulse in every cycle whose gate enable is high,
  or in shift, and to none in any other. They are extra benches of every
  partition configuration, so mutants and coverage count them.
- ``tests/regfile_gate/cases.sh`` gives each of the three benches a wrapper
  whose read or write gate is stuck open, stuck shut or deaf to ``scan_en``,
  or whose exact enable is not held off in shift (24 cases), and the
  wrapper's checks a read and write of one word, a read and a write without
  their gate enables (3 cases). Each of the 27 cases was caught, and the
  benches pass on the wrapper as it is (run of 17:41 UTC on commit 9046cba's
  wrapper).
