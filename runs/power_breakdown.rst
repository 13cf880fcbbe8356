Power breakdown of release 1.2
==============================

This is the breakdown of the release's workload power before any change. It reads the
results of two sign-off runs and runs nothing again:

- "make signoff at commit 7356d60, clean checkout, build rel17": the base grade, signed off
  at 0.937 ns;
- "make signoff-1200 at 7356d60, build grdc17": the 1200 grade, signed off at 0.833 ns.

``checks/power/breakdown.py`` takes the sign-off folders of a top and its partitions
(``build/signoff/NAME`` and ``build/signoff_1200/NAME_1200``). From each it reads the
command's figures (``report.json``), each instance's power (``power/instances.tsv``), the
libraries of the power run (``power/power.tcl``), the layout's netlist (``layout/final.v``)
and the workload's activity (``activity/activity.tcl``). The activity is written there as
one line a pin, ``set "::so::activity(PIN)" {DENSITY DUTY}``, with transitions per second
and the fraction of the time high. The clock period that the workload ran at is the one that
the command measured (``activity/run.log``)::

   the workload test=workload runs clk at 0.938 ns, and the mode func signs it off at 0.937 ns

The 1200 grade's workload ran at 0.834 ns. Both runs count no glitches. The top is charged
its partitions at their own runs' power, as the command charges them, and the command's
bank figure is bank 0's activity, so the block holds bank 0 four times. Every pin was
annotated (``power/unannotated.txt`` empty at every level).

The script was run on the base (``hitbuf_bank``, ``hitbuf_anyhit``, ``hitbuf``), on rev B,
on the metal fix of both revisions and on the 1200 grade. Rev B and the metal fix read the
base's partition figures. The fixed tops read the same figures as the base's tops.

It was seen to fail, with exit 1, on two bad inputs: a copy of the bank's folder without
``report.json``, and a copy whose activity lacks one register file's ``rclk`` line. A top
given without its partitions' folders fails too.

.. code-block:: text

   power breakdown FAILED: missing file /tmp/pb/bank_without_report/report.json
   power breakdown FAILED: /tmp/pb/bank_without_rclk: no recorded activity of u_cstore.g_pair[1].g_macro[1].u_regfile.u_macro.rclk, so its rate cannot be read
   power breakdown FAILED: .../signoff/hitbuf places 1 of hitbuf_anyhit, and no folder of it was given

At every level the instances, and a top's partitions, add up to the command's ``power_mw``.
The script's clock tree and registers equal the command's clock and sequential groups at
every level.

The register file's model
-------------------------

The platform's Liberty of ``fakeregfile_128x64`` gives, on ``rclk`` and on ``wclk`` alike:

.. code-block:: text

   pin(rclk)   {
       direction : input;
       capacitance : 0.025;
       clock : true;
       min_period           : 0.157 ;
       internal_power(){
           rise_power(fakeregfile_128x64_energy_template_clkslew) {
               index_1 ("0.009, 0.227");
               values ("1.345, 1.345")
           }
           fall_power(fakeregfile_128x64_energy_template_clkslew) {
               index_1 ("0.009, 0.227");
               values ("1.345, 1.345")
           }
       }
   }
   ...
   cell_leakage_power : 128.900;

Every other input pin has 0.013 in both tables. The units are pF and V, so the energy is
1.345 pJ on each rising and each falling edge, and the leakage is 128.9 uW. The copy that
the power run read carries the same power tables. It differs from the platform's file in
one line, the timing type of the ``rdata_out`` arc. Register-file figures rest on this model,
which has a fixed energy and a typical corner only, so they are estimates.

Figures of each level
---------------------

.. list-table:: Command's figures, mW
   :header-rows: 1

   * - level
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
     - total
   * - ``hitbuf_bank``
     - 37.811
     - 2.177
     - 0.780
     - 2.215
     - 2.292
     - 1.050
     - 35.210
     - 40.768
   * - ``hitbuf_anyhit``
     - 6.647
     - 0.770
     - 0.130
     - 0.907
     - 0.531
     - 0.233
     - 5.876
     - 7.547
   * - ``hitbuf`` (rev A)
     - 5.881
     - 3.618
     - 0.034
     - 2.882
     - 3.699
     - 2.951
     - 170.620
     - 180.153
   * - ``hitbuf_revb``
     - 5.803
     - 3.506
     - 0.027
     - 2.883
     - 3.699
     - 2.753
     - 170.620
     - 179.955
   * - ``hitbuf_bank_1200``
     - 42.465
     - 2.421
     - 0.814
     - 2.365
     - 2.553
     - 1.275
     - 39.507
     - 45.700
   * - ``hitbuf_anyhit_1200``
     - 7.545
     - 0.878
     - 0.133
     - 1.109
     - 0.602
     - 0.254
     - 6.592
     - 8.556
   * - ``hitbuf_1200``
     - 6.455
     - 3.966
     - 0.074
     - 3.161
     - 4.136
     - 3.198
     - 191.357
     - 201.852

The top's internal, switching and leakage figures are its own cells (9.533 mW at rev A,
9.335 mW at rev B, 10.496 mW at the 1200 grade). Its macro figure is four banks and the
any-hit partition at their own runs' power. The block's total is therefore 9.533 + 4 x
40.768 + 7.547 = 180.153 mW, and 10.496 + 4 x 45.700 + 8.556 = 201.852 mW at the 1200 grade.

Register files
--------------

.. list-table:: Each register file, base grade / 1200 grade
   :header-rows: 1

   * - register file
     - power (mW)
     - clock pins (mW)
     - ``ren_in`` high (of cycles)
     - ``wen_in`` high (of cycles)
     - ``ren_in``, ``wen_in`` transitions a cycle
   * - bank ``u_cbuf.g_macro[0]``
     - 5.870 / 6.587
     - 5.735 / 6.450
     - 0.127 / 0.126
     - 0.362 / 0.355
     - 0.233, 0.145 / 0.231, 0.146
   * - bank ``u_cbuf.g_macro[1]``
     - 5.870 / 6.587
     - 5.735 / 6.450
     - 0.127 / 0.126
     - 0.362 / 0.355
     - 0.233, 0.145 / 0.231, 0.146
   * - bank ``u_cstore.g_pair[0].g_macro[0]``
     - 5.872 / 6.588
     - 5.735 / 6.450
     - 0.064 / 0.062
     - 0.064 / 0.062
     - 0.110, 0.127 / 0.105, 0.123
   * - bank ``u_cstore.g_pair[0].g_macro[1]``
     - 5.870 / 6.587
     - 5.735 / 6.450
     - 0.064 / 0.062
     - 0.064 / 0.062
     - 0.110, 0.127 / 0.105, 0.123
   * - bank ``u_cstore.g_pair[1].g_macro[0]`` and ``[1]``
     - 5.864 / 6.579
     - 5.735 / 6.450
     - 0 / 0
     - 0 / 0
     - 0, 0 / 0, 0
   * - any-hit ``u_tags.u_table``
     - 5.876 / 6.592
     - 5.735 / 6.450
     - 0.255 / 0.247
     - 0.255 / 0.247
     - 0.004, 0.001 / 0.004, 0.001

``rclk`` and ``wclk`` of all 25 register files make 2.000 transitions a cycle at both
grades, one rising edge every cycle. A register file's clock pins draw 5.735 mW at 0.938 ns
(2 pins x 2 transitions x 1.345 pJ a cycle), and 6.450 mW at 0.834 ns. Bank 0's second
candidate-store pair was neither read nor written in the workload run, and still draws
5.864 mW each. Its internal power in ``power/instances.tsv``, 5.7351 mW, equals the clock
pins' figure. The tag table's enables stay high through the any-hit phase, so they change
only a few times in the run.

Shares of the bank and the block
--------------------------------

Dynamic power is internal plus switching. The clock pins' share is the Liberty energy times
the recorded clock transitions; the rest of a register file's dynamic power is its other
pins and outputs. The clock tree's switching includes the register files' clock pin load
(0.025 pF a pin).

.. list-table:: Shares, mW and percent of the level's power
   :header-rows: 1

   * - part
     - bank
     - block
     - bank 1200
     - block 1200
   * - register files' clock pins
     - 34.410 (84.4%)
     - 143.376 (79.6%)
     - 38.703 (84.7%)
     - 161.261 (79.9%)
   * - register files' other pins
     - 0.027 (0.1%)
     - 0.119 (0.1%)
     - 0.031 (0.1%)
     - 0.138 (0.1%)
   * - clock tree, dynamic
     - 2.215 (5.4%)
     - 12.649 (7.0%)
     - 2.365 (5.2%)
     - 13.729 (6.8%)
   * - logic, dynamic
     - 3.336 (8.2%)
     - 20.725 (11.5%)
     - 3.788 (8.3%)
     - 23.262 (11.5%)
   * - leakage, of which register files
     - 0.780, 0.773 (1.9%)
     - 3.284, 3.222 (1.8%)
     - 0.814, 0.773 (1.8%)
     - 3.463, 3.222 (1.7%)
   * - total
     - 40.768
     - 180.153
     - 45.700
     - 201.852

The estimate against these figures, for the base grade:

.. list-table::
   :header-rows: 1

   * - estimate
     - measured
     - result
   * - the 25 register files draw about 143 mW of 180 mW
     - clock pins 143.38 mW of 180.15 mW; the register files whole 146.72 mW
     - confirmed for the clock pins
   * - the logic of all levels is about 37 mW
     - standard cells 33.44 mW; 36.78 mW is everything but the register files' clock
       pins, and holds their 3.22 mW of leakage
     - corrected to 33.4 mW
   * - about 5.7 mW a macro
     - clock pins 5.735 mW; a register file whole 5.864 to 5.876 mW
     - confirmed for the clock pins; 5.87 mW whole
   * - about 34 mW of a bank's 40.8 mW
     - clock pins 34.41 mW of 40.77 mW; the six register files 35.21 mW
     - confirmed
   * - the macros' leakage is 3.2 mW
     - 3.22 mW
     - confirmed

At the 1200 grade the same shares read 161.3 mW of 201.9 mW for the clock pins, 37.2 mW
for the standard cells and 38.7 mW of a bank's 45.7 mW.

Next-largest shares
-------------------

.. list-table:: Block, mW including leakage, and percent of the block
   :header-rows: 1

   * - class
     - instances
     - base grade
     - 1200 grade
   * - registers on an ungated clock
     - 6,297
     - 8.288 (4.6%)
     - 9.341 (4.6%)
   * - registers behind a clock gate
     - 18,306
     - 5.111 (2.8%)
     - 5.607 (2.8%)
   * - clock tree
     - 3,287 / 3,189
     - 12.651 (7.0%)
     - 13.730 (6.8%)
   * - repeaters and port buffers
     - 17,354 / 17,069
     - 3.305 (1.8%)
     - 3.743 (1.9%)
   * - register files' leakage
     - 25
     - 3.222 (1.8%)
     - 3.222 (1.6%)
   * - other logic
     - 65,427 / 65,712
     - 3.132 (1.7%)
     - 3.769 (1.9%)
   * - hold buffers into register-file pins
     - 2,012 / 2,156
     - 0.413 (0.2%)
     - 0.627 (0.3%)
   * - other buffers into register-file pins
     - 257 / 139
     - 0.126 (0.1%)
     - 0.027 (0.0%)
   * - hold buffers elsewhere
     - 11,830 / 10,918
     - 0.410 (0.2%)
     - 0.387 (0.2%)

After the register files, the registers (13.4 mW) and the clock tree (12.7 mW) come next,
each about 7% of the block. Of the registers, 8.3 mW is on clocks with no gate: 2.4 mW at the
top's own 1,777 such registers, 1.4 mW in each bank (1,085) and 0.2 mW in the any-hit
partition. Of the clock tree, 2.9 mW is the top's, 2.2 mW each bank's and 0.9 mW the any-hit
partition's. Repeaters and port buffers draw 3.3 mW, 1.9 mW of it at the top. Hold buffers
draw 0.8 mW in all, half of it at the register files' pins.

The classes come from the netlist and the libraries. Clock tree: every buffer, inverter
and clock gate on the way back from a clock pin (registers, clock gates, register files,
partitions). Registers: the libraries' flip-flops and latches, ungated where no clock gate
stands between them and the clock port. Hold buffers: buffer and delay cells that the hold
repair named ``hold``. Those on a chain of buffers that ends at a register file's address,
data or enable pin are counted apart from the rest. Repeaters: every other buffer or delay
cell, and the inverters that the layout flow added (``rebuffer``). Other logic is the rest,
spare and tie cells included.

After the gating (release 1.3)
------------------------------

The same script on the clean-checkout sign-off runs of commit db6bb9c
(``make signoff``, 1.067 GHz), with the register files' IR allowance of the
partitions' configurations (4 mW each, 100 mW for the block) left out; it is
in the command's ``power_mw`` and in no instance:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - share (mW)
     - a bank
     - any-hit partition
     - block
   * - register files' clock pins
     - 3.536
     - 1.462
     - 15.606
   * - register files' leakage
     - 0.773
     - 0.129
     - 3.222
   * - clock tree
     - 2.089
     - 0.933
     - 12.022
   * - registers on an ungated clock
     - 1.410
     - 0.243
     - 8.303
   * - registers behind a clock gate
     - 0.888
     - 0.289
     - 5.124
   * - repeaters and port buffers
     - 0.346
     - 0.119
     - 3.314
   * - hold buffers
     - 0.103
     - 0.010
     - 0.652
   * - other logic
     - 0.535
     - 0.108
     - 3.030
   * - register files' other pins, and buffers into them
     - 0.074
     - 0.014
     - 0.310
   * - total (internal, switching, leakage)
     - 9.754
     - 3.307
     - 51.586

- The register files' clock pins fall from 143.4 to 15.6 mW. A bank's
  committed buffer now clocks its write pin in 36.2% of cycles and its read pin
  in 12.7%, a candidate-store pair 6.4% in bank 0's run (pair 1 not at all),
  the tag table 25.5% for both, which is its access rate.
- What comes next is the clock tree (12.0 mW), the registers on an ungated
  clock (8.3 mW, 2.4 mW of it at the top's 1,777) and those behind a gate
  (5.1 mW). Repeaters draw 3.3 mW, hold buffers 0.7 mW, and the register
  files' leakage 3.2 mW, which no clock gate touches.
- No further recovery was made in this release: each partition's workload
  power is under half of its goal (bank 9.75 mW against 20.4 mW, any-hit
  3.31 mW against 5.7 mW), and every layout was already to be signed off
  again. The clock tree and the ungated registers are the next candidates.

The script now takes a partition's IR allowance as its total less its
internal, switching and leakage power, and says so in its output; the
figures of release 1.2, which had no allowance, are unchanged.
