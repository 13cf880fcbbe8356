The 1200 grade's top: scan enable slew, channel gates and gated skew
====================================================================

The clean-checkout run of commit 6fce03d left three misses at the grade's top
(run record "Sign-off of release 1.2's base"): ``electrical`` failed on 35
scan-enable pins at 0.336 ns against 0.32 ns, flat timing read 122.5 ps of skew
at SS against 100 ps, and ``check-floorplan`` found 2 logic cells in the
channels. Each cause was read from that run's layout, and each fix is a setting
of the grade's top alone (``flow/settings/hitbuf_1200.tcl``). The release's
layouts run the same commands as before.

The trials below started from copies of that run's grade layouts, each from the
stage that it changed, on eight threads as the clean runs use (the first on
four).

Scan enable slew
----------------

The 35 pins hang on ``net9587``, driven by ``load_slew9587``. The placement
stage's slew repair made that buffer a BUFx10, with 20% of margin. The routed
repair of the finish stage sized it down to BUFx2, with its 34 loads 26 um
away. Case analysis holds ``scan_en`` at 0 in functional mode and at 1 in
shift, so the layout tool propagates no slew through its tree. Repair sees no
limit there, and a large buffer on a net that carries no timing looks like
wasted area. Sign-off still judges the slew. Its figure at SS was 0.336 ns,
and the flow read 340.6 ps with the case lifted.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - trial
     - result
   * - routed repair with ``-case_ports`` and 10% slew margin for its slew repair
     - no change: ``load_slew9587`` stayed BUFx2
   * - a routed round of slew repair alone, with the case lifted
     - 146 nets over the limit with the case lifted; 226 buffers in 209 nets; the flow's
       setup fell to -46.7 ps (``scan_out[6]``, ``rst_q``); dropped
   * - the tree's buffers held (dont_touch) through the routed repair, released after
     - BUFx10 kept; 397 buffers held; flow setup +2.4 ps; worst slew on the tree 215 ps in
       the flow's timing

The third is kept as ``keep_case_trees``. With the tree as placement built it,
the flow's worst slew on the tree is 262.1 ps on the final layout.

Logic cells in the channels
---------------------------

``remap10622`` (NOR2x1) was made by the setup repair of the placement stage at
(155.0, 60.2) um, in the south channel. Every pin of it meets a repeater of a
long wire (``rebuffer5821``, ``rebuffer10385``, ``rebuffer10419``,
``rebuffer10829``, ``rebuffer10994``). The tree and global-route stages join
each new gate to the group of its grouped neighbours, and this one had none, so
it stayed free. With ``join_through_buffers`` such a gate takes the groups of
the first grouped cells along its buffer chains, up to six buffers away. On the
trial layout the tree stage joined 34 new gates and left 7 free, and
``make GRADE=1200 check-floorplan`` found no logic cell in the channels.

Skew behind the csr's clock gate
--------------------------------

The 14 latest registers were ``u_csr.enable``, ``u_csr.limit`` and
``u_csr.read_hold[0..5]``, at up to 546.5 ps at SS. Their clock passes
``clkbuf_leaf_18_clk``, then ``clkgate_buf11110`` (BUFx12, 60.9 ps), the gate
``clockgate$_2`` (25.6 ps) and ``clkbuf_0__06086_`` (38.3 ps). The BUFx12 is
the tree stage's own buffer for clock gates over 40 um from their driver
(``clock_gate_reach``). It is inserted after the tree builder has balanced the
gated branch, so its whole delay makes those registers late.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - trial
     - skew, SS
     - latest
     - setup, SS
   * - base layout (6fce03d), scan tree held
     - 123.0 ps
     - 546.5 ps
     - -2.5 ps
   * - ``repair_clock_tree -max_skew 75`` after the gates' buffers
     - no change: the tool changed 0 clock cells
     -
     -
   * - gates' buffer on the net before the leaf buffer
     - 100.9 ps
     - 523.0 ps
     - +14.1 ps
   * - as above, tree limit 65 ps
     - 93.7 ps
     - 493.7 ps
     - +4.9 ps

Skew, latest arrival and setup are from ``make flat-timing-1200`` on the trial
layouts. With the buffer hung one stage up, the crossbar's store registers
(``u_xbar.g_store[*].hit``) became the latest, at 523.0 ps. The tree limit of
65 ps then brought the top's registers to 412.6 to 492.1 ps, and every level's
to 400.0 to 493.7 ps. Both are kept: ``clock_gate_buffer_up`` and
``clock_max_skew 65``. On the same layout flat timing passed at FF with 47.8 ps
of skew and +10.4 ps of hold. The flow's own timing of the finished top read
+1.1 ps of setup and +10.4 ps of hold under rev B's budgets.

Result
------

The trial layout with all three settings is byte-identical to the grade top's
layout in the clean-checkout run of commit e43c1f0 (``finish.def`` compared),
which gave ``hitbuf_1200`` SIGNOFF OPEN on the ``ir`` ``tool:`` row alone:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - commit 6fce03d
     - commit e43c1f0
   * - ``electrical``, worst slew at SS
     - fail, 0.336 ns on 35 scan-enable pins
     - pass, 0.2551 ns (``u_xbar.g_store[5].hit[78]`` SE)
   * - setup, hold (sign-off)
     - +3.6 ps, +8.8 ps
     - +4.8 ps, +9.9 ps
   * - flat timing, skew at SS and FF
     - 122.5 ps (miss), 70.2 ps
     - 93.7 ps, 47.8 ps
   * - flat timing, insertion at SS
     - 546.0 ps
     - 493.7 ps
   * - logic cells in the channels
     - 2 (miss)
     - 0
   * - power at TT
     - 201.82 mW
     - 201.85 mW

The run of commit dfae7e9 gave the same layout and passed every item of
``electrical``, but the check failed on its pending row, which had nothing
left to cover; commit e43c1f0 drops the row.
