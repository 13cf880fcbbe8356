Model checking
==============

The any-hit protocol and the bank's commit pipeline are checked with two
Murphi models before their RTL is written. The models are in ``protocol/``
and are checked with Rumur. ``make model`` installs Rumur if it is missing,
compiles each generated checker with ``-O2 -mcx16`` and runs it on one
thread. It makes every run and fails at the end if a property failed or a run
took more than 5 minutes. A state from which no step is possible is an error
in every run (Rumur's ``stuck`` deadlock check), so that the environment's
rules can never hide behaviour by leaving a state without a successor.
``make model-faults`` runs the fault variants, each of which must fail on the
property named for it. Neither target runs in CI.

Any-hit messages
----------------

``protocol/anyhit_messages.m`` holds the messages between the banks' request
queues, ``ah_arb``, ``ah_tags``, ``ah_rsp``, the shader and ``rst_n``. Each
rule is one message or one local step, so every interleaving is covered.

========================== ======================================================
Part                       Size in the model
========================== ======================================================
banks                      2, one ray slot each, reused without limit
candidate slots            1 per ray, request queue of 1 entry per bank
tags                       2 indices, 1 generation bit each
shader                     answers late, in any order, kind 0 to 3, may send a
                           response twice
response channel           2 entries, unordered
``rst_n``                  once, at any step
========================== ======================================================

A request takes any free index, which covers every free-list order. The
shader may send a response twice, and the copy may arrive at any later time.
``rst_n`` clears every state and the shader discards its requests and the
responses that it has not yet sent.

The model checks:

- ownership: an outstanding index belongs to exactly one candidate slot, and
  the tag table points to it; a queued candidate slot is in its queue once;
  a free ray slot owns no candidate slot and no pending end;
- data: a response that passes the tag check answers the request now
  outstanding on its index, and reaches the candidate slot that waits for it;
- order: the answer to an outstanding request is never dropped; a response
  or an end update never reaches a freed ray slot;
- deadlock: from every state the unit can reach a state with every ray
  finished, no tag outstanding and no response in flight (a liveness
  property, so no request stays unanswered and no tag or slot leaks).

Because ``rst_n`` may be used once, every state reachable without a reset is
also checked after the reset, where the liveness property cannot be met by a
reset.

The progress run (``PROGRESS``) adds a step at which traversal stops sending
new work. From then on no ray begins and no candidate takes a candidate slot,
but traversal still ends its rays and the shader still answers. Every order of
the remaining steps must then drain the unit within 18 steps, and no state
before the drain may be left without a step. This rules out a deadlock and a
cycle of steps that never drains, whatever the order of the banks, the tag
indices and the responses. The bound of 18 steps is exact: 17 fails.

Commit pipeline
---------------

``protocol/commit_pipeline.m`` holds one bank cycle by cycle. One rule
firing is one rising edge of ``clk``. The inputs of the cycle are chosen
freely: a command word from the crossbar, a response from the any-hit
partition for any waiting candidate slot, whether the any-hit partition
takes the entry of ``bank_ahq``, and whether the return path has space for a
finish.

========================== ======================================================
Part                       Size in the model
========================== ======================================================
ray slots                  2, reused without limit
candidate slots            1 per ray
distances                  candidates 0 and 1, tmax 2
candidates per ray         2
input skid buffer          a skid register and stage R as its output register,
                           ``xb_ready`` from a flop, as ``hitbuf_skid``
stage R, stage C           one command each, with its held distance in stage C
response path              read stage (``bank_dreg`` port B), commit stage
``bank_dreg``              write port 1 (commits), write port 2 (tmax at begin)
``bank_ahq``               output and skid register, space from a flop, as
                           ``hitbuf_skid``; no space holds stage C
``bank_cbuf`` write        registered, one cycle after the commit
update port                one update per cycle
finish                     one ray per cycle in ``bank_ray``'s rotating order,
                           while the return path has space
========================== ======================================================

A begin writes tmax through port 2 when its word leaves stage R, as
``beg_write`` does. The return path is a space signal that the environment
chooses in every cycle in which a slot may finish. The finish takes the
lowest ready slot at or above the slot after the last one to finish, else the
lowest ready slot, as ``bank_ray`` does from commit 1c2f27b on.

The pipeline has only the stalls and bypasses of the plan. Stage C holds for
a full ``bank_ahq``, for a non-opaque candidate with no free candidate slot,
and for an opaque candidate that would commit while the response in the
commit stage takes the update port. While a command waits in stage C, every
write to its slot from either write port replaces its held distance, and the
response path gets the same forwarding.

The update port follows the RTL's rule. An accept that commits sends its
commit update, with ``end = 1`` for an accept-and-end-search. An
accept-and-end-search that does not commit sends an end-only update in the
same cycle, with the distance that it compared against as t. A candidate of
another ray that would commit in that cycle holds for one cycle. A candidate
of the same ray is culled, because the end-search of this cycle counts as
earlier. The response's candidate slot stays pending until the edge at which
its update leaves, so the finish cannot come earlier. The model has no
pending-end bit.

The model checks:

- the committed distance of every active ray equals the minimum of tmax, of
  every opaque candidate that reached stage C outside end-search, and of every
  accept that reached the commit stage;
- the commit updates of a ray strictly fall, and an end-only update carries
  the committed distance;
- at most one update leaves per cycle, and every accept-and-end-search sends
  an update with ``end = 1`` in its own commit cycle (DR-12);
- a command in stage C and a response in the commit stage always compare with
  the current ``bank_dreg`` value of their slot (DR-1);
- a ray never finishes with a commit unwritten, a response in the response
  path, a candidate slot pending or its end update unsent, and its record in
  ``bank_cbuf`` then holds its committed distance (DR-6);
- no update is sent for a freed slot, so the end update never follows the
  reuse of the slot;
- the skid buffer never takes a word while ``xb_ready`` is 0, and never
  takes one while its skid register is full.

Progress
--------

The pipeline's safety run lets the environment wait without limit. The
progress runs (``PROGRESS``) bound the environment as the interface
specification allows, and check that the bank's own work completes within a
bound. A deadlock of the bank, or a cycle of states that makes no progress,
shows as a wait past the bound. A state that the environment's bounds would
leave without a next cycle is reported by the stuck check.

.. list-table::
   :header-rows: 1

   * - Environment bound
     - Cycles of waiting, at most
   * - the any-hit partition takes the entry of ``bank_ahq``
     - 1
   * - the shader answers a request that has left, the oldest first
     - 2
   * - the return path refuses a finish, in a row
     - 4

The interface specification bounds none of these, so each bound is a legal
environment. The return path's bound covers four banks on one return per
cycle and a register file that holds ``ret_ready`` low for a short time.

.. list-table::
   :header-rows: 1

   * - Progress bound
     - Cycles, at most
   * - cycles in a row with a word in the bank and none leaving stage C
     - 7
   * - from a ray's end to its finish
     - 17

Each bound has its own run, so that only its own counters add to the states.
The command bound of 7 is exact (6 fails). Command words leave in order, so a
bound on the time between two words that leave stage C bounds every accepted
candidate, begin and end. Together with the environment's bounds it covers
every request in ``bank_ahq``, every waiting candidate slot and every
response, which leaves the response path two cycles after it arrives. The
command run has the safety run's distances. With one candidate slot per ray,
``bank_ahq`` never holds more than the two rays' requests, so stage C never
holds for a full queue while its ray has a free candidate slot. Run
``pipeline_command_full_queue`` therefore takes two candidate slots per ray
and one candidate distance (0) below tmax (1), and reaches that hold. The
finish runs take one candidate slot per ray and one candidate distance, to
stay within 5 minutes. With two slots per ray a finish run took 274 s before
the rotating order's pointer was added to the state. Commits, culls and
holds behind an update or for a full candidate slot all still occur in them.

Every ended ray finishes within 17 cycles (16 fails). Before commit 1c2f27b,
``bank_ray`` took the lowest ready slot, and the finish bound failed
(Counterexamples). That order is kept as fault 7.

Results
-------

The runs below are ``make model`` and ``make model-faults`` on the models of
commit 6a16534, each on one thread pinned to one core of the project's
machine while other jobs ran on its other cores. On one thread a run explores
the same states every time. The states and rules of a failing run are those
explored until the error. Both targets pass.

=================================== ========== ============= ======== =================
Run                                 States     Rules fired   Time     Result
=================================== ========== ============= ======== =================
``messages``                        103,560    495,412       4 s      no error
``messages_progress``               936,745    4,246,749     30 s     no error
``pipeline``                        677,446    3,113,804     99 s     no error
``pipeline_command``                1,551,732  6,497,294     243 s    no error
``pipeline_command_full_queue``     549,760    2,502,638     125 s    no error
``pipeline_finish``                 513,722    1,773,808     59 s     no error
``late_duplicates``                 19,394     72,908        0 s      error, expected
``messages_fault_1``                862,428    3,518,885     21 s     error, expected
``pipeline_fault_1`` (DR-1)         262,873    954,598       30 s     error, expected
``pipeline_fault_2`` (DR-6)         54,455     102,920       3 s      error, expected
``pipeline_fault_3`` (DR-12)        166,327    407,698       11 s     error, expected
``pipeline_fault_4``                165,984    406,278       12 s     error, expected
``pipeline_fault_5``                932,673    3,252,716     102 s    error, expected
``pipeline_fault_6``                313,361    1,054,012     38 s     error, expected
``pipeline_fault_7``                498,712    1,701,533     53 s     error, expected
=================================== ========== ============= ======== =================

``pipeline_command`` takes 243 s of its 300 s. The pointer of the rotating
finish order doubled the pipeline's states. Each fault run fails on the
property named for it below.

Faults 1 to 3 of the pipeline restore faults of the first plan. Fault 1 lets
a held command see only the previous cycle's commit. Fault 2 frees a
candidate slot when its response arrives and lets the finish skip the commit
write. Fault 3 holds a
candidate only behind an accept that commits, not behind an end-only update.
Fault 4 lets the finish ignore an accept-and-end-search in the commit stage,
whose end update has not left yet. Each is found by the property named for
it: fault 1 by the stale compare, fault 2 by a finish with a response in the
read stage, fault 3 by two updates in one cycle and fault 4 by a finish with
the end update unsent. They run in the safety configuration.

Faults 5 and 6 lose progress and break no safety property. Fault 5 holds
the space flop of ``bank_ahq`` at 0 once the any-hit partition has taken an
entry, so a later closer non-opaque candidate holds stage C for good. The
command bound finds it. Fault 6 leaves the candidate slot of an ignore
pending, so its ray never finishes. Fault 7 takes the lowest ready slot at
each finish, the order of the RTL before commit 1c2f27b. The finish bound
finds both. Fault 1 of the message model leaves a
response that fails the tag check on the response channel, so that it
arrives again without end. The drain bound finds it.

Fault 3 at the ports of one bank, with distances 0 and 1 below tmax 2:

1. Ray 1 begins. A non-opaque candidate at t = 0 takes its candidate slot and
   its request is taken by the any-hit partition. An opaque candidate at
   t = 0 commits, so ray 1's committed distance is 0.
2. Ray 0 begins and sends an opaque candidate at t = 0.
3. The answer to ray 1's request, accept-and-end-search, reaches the commit
   stage in the cycle in which ray 0's candidate reaches stage C.
4. The accept is not closer, so it sends an end-only update for ray 1 with
   t = 0. Ray 0's candidate does not hold and commits, so its update falls in
   the same cycle, and one of the two is lost at a port without a ready.

Fault 4 at the ports: ray 1 begins, a non-opaque candidate at t = 0 issues a
request, and ray 1 ends. The shader answers with accept-and-end-search. In the
cycle in which the response is in the commit stage, the ray finishes before
the update with ``end = 1`` has left.

Decisions
---------

The plan leaves these open. The models take the following, and the RTL must
either match them or be checked again.

- The generation bit flips when a valid response frees its index. The
  specification flips it at issue. Both give alternate generations to
  successive issues of one index, so they detect the same stale responses.
- The begin of a command word is applied, and writes tmax through port 2, when
  the word leaves stage R, as in the RTL.
- The end of a command word is applied when the word leaves stage C, so it
  stays in order behind every candidate of its ray. If the end were applied
  earlier, the finish condition would also need to wait for the ray's
  candidates in stages R and C.
- The commit's ``bank_cbuf`` write is registered and lands one cycle after the
  commit. The finish waits for it.
- One ray finishes per cycle, in the rotating order of ``bank_ray``
  (Specification, Returns).
- An end-only update takes the update port in its response's own commit
  cycle and never waits (Specification, Distance updates). Its t is the
  distance that the response compared against, which the model checks equal
  to ``bank_dreg``. The first plan set a pending-end bit instead and sent the
  end-only update in a later cycle without a commit update. The model now
  holds the RTL's rule only.
- A candidate in stage C of the same ray as an accept-and-end-search in the
  commit stage is culled in that cycle, as in the RTL. It does not hold.
- An end-only update repeats the last commit's t, so the updates of one ray
  do not strictly fall when an end-only update is counted. Only the commit
  updates strictly fall.
- A non-opaque candidate that issues a request in the cycle an accept of its
  ray commits is not compared with the accept's t. Its response is compared
  when it reaches the commit stage.

Counterexamples
---------------

The finish order of ``bank_ray`` before commit 1c2f27b let an ended ray wait
without limit. It took the lowest ready slot. With the return path refusing
at most 4 finishes in a row, the finish run (now fault 7) finds a cycle of 5
cycles in which ray 1 never finishes:

1. Ray 1 begins and ends with no candidate, and is ready to finish.
2. The return path has no space. Traversal sends ray 0's begin and, one cycle
   later, its end. Ray 0 is ready 4 cycles after its begin was sent.
3. The return path takes one finish. Ray 0 is the lowest ready slot and
   finishes, and its slot is free.
4. Traversal begins ray 0 again in the next cycle, and the return path
   refuses the next 4 finishes. Step 3 repeats every 5 cycles, and ray 1
   waits without end.

With 2 slots the RTL's return path cannot fill its finish queue, so the
model's space signal stands in for a bank with more rays in flight. With 64
slots no refusal is needed. Once the return port limits a bank's finishes,
traversal can keep a lower slot ready at every free place in the finish
queue, because the allocator offers the lowest free slot again. A high slot
then finishes only in a cycle in which no lower slot is ready, so its ray,
and its return, can wait as long as such traffic lasts. This breaks the
interface specification's rule that each ray returns after its end.

The bench sequence ``pipeline_progress`` replays the case at the ports of
the whole unit. All 256 slots hold open rays and returns are held. Slots 0 to
23 of bank 0 end, then slot 63. Then, 200 times, one return leaves, and the
slot that it frees takes a new ray, which ends at once. The sequence fails if
slot 63 has not returned by then. On the RTL of commit 29458b5 it failed in
a bench of commit ba24aaf that ran it as a test of its own: slot 63 ended at
cycle 1973 and had not returned at cycle 8774. Once returns flowed again it
returned, and the drain and the reference model reported no other failure.
The sequence is now the last one of the directed run. Commit 1c2f27b rotates
the finish order. The sequence then passes, as the run record "Finish order
of the bank" gives, and ``pipeline_finish`` passes on the same order.

A late duplicate response acts on a reissued request. One generation bit
detects a duplicate only until its index has been issued twice more, as the
specification states. The model finds this case with two banks and one tag
index (tag = {generation, index}):

1. Bank 0 begins ray X, takes candidate slot 0 for a closer non-opaque
   candidate, and ends ray X.
2. Request R1 for ray X leaves with tag {0, 0}.
3. Bank 1 begins ray Y and takes candidate slot 0 for a closer non-opaque
   candidate.
4. The shader answers R1 with accept-and-end-search twice.
5. The first copy arrives. Tag {0, 0} is freed and index 0 takes generation 1.
6. Request R2 for ray Y leaves with tag {1, 0}. The shader ignores it, and the
   ignore frees index 0, which takes generation 0. The response leaves the
   commit stage and frees bank 1's candidate slot.
7. Bank 1 takes candidate slot 0 again. Request R3 for ray Y leaves with tag
   {0, 0}.
8. The second copy of R1's response arrives. It passes the tag check and acts
   on R3: ray Y commits R3's record and enters end-search, which the shader
   never asked for.

With a first-in first-out free list of 128 indices, an index is issued twice
more only after at least 256 requests, so the duplicate must be that late.
The default run therefore takes duplicates that arrive within one reissue of
their index. The testbench can replay the case at the ports through a
duplicate that it holds back for two reissues of one index.

No other counterexample was found. A model run that fails stays in
``make model``, which then fails.

What the models leave out
-------------------------

- Distances, commits and the return path are left out of the message model.
  The pipeline model leaves out the candidate records, the halves of
  ``bank_cbuf`` and the return stream. A slot is free again in the cycle its
  ray finishes.
- The progress runs of the pipeline bound the environment (Progress). A slower
  any-hit partition, shader or return path is not covered by them. The
  finish runs take one candidate slot per ray and one candidate distance
  below tmax.
- The message model's progress run checks the drain after traffic stops.
  Progress under continued traffic is not checked there, because its
  arbitration is any order and not the RTL's round-robin, so it would starve
  a bank that the RTL does not.
- The return path is one space signal. Its queue, the ``bank_cbuf`` read and
  the return-pending bits of each half are not modelled.
- Each ray has one candidate slot in both models, not four, except in run
  ``pipeline_command_full_queue``, which has two. Outside that run a ray never
  has two responses outstanding, so an update of a ray after its end update
  (an accept that commits after an accept-and-end-search of the same ray)
  cannot occur. The specification allows that order, and no run checks
  against it.
- A command word carries one of a begin, an end or a candidate. The word with
  both a candidate and an end, and a begin beside another slot's command, are
  not sent. A ray has at most 2 candidates.
- Candidates for a slot that is not active, NaN and negative distances, and
  the ray limit are not modelled.
- Round-robin arbitration is modelled as any order, and the free list as any
  free index.
- ``rst_n`` is not modelled in the pipeline, and its model in the message
  model is trivial, because every state is cleared and the shader discards
  every answer of before the reset.
- Deadlock freedom of the whole unit, with its crossbar, end queue,
  allocator and return arbiter, is not model-checked. The models cover one
  bank and the any-hit messages.
