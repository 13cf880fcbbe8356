Allocator round-robin on the begins taken
=========================================

Up to commit 14db560 the allocator's round-robin pointer advanced on every
offer, whether or not a begin was taken, and the bank on offer was skipped for
the next choice. The offer therefore stepped to the next bank in every cycle,
and begins at a steady spacing followed the cycle count, not the begins. From
an empty unit, 40 begins raised in every fourth cycle all went to one bank, and
at a spacing of 2 or 6 they went to two banks.

From commit b55a79d the allocator forms two offers from flops, one for a begin
taken at the coming edge, which skips the bank on offer, and one for none,
which keeps to the bank after the last begin taken. ``ray_beg_valid`` and the
``ray_beg_ready`` flop select between them at the inputs of the offer's flops
(Specification, Top units). The rule is stated in the cycle in which an ID is
chosen, one cycle before it appears (design review AL-1).

Bench
-----

``make begin-spread`` runs the begin-spread bench on the release's RTL and at
32 rays per bank, seeds 1 and 2. It checks, from an empty unit, steady
spacings of 1 to 8 cycles from 8 start cycles each and 16 trials of random
gaps, each begin going to the bank after the previous one's and 10 of 40 to
each bank. It fills the unit at random gaps and at spacing 1, one begin per
cycle, then ends rays of banks 1 and 3 and checks that new begins skip the full
banks in order. Last, bank 0 is held behind a fifth non-opaque candidate of
one ray with a begin in its command word, later begins must skip it, and every
ray begun must return.

.. list-table:: make begin-spread, 4 runs
   :header-rows: 1

   * - allocator
     - result
     - first failure
   * - before the mend (commit 14db560)
     - 4 of 4 runs fail
     - ``spacing 2 start 0: begin 1 went to bank 2 after bank 0``
   * - offers a bank whose word holds a begin (``held_word_offered``)
     - 4 of 4 runs fail
     - ``held bank: begin 7 went to bank 0 after bank 3, not to bank 1``, and 11 returns of 13 rays
   * - commit f2f814d
     - 4 of 4 runs pass
     - none

The two faulty allocators are planted by the top's configuration as
``[[fault]]`` rows (``begins_follow_offers``, ``held_word_offered``, and the
first at 32 rays in ``hitbuf_r32``). The locked bench passes 10 of 10 runs on
the new RTL, and the top's unit benches pass.

Layout
------

The begin port's valid now drives the selects of 11 flops. On the first layout
of commit b55a79d the repairs before routing gave its net three strong SLVT
buffers, and after routing ``ray_beg_valid`` to ``u_alloc.beg_port_valid``
missed hold by 15.2 ps at SS, where that flop's clock comes 76.0 ps after the
register that the port budgets count from.

.. code-block:: text

   ray_beg_valid (in)                  12.2  449.8
   max_length9903/Y (BUFx6f_ASAP7_75t_SL) 26.1  475.9
   rebuffer318/Y (BUFx6f_ASAP7_75t_SL)    19.1  494.9
   rebuffer8194/Y (BUFx6f_ASAP7_75t_SL)   18.2  513.2
   u_alloc.beg_port_valid$_DFF_P_/D        2.6  515.8
   data required time                          531.0
   slack (VIOLATED)                            -15.2

The release's top had no repair on the routed design. Commit a6697fa gave it
the 1200 grade's. That repair read the port budgets as they stood before the
routed parasitics, where it saw no hold slack below +4.6 ps, and its repair of slew
and long wires added 695 buffers and took ``ah_req_data[29]`` from +50.4 to
+5.4 ps of setup slack. Commit 02c3980 takes the budgets again on the
extracted design before the repair and leaves slew and capacitance to the
repairs before routing (``routed_repair_rereads_sdc``,
``routed_repair_skips_design``); the derivative's top takes the same settings.

The 1200 grade's top is laid out to rev B's budgets, which it is not signed
off with. On the first layout of commit b55a79d its routed repair stopped at
``ah_rsp_tag[5]``, 14.8 ps short under rev B's 515 ps response budget, and
``ah_req_data[49]`` was left 12.8 ps short in flat timing under rev A's. With
``set_opt_config -close_reachable`` (commit 633ac5a) the repair goes on to the
ends within reach.

.. list-table:: Tops at finish, the flow's own reports (setup and hold WNS)
   :header-rows: 1

   * - top
     - first layout of b55a79d
     - final settings
   * - release, rev A and rev B budgets
     - setup +50.4 ps, hold -15.2 ps
     - setup +50.4 ps, hold +10.3 ps (commit 02c3980)
   * - derivative r32
     - not laid out
     - setup +35.2 ps, hold +11.0 ps (commit 02c3980)
   * - 1200 grade, rev B budgets
     - setup -11.3 ps, hold +10.8 ps
     - setup -11.6 ps on ``ah_rsp_tag[5]`` alone, hold +10.8 ps (commit 633ac5a)

``flat-timing-1200`` on the grade's layout of commit 633ac5a passes at both
corners in both modes: setup +4.0 ps at SS, hold +10.5 ps at FF, skew 85.8 ps
at SS. On the first layout it missed setup by 12.8 ps at SS.

The sign-off command's ``slack`` and ``electrical`` alone on the release's top
of commit 02c3980 gave setup +94.7 ps and hold +9.4 ps, and on the grade's top
of the first layout setup +5.5 ps and hold +10.0 ps.
