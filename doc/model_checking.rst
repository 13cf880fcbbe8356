Model checking
==============

The any-hit protocol and the bank's commit pipeline are checked with two
Murphi models before their RTL is written. The models are in ``protocol/``
and are checked with Rumur. ``make model`` installs Rumur if it is missing,
compiles each generated checker with ``-O2 -mcx16``, runs it on 4 threads and
fails when a property fails or a run takes more than 5 minutes.
``make model-faults`` runs the variants listed under Counterexamples, each of
which must fail. Neither target runs in CI.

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

Commit pipeline
---------------

``protocol/commit_pipeline.m`` holds one bank cycle by cycle. One rule
firing is one rising edge of ``clk``. The inputs of the cycle are chosen
freely: a command word from the crossbar, a response from the any-hit
partition for any waiting candidate slot, and whether the any-hit partition
takes the entry of ``bank_ahq``.

========================== ======================================================
Part                       Size in the model
========================== ======================================================
ray slots                  2, reused without limit
candidate slots            1 per ray
distances                  candidates 0 and 1, tmax 2
candidates per ray         2
command skid buffer        2 entries, ``xb_ready`` from a flop
stage R, stage C           one command each, with its held distance in stage C
response path              read stage (``bank_dreg`` port B), commit stage
``bank_dreg``              write port 1 (commits), write port 2 (tmax at begin)
``bank_ahq``               1 entry, full holds stage C
``bank_cbuf`` write        registered, one cycle after the commit
update port                one update per cycle
========================== ======================================================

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
- the skid buffer never takes a word while ``xb_ready`` is 0;

Results
-------

Each run used 4 threads on the project's machine.

=============================== ========== ============= ======== ===============
Run                             States     Rules fired   Time     Result
=============================== ========== ============= ======== ===============
any-hit messages                103,560    495,412       1 s      no error
commit pipeline                 795,718    3,327,150     47 s     no error
late duplicate (messages)       3,007      8,504         0 s      error, expected
pipeline, fault 1 (DR-1)        400,806    992,045       11 s     error, expected
pipeline, fault 2 (DR-6)        48,647     78,856        1 s      error, expected
pipeline, fault 3 (DR-12)       193,846    401,898       4 s      error, expected
pipeline, fault 4 (end update)  169,213    328,396       3 s      error, expected
=============================== ========== ============= ======== ===============

The states and rules of a failing run are those explored until the error, so
they vary from run to run with the threads' order.

Faults 1 to 3 restore faults of the first plan. Fault 1 lets a held command
see only the previous cycle's commit. Fault 2 frees a candidate slot when its
response arrives and lets the finish skip the commit write. Fault 3 holds a
candidate only behind an accept that commits, not behind an end-only update.
Fault 4 lets the finish ignore an accept-and-end-search in the commit stage,
whose end update has not left yet. Each is found by the property named for
it: fault 1 by the stale compare, fault 2 by a finish with a response in the
read stage, fault 3 by two updates in one cycle and fault 4 by a finish with
the end update unsent.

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

The commit pipeline had a liveness property (every ray can finish and the bank
can drain). Its proof did not finish within 5 minutes, so it was removed, and
deadlock freedom of the pipeline is not checked.

Decisions
---------

The plan leaves these open. The models take the following, and the RTL must
either match them or be checked again.

- The generation bit flips when a valid response frees its index. The
  specification flips it at issue. Both give alternate generations to
  successive issues of one index, so they detect the same stale responses.
- The begin of a command word is applied, and writes tmax through port 2, when
  the word moves from the skid buffer into stage R.
- The end of a command word is applied when the word leaves stage C, so it
  stays in order behind every candidate of its ray. If the end were applied
  earlier, the finish condition would also need to wait for the ray's
  candidates in stages R and C.
- The commit's ``bank_cbuf`` write is registered and lands one cycle after the
  commit. The finish waits for it.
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

No other counterexample was found.

What the models leave out
-------------------------

- Distances, commits and the return path are left out of the message model.
  The pipeline model leaves out the candidate records, the halves of
  ``bank_cbuf`` and the return stream. A slot is free again in the cycle its
  ray finishes.
- Each ray has one candidate slot in both models, not four. So a ray never
  has two responses outstanding, and an update of a ray after its end update
  (an accept that commits after an accept-and-end-search of the same ray)
  cannot occur in the models. The specification allows that order.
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
- Deadlock freedom of the commit pipeline is not checked.
