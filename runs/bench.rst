Bench runs and mutants
======================

The testbench in ``tb/`` drives every port of ``hitbuf`` from a traversal
model, a shader model and a register master, and checks each transfer against
the reference model in ``model/``. Its ten runs are listed in each level's
design JSON. All three levels run the same bench on the whole unit, and the
sign-off ``mutants`` check draws 30 mutants, 20 more in control logic, in the
level's own modules and runs the bench against each. A survivor is a mutant
that no run catches.

Bench runs
----------

``make bench`` (Verilator) on the bench of commit 4ef7a4c, with the RTL frozen
at 29458b5:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Seconds
   * - ``test=workload``
     - BENCH PASS
     - 0.5
   * - ``test=random_banks``
     - BENCH PASS
     - 0.3
   * - ``test=directed``
     - BENCH PASS
     - 7.8
   * - ``test=anyhit``
     - BENCH PASS
     - 2.7
   * - ``test=limits``
     - BENCH PASS
     - 1.2
   * - ``test=backpressure``
     - BENCH PASS
     - 2.8
   * - ``test=registers``
     - BENCH PASS
     - 3.5
   * - ``test=resets``
     - BENCH PASS
     - 5.9
   * - ``test=random,seed=1``
     - BENCH PASS
     - 2.1
   * - ``test=random,seed=2``
     - BENCH PASS
     - 2.0

The workload run prints ``cand_per_cycle`` 4.00, ``commit_per_cycle`` 4.00,
``ret_per_cycle`` 1.00, ``ahrsp_per_cycle`` 1.00 and
``dupd_latency_cycles`` 6. The random-bank run prints
``random_cand_per_cycle`` 2.95.

This work added four steps, each at the end of its run: ``stale_end`` in the
directed run, a request held across ``reg_rst_n`` in the resets run, and
responses before their request and a lone accept in the anyhit run. The
steps are described under the mutants they catch.

``make bench-fourstate`` (the four-state simulator) on the same bench passes the
three runs that changed: ``test=directed`` (90,232 cycles), ``test=resets``
(69,475 cycles) and ``test=anyhit`` (29,933 cycles), each ending in BENCH
PASS.

Mutants
-------

The first column is the last whole sign-off run of each level, with the bench
of commit 77a60ab (reports written at 01:34 for the bank, 02:50 for the top
and 01:38 for the any-hit partition, UTC on 2026-12-24). The second is
``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants -j 2``
with the bench of commit 4ef7a4c, into ``build/mutants_work/bank``, ``top``
and ``anyhit``. The any-hit run was made in an export of commit 4ef7a4c,
because the work tree had moved on (see Not run). Design, bench and coverage
pass in all three, with 100% of lines and branches covered.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Bar
     - Whole run, 77a60ab
     - This work, 4ef7a4c
     - Survivors now
   * - ``hitbuf_bank``
     - all
     - 26 of 30
     - 26
     - 26
     - 9, 12, 17, 21
   * - ``hitbuf_bank``
     - control
     - 14 of 20
     - 19
     - 20
     - none
   * - ``hitbuf``
     - all
     - 26 of 30
     - 28
     - 29
     - 20
   * - ``hitbuf``
     - control
     - 14 of 20
     - 20
     - 20
     - none
   * - ``hitbuf_anyhit``
     - all
     - 26 of 30
     - 27
     - 27
     - 5, 11, 17
   * - ``hitbuf_anyhit``
     - control
     - 14 of 20
     - 18
     - 19
     - 107

Every mutant that the whole runs caught is caught again: the draw is the same,
and each level's survivors now are a subset of its survivors then. The
mutants check took 614 s for the bank, 1,467 s for the top and 480 s for the
any-hit partition on two cores.

A first run of the bank on commit ce59ad0 gave 26 of 30 and 19 of 20: mutant
103 was caught, but mutant 110, caught before, survived. Its cause and fix
are given under mutant 110 below.

After the bank's RTL change
---------------------------

Commit 1c2f27b changed ``rtl/bank_ray.sv`` after the freeze, so that the
finish order rotates (Specification, Returns). The draw comes from each
expression's own text, so two of the bank's 30 mutants now fall in the new
rotation logic, and the numbers of the others moved. On commit cabb6bf (bench
of 4ef7a4c with the sequence ``pipeline_progress`` at the end of the directed
run) the bank read 24 of 30, below its bar of 26, and 20 of 20:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Fate
   * - 12
     - ``rtl/bank_ray.sv:80``, ``ready[31]`` stuck at 0 in ``ready[s] &&
       (SLOT_W'(s) >= finish_next)``, in the logic of ``ready_upper``
     - caught by ``finish_order``
   * - 17
     - ``rtl/bank_ray.sv:80``, bit 0 of a constant inverted in ``SLOT_W'(s)
       >= finish_next``
     - caught by ``finish_order``
   * - 9, 13, 20, 24
     - mutants 9, 12, 17 and 21 below, at their new lines
     - as below

The ``finish_order`` step, added at the end of the directed run in commit
6d0f67e, holds the returns while every slot holds a ray, ends bank 0's rays
from slot 63 down to 0, and then lets the returns go one at a time. The rays
that finish as they end leave from slot 63 down; the others, all ready by
then, must leave from slot 0 upward, since no ready slot lies at or above
the one after the last to finish. With mutant 12 slot 31 leaves last, and
with mutant 17 slot 1 does; both runs fail, and the run with no mutant
passes (scratch build of the cabb6bf draw). The any-hit partition on
cabb6bf reads 27 of 30 and 19 of 20, with the same survivors as on 4ef7a4c.

On commit 6d0f67e, with the RTL of that commit, the same sign-off checks
(into ``build/mutants_work/bank_head2``) give:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Bar
     - cabb6bf
     - 6d0f67e
     - Survivors on 6d0f67e
   * - ``hitbuf_bank``
     - all
     - 26 of 30
     - 24
     - 26
     - 9, 13, 20, 24
   * - ``hitbuf_bank``
     - control
     - 14 of 20
     - 20
     - 20
     - none
   * - ``hitbuf_anyhit``
     - all
     - 26 of 30
     - 27
     - not run
     - 5, 11, 17 on cabb6bf
   * - ``hitbuf_anyhit``
     - control
     - 14 of 20
     - 19
     - not run
     - 107 on cabb6bf

The top on 6d0f67e (into ``build/mutants_work/top_head2``) reads 29 of 30
and 20 of 20, with mutant 20 the one survivor and every other verdict the
same as on 4ef7a4c. Its design, bench and coverage pass (909 of 909 lines,
276 of 276 branches), and its mutants check took 995 s. The top was not run
on cabb6bf.

Design, bench and coverage pass on the bank (310 of 310 lines, 127 of 127
branches). Its mutants check took 560 s. Every bank mutant caught on cabb6bf
is caught again on 6d0f67e. The any-hit partition was not run on 6d0f67e;
its RTL is unchanged there, and the one bench change is the new step at the
end of the directed run. ``make bench`` passes all ten runs on 6d0f67e
(directed 10.4 s), and the four-state simulator passes its directed run
(98,398 cycles).

Bank survivors
--------------

The last whole bank run left four survivors in the first draw and one in the
control draw. Mutant numbers and lines in this section are those of the draw
on the RTL of 29458b5.

Mutant 103 (control), ``rtl/bank_commit.sv:181``, ``c_advance`` stuck at 1 in
``r_valid && r_beg && c_advance``. A begin in stage R is applied in every
cycle in which stage C holds, instead of once as its word leaves stage R. The
specification makes this visible: a slot is active from its begin until its
end reaches the bank, and an end on a slot that is not active is dropped with
code 3. The ``stale_end`` sequence of the directed run repeats the end of a
finished ray of bank 0 so that it waits in stage C beside a fifth non-opaque
candidate, while the next begin on the same ID waits right behind it. With the
mutant the end meets an active slot and applies, and the begin, applied once
more as its word leaves stage R, keeps the new ray open. The code 3 is lost,
and the run fails on the count of protocol errors (``counter 19 reads 4,
expected 5``). Caught.

Mutant 110 (control), ``rtl/bank_ray.sv:182``, ``rsp_slot == SLOT_W'(s)``
inverted in ``rsp_commit && (rsp_slot == SLOT_W'(s))``, in the logic of
``u_ray.hit``, at one value of the slot loop. An accept's commit then sets the
hit bit of that slot whenever another slot of the bank commits by an accept,
and not when the slot itself does. The last whole run caught it in the anyhit
run, through its random traffic alone. The first run of this work put the new
any-hit step in the middle of that run, the random phases behind it drew other
traffic, and mutant 110 survived (control 19 of 20 again, with 103 caught).
The new steps now come after every earlier step of their runs, so those steps
draw what they drew before. The anyhit run also ends with a step aimed at
this case (Interface, Returns): every slot of every bank holds a ray, one ray
of bank 0 commits by an accept alone, and every other ray must return a miss.
With the mutant that step fails by itself (``return for ID 37: a miss must be
all zero``). Caught.

Mutants 12 and 21 (first draw), ``rtl/bank_ray.sv:63``, ``buffer_slot ==
SLOT_W'(s)`` stuck at 0 in ``buffer_write && (buffer_slot == SLOT_W'(s))``,
in the logic of ``u_ray.ready``, at two values of the slot loop. A ray then
finishes in the cycle in which its last commit is written into
``bank_cbuf``, one cycle earlier than the design does. The record is still
read correctly, because the finish queue puts one cycle between the finish
and the ``bank_cbuf`` read. At the ports the ray's return, and the offer of
its slot to a new ray, come one cycle earlier. A traced run of ``test=random
+seed=1`` shows it for mutant 21: the return of ID 80 is presented at edge
362 in place of 363, and the ID is offered again one cycle sooner, while
every transfer passes the model. In the same run mutant 12 changes no port
value, since no ray of its slot met that case. These mutants are not
equivalent, but the only change is in a latency that the specification
leaves open ("The depth of these paths is not visible as a limit at the
ports", Specification, Pipelines and latency). A test that pinned that cycle would test the
implementation, so none was written, and both stay survivors.

Mutant 17 (first draw), ``rtl/bank_ray.sv:137``, ``g_slot[38].begin_here``
stuck at 0 as the condition of ``if (begin_here)``, in the logic of
``u_ray.ray_ended``. A begin on slot 38 then no longer clears the slot's
ended bit. Equivalent: the ended bit is set only by an end that applies and
cleared by the finish, and a slot is offered again only after its ray has
finished (Specification, Ray slots and the ray limit). At every begin the bit
is therefore already 0, and in that cycle neither an end nor a finish can
name the slot, so both versions leave it at 0. A traced run of ``test=random
+seed=1`` with the mutant gives the same port values at every edge.

Mutant 9 (first draw), ``rtl/bank_write.sv:59``, ``buffer_rec[37]`` stuck at
1 on the hold input of ``if (commit_write)``. In a cycle without a commit the
buffer write register's bit 37 turns to 1. Equivalent: that register reaches
only the write data of the ``bank_cbuf`` macros, and ``buffer_write``, their
write enable, is 1 only in the cycle after a commit, when the register has
just been loaded with the commit's record. Reset clears ``buffer_write``. The
changed bit is never written, so no read and no port can see it. The traced
run above gives the same port values at every edge.

Top survivors
-------------

Mutant 22, ``rtl/hitbuf.sv:95``, ``reg_rst_q`` stuck at 1. The register port
front end is then never reset, and only ``rp_ack`` follows ``reg_rst_n``. The
interface specification says that after ``reg_rst_n`` the front end serves
``rp_req`` only after seeing it low once, and that ``reg_rst_n`` abandons an
access in flight with ``rp_ack`` staying 0. The resets run now holds
``rp_req`` high across ``reg_rst_n`` in each phase of an access and after its
acknowledge, and checks that no acknowledge rises until ``rp_req`` has been
low. The mutant serves the held request again, and the run fails at all
eight offsets. Caught.

Mutant 20, ``rtl/hitbuf_ret.sv:91``, the value after ``if (take[b])`` stuck
at 1, in the logic of ``u_ret.pick_found``. When no bank presents a return,
the arbiter grants the bank it granted last. That bank's next return can then
leave one cycle earlier, ahead of another bank's. The grant is still given
only when the port skid will be empty, and a word is taken only with its
bank's valid, so no return is lost or doubled, and returns of one ID keep
their order. A traced run of ``test=random +seed=1`` shows it: at edge 117
the port presents the return of ID 80 where the design presents that of ID
81, and every transfer passes the model. Only the return path's latency and
the order between IDs change, and the specification leaves both open, so it
stays a survivor.

Any-hit survivors
-----------------

Mutant 105 (control), ``rtl/ah_tags.sv:86``, ``outstanding[check_index]``
stuck at 1 in the logic of ``check_hit``. The tag check then compares only the
generation. The interface specification drops a response whose index is not
outstanding with code 4, and the bench's stale responses had only ever
differed in generation. The anyhit run now answers, after a drain, twelve tags
that are not outstanding but carry the generation of their index's next
issue. The mutant takes them as valid, reads old table entries and commits
on rays that have none waiting. Caught.

Mutant 17, ``rtl/ah_rsp.sv:122``, ``rsp_error`` stuck at 0 as the condition of
``read_kind <= KIND_IGNORE``. A kind 3 response then reaches its bank as kind
3 instead of 0. The bank commits only on kinds 1 and 2 and enters end-search
only on kind 2, so it frees the candidate slot as for an ignore. No port of
the unit differs. The partition's own ``ahs_kind`` output does differ, but the
level's bench is the unit's bench, so no test in it can see that output. It
stays a survivor. Traced runs of ``test=anyhit`` and ``test=resets`` with the
mutant give the same port values at every edge, as they do for mutants 107 and
5 below.

Mutant 107 (control), ``rtl/ah_send.sv:30``, ``load`` stuck at 1 as the
condition of ``if (load)`` for bank 2. The response register of bank 2 then
loads its slot, candidate slot, kind and t in every cycle. Its valid flop is
unchanged, and the bank reads those fields only through stages that its valid
qualifies, so no port of the unit differs. It stays a survivor for the same
reason as mutant 17.

Mutant 5, ``rtl/ah_out.sv:35``, reset left out of ``sent <= 1'b0``. The
request event flop then samples the handshake in reset too, so it can read 1
for one cycle after the partition's first reset edge. The event counters are
held in reset then, so no counter and no port of the unit differs for any
reset of the specified minimum length. It stays a survivor.

Mutant 11, ``rtl/hitbuf_skid.sv:33``, ``skid_valid | in_take`` stuck at 1 in
the input skid of bank 0's requests. Its ready then follows only whether the
main register loads, so it falls in cycles in which the skid register is
empty and could have taken a word. No request is lost or doubled; bank 0's
requests can wait a cycle longer in the bank's queue. In the traced runs
of ``test=anyhit`` and ``test=resets`` the request timing changes and every
transfer passes the model. The workload run with the mutant still prints
``ahreq_per_cycle`` 1.00 and ``ahrsp_per_cycle`` 1.00, and the specification
sets no rate per bank, so it stays a survivor.

Not run
-------

- Gate-level runs of the bench (sign-off ``gatesim``) and every other
  sign-off check were not run for this work. The new steps have run on RTL
  only.
- The seven runs whose steps did not change were not run again in the
  four-state simulator.
- From commit aba9a2e on, the directed run ends with the sequence
  ``pipeline_progress``, which failed on the RTL of 29458b5, and with it
  every level's ``bench``, ``coverage`` and ``mutants`` checks. The any-hit
  figures for 4ef7a4c were therefore taken in an export of that commit, and
  the bank and top runs had built their bench before that sequence was
  included. The sequence passes from commit 1c2f27b on.
- The any-hit unit bench (``tests/unit/anyhit``) checks that a kind 3
  response leaves the partition as an ignore. Built against the any-hit draw
  in a scratch folder, it catches mutant 17 and misses 5, 11 and 107. It is
  not a bench of the level's sign-off configuration, so the figures above do
  not count it.
- Bank mutants 12 and 21, top mutant 20 and any-hit mutant 11 change only
  latencies or orders that the specification leaves open, and stay
  survivors. Bank mutants 9 and 17 are equivalent at the unit's ports, and
  any-hit mutants 5, 17 and 107 differ only at the any-hit partition's own
  outputs. All of them stay in the draw as survivors.

The traced runs named above were made outside the sign-off command. The
sign-off run's mutant bench was rebuilt in ``build/mutants_work`` from its
mutated RTL and the work tree's bench, run with ``+signoff_mutant=N`` and
``+trace_from=0``, and compared edge by edge with the same run with no
mutant on. These builds are not part of the project.
