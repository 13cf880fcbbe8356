Bank mutants for release 1.4
============================

At release 1.3 the bank's sign-off benches caught 26 of 30 mutants of the
default draw, the bar, and 25 of 30 with ``--seed 2`` (Bench runs and
mutants). The bank's benches are the locked bench on the whole unit, which
reaches the bank only through the top and the any-hit partition, and the
register-file gate benches. This work drew the bank's mutants again on the
RTL of commit fc2b6f5 and sorted each survivor into a fault that some input
sequence within the specification shows at the bank's ports, or a change
that no such sequence shows. Each fault now has a test in a new extra bench,
``tests/bank_faults/bank_faults_tb.sv``.

Commit fc2b6f5 adds the ``WORDS`` parameter and the block ``g_array`` to
``hitbuf_regfile``. The draw comes from each expression's text, so the
``--seed 2`` draw can move with it: on fc2b6f5 it reads 24 of 30, where
release 1.3's figure is 25.

Counts
------

``signoff run signoff/hitbuf_bank.toml --only mutants -j 4``, before on commit
fc2b6f5 and after on commit 714734a, which adds the bench. Both draws are the
same before and after (every mutant's place and change), and no verdict
changed apart from the five named below.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before (fc2b6f5)
     - After (714734a)
     - The design's own bench alone, after
     - Survivors after
   * - default, all
     - 26 of 30
     - 26
     - 26
     - 26 (86.7%)
     - 10, 14, 21, 25
   * - default, control
     - 14 of 20
     - 20
     - 20
     - 19 (95.0%)
     - none
   * - ``--seed 2``, all
     - 26 of 30
     - 24 (fails)
     - 28
     - 23 (76.7%)
     - 17, 30
   * - ``--seed 2``, control
     - 14 of 20
     - 19
     - 20
     - 19 (95.0%)
     - none

Extra benches count for the mutants check but not at a release, where only
the design's own bench binds. The default draw holds the bar on that bench
alone; the ``--seed 2`` draw does not, and that bench is locked.

The mutants check took 162 s and 203 s before, 178 s and 162 s after, on four
cores. ``hitbuf_bank_1200`` with ``--seed 2`` gives the same draw and 28 of 30,
20 of 20 (154 s). ``hitbuf_bank_metalfix`` on the patched copy
(``make metalfix-source``) gives 26 of 30 and 20 of 20 with the same four
survivors as the default draw (188 s). Its new bench run, kind 3 as an abort,
passes there.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 44 30 18

   * - Mutant
     - Place and change
     - Verdict
     - Test
   * - 10
     - ``rtl/bank_write.sv:59``, ``buffer_rec[37]`` stuck at 1 on the hold
       input of ``if (commit_write)``
     - no fault
     - none
   * - 14, 25
     - ``rtl/bank_ray.sv:63``, ``buffer_slot == SLOT_W'(s)`` stuck at 0 in
       the logic of ``ready``, slots 55 and 0
     - no fault: a cycle that the specification leaves open
     - none
   * - 21
     - ``rtl/bank_ray.sv:172``, ``g_slot[37].begin_here`` stuck at 0 as the
       condition of ``if (begin_here)`` in the logic of ``ray_ended``
     - no fault within the specification's inputs
     - none
   * - 7 (seed 2)
     - ``rtl/bank_kind_decode.sv:17``, ``kind[0]`` stuck at 0 at pin A of
       ``u_keep_inv0``
     - fault
     - ``kind_3``
   * - 17 (seed 2)
     - ``rtl/bank_ray.sv:163``, bit 0 of the reset value of
       ``return_pending`` inverted, slot 11
     - no fault: equivalent from every reset
     - none
   * - 18 (seed 2)
     - ``rtl/bank_ray.sv:163``, ``rst_n`` inverted as the condition of
       ``if (!rst_n)`` in the logic of ``return_pending``, slot 40
     - fault
     - ``two_rays``
   * - 29 (seed 2)
     - ``rtl/bank_ray.sv:197``, ``ray_half[54]`` stuck at 1 in
       ``ray_half[s] == 1'(h)`` in the logic of ``return_pending``
     - fault
     - ``two_rays``
   * - 30 (seed 2)
     - ``rtl/bank_ray.sv:63``, the whole ``buffer_write && (buffer_slot ==
       SLOT_W'(s))`` stuck at 0 in the logic of ``ready``, slot 48
     - no fault: as 14 and 25
     - none
   * - 31 (seed 2)
     - ``rtl/bank_ray.sv:175``, the value after ``else if (end_here)``
       inverted in the logic of ``ray_active``, slot 26
     - fault
     - ``two_rays``
   * - 101 (seed 2, control)
     - ``rtl/bank_dreg.sv:67``, ``pending_1`` stuck at 1 in the logic of
       ``g_entry[45].write_1_hit``
     - fault
     - ``two_rays``

The slot of a mutant that the sign-off note does not name was read from the
mutated netlist (``mutants/mutated.v``) or from the new bench's failing run.

The faults:

- Mutant 7 makes the bank's decode end the search on kind 3, as the metal
  fix's decode does. The base's any-hit partition sends kind 3 to the bank as
  an ignore, so the locked bench cannot show it. At the bank's response port
  the base's decode takes kind 3 as neither accept nor end of search
  (Specification, Revision and kept decodes). With the mutant a kind 3 sends
  an end-only update and culls the ray's later candidates.
- Mutant 18 clears slot 40's two return-pending bits in every cycle. The
  slot is then freed as soon as its ray finishes, while the return of the
  half that its next ray will use still waits at the port, so that ray's
  commits would overwrite a record that has not left (Specification, Ray
  slots and the ray limit: a slot is free once that half has streamed out).
- Mutant 29 never marks half 0 of slot 54 as waiting at a finish. After a
  ray on half 1 finishes, the slot is then freed while the return of half 0
  still waits, as with mutant 18.
- Mutant 31 leaves slot 26 active after its end. A candidate after the end is
  then compared and can commit, where the interface drops it as a protocol
  error of code 2, and a second end is applied, where it is code 3.
- Mutant 101 writes the last commit's distance into entry 45 of the
  committed distance in every cycle while that commit's slot is 45. One cycle
  after a begin on slot 45, the new ray's tmax is replaced by the previous
  ray's committed distance, so a candidate closer than the tmax is culled
  (Specification, Commit rules: the committed distance of a new ray is its
  tmax).

The changes that are no fault:

- Mutant 10 (release 1.3's mutant 9). The buffer write register reaches only
  the write data of the committed buffer's macros, which are written only
  when ``buffer_write`` is 1. That flop is 1 only in the cycle after a
  commit, when the register has just been loaded with the commit's record.
- Mutants 14, 25 and 30 (release 1.3's 12 and 21). A ray finishes in the
  cycle in which its last commit is written into the committed buffer, one
  cycle early. The buffer is read no sooner than the cycle after the finish,
  so the record is right, and every run of the locked bench, which checks
  every return against the reference model, passes with each of them. Only
  the cycle of the finish, the return and the slot's free moves, and the
  specification leaves those depths open ("The depth of these paths is not
  visible as a limit at the ports", Specification, Pipelines and latency). A
  test that pinned that cycle would test the implementation.
- Mutant 21 (release 1.3's 17). The ended bit is already 0 at every begin,
  since a slot is offered again only after its free, which follows its
  finish, which clears the bit. It differs only for a begin on a slot that
  has ended and not finished, or whose end applies in the same cycle, which
  the allocator never sends (Specification, Ray slots and the ray limit). The
  sign-off proof's difference, at frame 5, drives such a begin.
- Mutant 17. After a reset, slot 11's half 0 reads as waiting. The bit is
  read only through the slot's free, which needs a finish first. The slot's
  first finish after the reset is of half 0 and sets the bit in both
  versions, and from that edge the two are equal. Before it, the free term
  is 0 in both. The sign-off proof found no difference in 8 frames and stays
  undecided. A PDR run of ``bank_ray`` against its mutant, from a reset, did
  not finish in 20 minutes and was stopped.

The new bench
-------------

``bank_faults_tb`` drives the bank alone, as ``tests/unit/bank`` does, and
checks each outcome that the specification and the interface give at the
bank's ports. It runs 3,951 cycles in 0.05 s. With it, all the bank's extra
benches take 0.16 s a run set, and the locked bench's ten runs about 12 s.

- ``two_rays``, for every slot below ``RAYS_PER_BANK`` with the return port
  held: a ray that commits and ends, a candidate and a second end after its
  end (codes 2 and 3, no update, no cull), the slot's free; a second ray,
  which must commit a candidate closer than its tmax, ends on the other
  half, and must not be freed while the first ray's return waits; then both
  returns in order with their records, and the free.
- ``kind_3``, on slot 3: a non-opaque candidate's request answered with kind
  3. With ``+kind3=ignore`` (the base) no update and no commit follow, and a
  later opaque candidate closer than the tmax commits and returns. With
  ``+kind3=abort`` (the metal fix) an end-only update with the tmax follows,
  the later candidate is culled and the ray returns a miss.

It is an extra bench of ``hitbuf_bank`` and ``hitbuf_bank_1200`` with
``+kind3=ignore``, and of ``hitbuf_bank_metalfix`` with ``+kind3=abort``.

Runs of the bench outside the sign-off command, built with Verilator as the
command builds its mutant benches (``mutants/bench2/build.log.cmd``, with this
bench in place of the gate bench):

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Result
   * - RTL of 714734a
     - ``+kind3=ignore``
     - BENCH PASS
   * - RTL of 714734a
     - ``+kind3=abort``
     - BENCH FAIL, 4 errors at the abort
   * - patched copy (``make metalfix-source``)
     - ``+kind3=abort``
     - BENCH PASS
   * - patched copy
     - ``+kind3=ignore``
     - BENCH FAIL, 3 errors after kind 3
   * - ``--seed 2`` draw, mutant 7
     - ``+kind3=ignore``
     - BENCH FAIL: ``the search goes on after kind 3: no distance update``
   * - mutant 18
     - ``+kind3=ignore``
     - BENCH FAIL: ``slot 40, second ray finished while the first ray's
       return waits: freed``
   * - mutant 29
     - ``+kind3=ignore``
     - BENCH FAIL: the same at slot 54
   * - mutant 31
     - ``+kind3=ignore``
     - the macro model stops the run: the candidate after the end commits
       and writes word 26 of the committed buffer in the cycle in which the
       finished ray's record is read
   * - mutant 101
     - ``+kind3=ignore``
     - BENCH FAIL: ``slot 45, second ray compares with its tmax: no distance
       update``
   * - mutants 17 and 30, and 10, 14, 21, 25 of the default draw
     - ``+kind3=ignore``
     - BENCH PASS

Commands
--------

::

  signoff run signoff/hitbuf_bank.toml --only mutants -j 4 --out build/mutants/bank_seed1
  signoff run signoff/hitbuf_bank.toml --only mutants -j 4 --seed 2 --out build/mutants/bank_seed2
  signoff run signoff/hitbuf_bank.toml --only mutants -j 4 --out build/mutants/bank_seed1_after
  signoff run signoff/hitbuf_bank.toml --only mutants -j 4 --seed 2 --out build/mutants/bank_seed2_after
  make metalfix-source
  signoff run signoff/hitbuf_bank_metalfix.toml --only mutants -j 4 --out build/mutants/bank_metalfix_after
  signoff run signoff/hitbuf_bank_1200.toml --only mutants -j 4 --seed 2 --out build/mutants/bank_1200_seed2_after

Every run was pinned to four cores. A mutant's run of the new bench is the
bench built on ``mutants/mutated.v`` with ``+signoff_mutant=N``.

Not run
-------

- Coverage, gate-level runs and every other sign-off check were not run for
  this work. Extra benches do not run on netlists.
- The bank of the 32-ray derivative was not drawn. The bench takes its slot
  count from ``RAYS_PER_BANK``. Built with ``RAYS_PER_BANK=32`` on the RTL of
  714734a and ``model/fakeregfile_64x64.sv``, it passes in 1,999 cycles.
- Mutant 17 is equivalent by the argument above, not by a finished proof.
