==========================
etrog-hitbuf specification
==========================

etrog-hitbuf is the hit-attribute and committed-hit buffer of a GPU ray
traversal unit. One copy sits in each shader core. It takes candidate hits
from four intersection pipes, keeps the closest committed hit of every ray in
flight, asks the shader about non-opaque hits, and returns one record per ray
when the ray finishes. It is built in ASAP7 for a core clock of 1.067 GHz
(0.937 ns). The ports, the register map and the outcome of every collision
seen at the ports are given in the interface specification. This document
gives the function behind them, the structure, and the physical plan.

Function
========

Traversal begins a ray on the ray-begin interface with its maximum distance
tmax, and receives the ray's ID. Four intersection pipes then send candidate
hits for the ray on four candidate ports, out of order. A crossbar steers each
candidate by ray ID to one of four bank partitions. Each bank serves
``RAYS_PER_BANK`` rays, 64 in this plan. The sizing accepts 32 to 64, and the
derivative r32 takes 32 (Derivative r32).

A bank keeps a committed hit and a committed distance for each ray. An opaque
candidate commits if it is closer than the committed hit. A non-opaque
candidate that is closer becomes an any-hit request to the shader, whose
response (ignore, accept or accept-and-end-search) arrives later, in any
order. Each commit sends a distance update to traversal so that it can cull.

Traversal ends a ray on the ray-end interface after its last candidate. The
ray finishes when it has ended and has nothing pending. Its committed record
then streams out on the return port to the shader register file, while the
ray's other buffer half takes the next ray in the same slot.

The unit sustains four candidates and four commits per cycle across the
banks, one any-hit response and one return per cycle.

The base takes any-hit response kind 3 as a protocol error. A metal fix of
the base adds the abort of inline ray queries: kind 3 ends the ray's search
without a commit. Both functions are specified here side by side. ``ID[15:8]``
reads 8'h01 in the base and 8'h02 with the metal fix, so a driver can tell
them apart. Ports, pins, budgets and timing targets are the same in both.

Hit record
==========

A candidate is 136 bits. The field positions are in ``hitbuf_pkg``.

=========== ====== =====================================================
Bits        Width  Field
=========== ====== =====================================================
[135:128]   8      ray ID: [135:134] bank, [133:128] slot
[127]       1      opaque
[126:95]    32     t, FP32 distance along the ray
[94:79]     16     barycentric u, UNORM16
[78:63]     16     barycentric v, UNORM16
[62:34]     29     primitive index
[33:10]     24     instance index
[9:0]       10     geometry index
=========== ====== =====================================================

Distances are compared on bits [30:0] of t as an unsigned integer. One
distance is closer than another when it is strictly smaller. The sign bit
takes no part, so -0.0 is taken as +0.0, and it is kept and sent on
as +0.0, in the committed distance, the distance update, the any-hit request
and the returned record. +Inf is a legal t. A t with the sign set and a
non-zero magnitude, or a NaN (exponent all ones and a non-zero
fraction), is a protocol error. The same comparison applies to tmax, which is
used as given.

Inside a bank the record is the 128 bits [127:0]. In a committed record, bit
127 is the hit flag and is always 1, whatever the candidate's opaque bit was.

Levels and units
================

The design has three levels, each with its own sign-off configuration. The
bank and the any-hit partition are hardened and placed in the top.

=================== ============================ ===========================
Module              Instances                    Role
=================== ============================ ===========================
``hitbuf``          top                          crossbar, ray-slot
                                                 allocation, return path,
                                                 register port
``hitbuf_bank``     ``u_bank0`` to ``u_bank3``   rays of one bank, commit
                                                 pipeline, memories
``hitbuf_anyhit``   ``u_anyhit``                 any-hit requests, tags,
                                                 responses
=================== ============================ ===========================

Top units
---------

``hitbuf_xbar`` holds one buffer per candidate port. Each buffer is searched
by bank, so a candidate for an idle bank never waits behind one for a busy
bank. Each bank takes its oldest entry. Candidates of one port for one bank
leave in port order. The crossbar sends each bank one command word per cycle,
holding an optional candidate, an optional begin {slot, tmax} and an optional
end {slot}. A begin goes straight into the word and is never queued. An end
waits until every candidate for its bank that was transferred in the end's
own cycle or earlier, buffered ones included, has left the crossbar.

``hitbuf_alloc`` keeps a free map of the slots below the ray limit and
chooses the next ID one cycle ahead, so ``ray_beg_ready`` and ``ray_beg_id``
come from flops. Banks are filled round-robin on the begins taken. The ID on
``ray_beg_id`` is chosen in the cycle before it appears, in the first bank,
counting from the one after the last begin's bank, that in that cycle has a
free slot below the limit and holds no begin in its command word, and that
took no begin at the edge at which the ID appears or at the edge before. The
first begin after ``rst_n`` goes to bank 0. From an empty unit with no other
traffic, successive begins therefore go to successive banks at any spacing,
and each bank receives every fourth begin. Two offers are formed from flops,
one for a begin taken at the coming edge and one for none, and
``ray_beg_valid`` selects between them at the flops' inputs.

``hitbuf_ret`` serves the four banks' return streams round-robin, one record
per cycle, through an output register and a skid register at the port.

``hitbuf_csr`` holds the register port. Its front end runs on ``reg_clk``.
The request is synchronised into ``clk`` with two flops and the acknowledge
is synchronised back the same way. Address, write data and read data cross as
held words qualified by those two signals. It holds the control, status and
error registers and the event counters.

Pipeline flops are placed in the channels where a wire needs them.

Bank units
----------

Every port of a partition is registered inside the partition, apart from the
ready inputs named under Timing plan. A bank takes
its command word into a two-entry skid buffer, so ``xb_ready`` comes from a
flop.

``bank_dreg`` is the committed-distance register file, ``RAYS_PER_BANK`` x
32 flops with one clock gate per entry. Read port A serves candidates and read
port B serves responses. Write port 1 takes commits and write port 2 takes
tmax at a begin.

``bank_ray`` keeps per slot: active, ended, end-search, current half, a hit bit per half, two return-pending bits and four candidate-slot
pending bits.

``bank_commit`` is the commit pipeline described under Commit rules.

``bank_cstore`` holds the records of non-opaque candidates that wait for a
response, four candidate slots per ray, in four macros.

``bank_cbuf`` is the committed-hit double buffer, two macros.

``bank_ahq`` queues any-hit requests toward the any-hit partition. When it is
full, stage C holds.

``bank_ret`` flips a finished ray's half and streams the old half out.

``du`` forms the distance updates, at most one per cycle.

Any-hit units
-------------

``ah_arb`` serves the four banks' request queues round-robin, one request per
cycle. ``ah_tags`` keeps a free list of 128 tags, an outstanding bit and a
generation bit per tag index in flops, and the tag table in one macro.
``ah_out`` is the 144-bit request register and its skid register. ``ah_rsp``
takes one response per cycle, checks it, and sends it to the owning bank.

Commit rules
============

A candidate reaches stage C of its bank with its ray's committed distance.
Stage C decides:

========================= ============ ========================================
Candidate                 Closer       Outcome
========================= ============ ========================================
opaque                    yes          commits
non-opaque                yes          takes a candidate slot, becomes a request
either                    no           culled
any, ray in end-search    either       culled
========================= ============ ========================================

Equal t is not closer, so the committed hit is kept. The committed distance
of a new ray is its tmax, and its hit bit is 0 until the first commit.

A commit writes the distance into ``bank_dreg``, writes the record with bit
127 set into the ray's current half of ``bank_cbuf``, sets that half's hit
bit, and sends a distance update.

A candidate must see the commit of the previous cycle to the same ray.
Compare, select and forward back fit in one cycle. While a command waits in
stage R or stage C, every write to ``bank_dreg`` for its slot replaces the
distance it holds, so it never compares with a stale value. The response path
has the same forwarding from both write paths.

A bank makes at most one commit per cycle. When an accept and a candidate
would both commit in one cycle, the accept commits and the candidate holds for
one cycle, then compares again with the new distance. A candidate that does
not commit never holds.

An accept commits only if its t is closer than the ray's committed distance
at the moment the response reaches the commit stage.

An accept-and-end-search response is an accept that also puts the ray in
end-search. Candidates of the ray that reach stage C afterwards are culled
and counted. The ray's other outstanding responses still resolve, and an
accept among them still commits if it is closer at that moment. The ray's
end update is described under Distance updates. The ray finishes as usual.

With the metal fix, an abort discards the candidate in hand and puts the ray
in end-search like an accept-and-end-search that does not commit. Its tag
and candidate slot free as for an ignore. Later candidates of the ray are
culled and counted, and its other outstanding responses resolve as above. An
abort is no protocol error. It is counted in ``CNT_ABORT``, and neither
``CNT_PERR`` nor ``ERROR`` sees it, so code 5 is retired.

A fifth closer non-opaque candidate of one ray, while all four candidate
slots are pending, holds stage C until a slot frees.

Any-hit protocol
================

A request is ``{tag[7:0], hit[135:0]}``, where hit is the candidate as it was
received, with a t of -0.0 sent as +0.0. The tag is ``{generation, index[6:0]}``. At most 128 requests are
outstanding. When no tag is free, requests wait in the banks' queues.

At issue, the tag's index is taken from the free list, its outstanding bit is
set, its generation bit is flipped, and the tag table stores {bank, slot,
candidate slot, t} at the index. The other 22 bits of the word are written 0.

The shader answers each request exactly once, at any later time and in any
order. ``ah_rsp_ready`` is 1 in every cycle out of reset, so responses are
never back-pressured. The response's tag is checked against the flops before
the table is read:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Response
     - Handling
   * - valid tag, kind 0 ignore
     - frees the tag and the candidate slot
   * - valid tag, kind 1 accept
     - commits if closer, then frees the tag and the candidate slot
   * - valid tag, kind 2 accept-and-end-search
     - as accept, and the ray enters end-search
   * - valid tag, kind 3, base
     - taken as an ignore, and a protocol error (code 5)
   * - valid tag, kind 3, metal fix
     - an abort: frees the tag and the candidate slot, and the ray enters
       end-search without a commit
   * - index not outstanding, or generation differs
     - dropped without reading the table, a protocol error (code 4), whatever
       the kind, in the base and with the metal fix

A valid tag reads the table, frees the tag and sends {slot, candidate slot,
kind, t} to the owning bank. The response then reads ``bank_cstore`` and
``bank_dreg`` port B and reaches the commit stage. A candidate slot stays
pending until its response has left the commit stage.

The generation bit makes a duplicate response stale once its index has been
freed, and after the index has been issued once more. A duplicate that
arrives after its index has been issued twice more matches again and is not
detected.

Ordering
========

The order rules that traversal and the shader keep, and the outcome where
requests meet, are given in the interface specification. The design keeps
them as follows.

A begin goes straight into its bank's command word and is never queued, so it
reaches the bank before any candidate or end of its ray. An end waits in the
crossbar until every candidate for its bank that was transferred in the end's
own cycle or earlier has left, so the ray's last candidate reaches the bank
first, even when its port is blocked.

Each port's buffer hands out its candidates for one bank in port order, so
candidates of one ray from one port are processed in that order. Candidates
from different ports have no set order between them. Commits keep the
strictly closest hit, so the order matters only between equal distances.

Requests leave in no set order between banks, and responses may come in any
order. Returns leave each bank in the order that its rays finish, and in no
set order between banks.

Ray slots and the ray limit
===========================

A slot is active from its begin until its end reaches the bank. It is free
when its ray has finished and the half that its next ray would use has
streamed out. The ray limit (``CTRL.RAY_LIMIT``) applies only when the
allocator chooses a new ID. The allocator takes only free slots below the
limit, and only while ``CTRL.ENABLE`` is 1. The ID offered next was chosen one
cycle earlier.

Lowering the limit does not touch rays in flight. A ray whose slot is at or
above the new limit runs and finishes normally, and its slot is not chosen
again while the limit stays below it. A candidate or an end is checked only
against an active slot below ``RAYS_PER_BANK``. A slot that was never
allocated is not active.

Returns
=======

A ray finishes when it has ended, no candidate slot is pending, its pending
end bit is clear and its last commit is written. The current half then
flips. The old half is read from ``bank_cbuf`` in the next cycle if its hit
bit is 1, and not read at all if it is 0. The bank streams its returns out
oldest half first.

Where several rays of a bank are ready to finish in one cycle, the order
rotates: the lowest ready slot at or above the slot after the last one to
finish goes first, else the lowest ready slot. A ready ray therefore finishes
within ``RAYS_PER_BANK`` finishes of its bank, however long lower slots keep becoming ready
while returns are held.

A hit returns ``{ray ID, 1, t, u, v, primitive, instance, geometry}``, the
committed record with bit 127 set. A ray with no hit returns ``{ray ID, 0,
127'b0}``. A begin clears the hit bit of its half and writes nothing to the
macros, so a miss never returns an older ray's record.

Distance updates
================

Each commit sends ``{slot, t}`` on its bank's update port, with the bank in
the ID's top two bits. The port has no ready and carries at most one update
per cycle.

An update carries ``end = 1`` to tell traversal that the ray's search has
ended. An accept-and-end-search that commits carries ``end = 1`` on its own
commit update. One that does not commit sends an end-only update, with the
ray's committed distance as its t, in the cycle in which it would have
committed. That cycle has no accept commit, and a candidate that would commit
in it holds for one cycle, as it does behind an accept. The end-only update
therefore leaves the bank three cycles after the response reaches it, exactly
as a commit update would, and never waits for a free cycle. The response stays
pending work until its update has left, so the ray finishes and its slot frees
only afterwards. No update of a ray leaves after its ID has been offered
again.

With the metal fix, an abort sends its end-only update in the same way. The
update takes the update slot of the abort's own cycle and carries the
committed distance, and a candidate commit of another ray in that cycle holds
for one cycle. The bank
already holds a candidate behind every response update, so the fix only
widens the bank's end-search decode to kind 3. Each abort is followed by
exactly one update with ``end = 1``, and it leaves before the ray's ID is
offered again.

Memories
========

The design holds 25 macros of ``fakeregfile_128x64``, 128 words of 64 bits
with one read and one write port. Each is placed behind ``hitbuf_regfile``.
The read clock ``rclk`` and the write clock ``wclk`` are each ``clk`` through
a clock gate of their own in the wrapper (Clock gating of the register
files). Read data is registered one cycle after the address. The macro holds
``rdata_out`` in a cycle without a read.

No word is read and written in the same cycle. The tag table's read follows
the flop check, and the slot states keep the other macros' reads and writes
apart. The wrapper asserts this on ``clk`` once ``rst_n`` has been low. The macro
model makes the same check, but it arms only after eight ``rclk`` edges, and
with ``rclk`` gated these are the macro's first eight reads.

.. list-table::
   :header-rows: 1
   :widths: 20 8 40 32

   * - Memory
     - Macros
     - Content
     - Address [6:0]
   * - candidate store, per bank
     - 4
     - pair p = candidate slot[1]. One macro of the pair holds record
       [63:0] and the other [127:64]
     - {slot[5:0], candidate slot[0]}
   * - committed buffer, per bank
     - 2
     - committed record [63:0] and [127:64]
     - {half, slot[5:0]}
   * - tag table, any-hit partition
     - 1
     - {bank, slot, candidate slot, t}, 42 bits, the rest 0
     - tag index[6:0]

At 32 rays per bank the banks take a 64-word macro with the same maps on
``slot[4:0]`` (Derivative r32). The macro has a typical view only, so it is
timed with a 10% derate and every figure that rests on it is an estimate.

Clock gating of the register files
==================================

A clock pin of ``fakeregfile_128x64`` takes 1.345 pJ on each transition,
in every cycle, accessed or not. In release 1.2 both clock pins of every
register file ran on the free-running ``clk``, and the 25 register files'
clock pins drew 143.4 mW of the block's 180.2 mW on the workload at TT and
1.067 GHz (run record "Power breakdown of release 1.2", from the sign-off runs of
commit 7356d60). From release 1.3 each macro's clock pins pulse only in
cycles that may read or write it. Both grades carry the change.

``hitbuf_regfile`` holds two clock gates, ``u_read_gate`` on ``rclk`` and
``u_write_gate`` on ``wclk``. Each is a ``hitbuf_clock_gate``
(``ICGx1_ASAP7_75t_R`` with ``SE`` on ``scan_en``), so every macro clock pin
has a gate of its own, 12 in each bank and 2 in the any-hit partition. The
layout may give a gate a larger drive.

No port sees the change. Every transfer at the ports and every register
access keeps its cycle and its outcome (Interface).

Clock enables
-------------

A gate opens on its clock enable. The macro's exact enable stays on
``ren_in`` or ``wen_in`` and is held off while ``scan_en`` is 1 (Scan). Each
clock enable covers its exact enable, so in every cycle in which the exact
enable is high the clock enable is high too. A clock enable that is high
without an access costs one clock pulse and changes no function. Where the
exact enable settles too late in the cycle for the gate's setup, the clock
enable is an early one, a superset taken from flops or shallow logic on
flops.

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 22 18 12

   * - Clock pin
     - Macros
     - Clock enable
     - Source of the clock enable
     - Exact enable
     - Clock enable is
   * - ``wclk``
     - committed buffer, ``u_cbuf.g_macro[0]`` and ``[1]``, per bank
     - ``buffer_write``
     - a flop in ``bank_write``
     - ``buffer_write``
     - exact
   * - ``rclk``
     - committed buffer, as above
     - ``buffer_read_early``
     - ``bank_ret``: a valid queued return whose half holds a hit
       (``queue_valid`` and ``queue_hit`` of the entry read), from flops
     - ``buffer_read``, which also waits for space in the output stage
     - early
   * - ``wclk``
     - candidate store pair p, ``u_cstore.g_pair[p].g_macro[0]`` and
       ``[1]``, per bank
     - ``ah_write_early[p]``
     - ``bank_commit``, stage C: a live non-opaque candidate (``c_valid``,
       ``c_cand``, ``HIT_OPAQUE`` clear) whose free candidate slot is in
       pair p
     - ``ah_take`` with candidate slot[1] = p
     - early
   * - ``rclk``
     - candidate store pair p, as above
     - ``read_en`` with ``read_cslot[1]`` = p
     - flops of the response path
     - the same
     - exact
   * - ``wclk``
     - tag table, ``u_tags.u_table``, any-hit partition
     - ``alloc``
     - the granted issue, shallow logic on flops
     - ``alloc``
     - exact
   * - ``rclk``
     - tag table, as above
     - ``check_valid``
     - from the response input flops
     - ``check_hit``
     - early

The space in the return path's output stage may follow ``ret_ready``, which
reaches the bank late in the cycle. The free candidate slot of a candidate
is found from its ray's pending bits. It is in pair 0 when candidate slots 0
and 1 are not both pending, and in pair 1 when both of pair 0 are pending and
not both of pair 1. ``ah_take`` comes later in stage C, after the forwarded
compare, the closer decision, the end of search and the request queue's
space. ``check_hit`` is a lookup of the outstanding and generation flops of
all 128 tag indices.

A gate enable is timed to the gate's clock pin, which the clock reaches ahead
of the macro's. Its budget is the period less the setup uncertainty (28 ps),
the gate's setup, and the amount by which the clock reaches the enable's
launching flop later than the gate. The period less the uncertainty is
909 ps at 1.067 GHz and 805 ps at 1.2 GHz. No clock enable adds a cycle to
the update, response or return paths, and none is exempted from timing. The
worst gate-enable slack at SS is +76.2 ps in a bank and +259.9 ps in the
any-hit partition at 1.067 GHz, +108.1 ps and +355.7 ps at 1.2 GHz (run record
"Register-file clock gating").

Clock branches
--------------

The tree builder places a ``BUFx12_ASAP7_75t_R`` after each gate, at its
macro. The branch from the gate's clock pin to the macro's takes 77 to 88 ps
at SS, and the slew at every macro clock pin is 32.3 to 33.7 ps at SS at both
grades (run record "Register-file clock gating"). The gates and their
buffers are part of the tree's balance. The register files' clock pins stay
among the pins judged for skew and insertion delay (Timing plan), so each
gate's branch counts in both budgets. ``make macro-clocks`` reads the slew at
every macro clock pin at SS, and sign-off judges clock-pin slew.

Checks
------

The wrapper asserts, on the free-running ``clk`` once ``rst_n`` has been
low, that each exact enable is covered by its clock enable, and that no word
is read and written in one cycle. An access behind a closed gate would be
lost. Before the first reset the enables come from flops in their start
state, so the checks wait for it.

The benches in ``tests/regfile_gate`` hold each macro clock pin to one pulse
in every cycle whose clock enable is high, or in shift, and to none in any
other: ``regfile_gate_tb`` drives the wrapper alone, ``bank_gate_tb`` and
``anyhit_gate_tb`` a whole partition. They are extra benches of the
partitions' sign-off configurations, so their runs count for mutants and
coverage.

Power goals
-----------

The goals are the workload's own power: internal plus switching plus leakage
power, at TT, over the bench's ``workload`` run whole at the grade's period.
They leave out the IR allowance of the register files (Power grid and IR
drop). They stand in the partitions' limits.

================= ============================ ============================
Level             1.067 GHz                    1.2 GHz
================= ============================ ============================
``hitbuf_bank``   20.4 mW, half of 40.77 mW    22.9 mW, half of 45.70 mW
``hitbuf_anyhit`` 5.7 mW, three quarters of    6.4 mW, three quarters of
                  7.55 mW                      8.56 mW
================= ============================ ============================

The release 1.2 figures are those of its sign-off runs of both grades at
commit 7356d60. A bank with only its read clocks gated would draw about
26 mW (est.), over its goal. The block's total (the top's own power and its
partitions', without the allowance) is reported and has no goal. Timing,
skew, insertion delay, IR drop and SLVT targets are unchanged.

Pipelines and latency
=====================

Cycles are counted in rising edges of ``clk``. A candidate's transfer is edge
0, which loads it into its port buffer. Without contention an opaque
candidate moves one register per edge:

===== ============================ ==========================================
Edge  Register loaded              Work in the cycle before the edge
===== ============================ ==========================================
0     port buffer (top)            transfer at the candidate port
1     crossbar word (top)          search by bank, oldest entry
2     bank skid buffer (bank)      wire to the bank
3     stage R register (bank)      ``bank_dreg`` read port A, slot and t checks
4     stage C and update (bank)    compare with forwarding, decide, write
5     update output (top)          wire to the west edge
===== ============================ ==========================================

The update is therefore sampled at the port at edge 6. The specification's
limit is 7, so one cycle is spare for a channel pipeline flop on the
crossbar-to-bank wires.

The response path is: the top's port flops, the tag check against the flops,
the table read, a pipelined broadcast toward all four banks, the bank's input
register, the ``bank_cstore`` and ``bank_dreg`` port B reads, and the commit
stage. The request path is: stage C, ``bank_ahq``, the any-hit partition's
input register, ``ah_arb`` with the tag issue and table write, and ``ah_out``.
The return path is: the finish, the ``bank_cbuf`` read, the bank's return
register, ``hitbuf_ret`` and its port register. The depth of these paths is
not visible as a limit at the ports.

Throughput
==========

The stated rates hold for the traffic below. Each figure is a count of events
at the ports over a window of 1,024 consecutive cycles, divided by 1,024. The
window opens 256 cycles after the first candidate transfer of its phase. The
testbench holds every source valid and every sink ready through the window.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Figure
     - Counts, in the window
     - Traffic
   * - ``cand_per_cycle``
     - candidate transfers at the four ports
     - each cycle, four opaque closer candidates for four different banks,
       in any port order, one begin, one end and one return
   * - ``commit_per_cycle``
     - distance updates on the four update ports
     - as above
   * - ``ret_per_cycle``
     - return transfers
     - as above
   * - ``ahrsp_per_cycle``
     - response transfers
     - one non-opaque closer candidate per cycle, every request answered
   * - ``dupd_latency_cycles``
     - edges from a candidate's transfer to its update, largest over the
       samples
     - single opaque closer candidates with no other traffic in flight
   * - ``random_cand_per_cycle``
     - candidate transfers at the four ports
     - as for ``cand_per_cycle``, with each candidate's bank drawn uniformly

The required rates are 4.0, 4.0, 1.0 and 1.0 for the first four, and at most
7 for the latency. The random-bank rate has no requirement and is reported.
Non-opaque candidates that need a response are limited to one per cycle by
the any-hit bus.

Clocks, modes and resets
========================

================ =========== ================================================
Clock            Period      Use
================ =========== ================================================
``clk``          0.937 ns    core, every level
``reg_clk``      10 ns       register port front end, top only, asynchronous
                             to ``clk``
================ =========== ================================================

The mode ``func`` runs both clocks as above. The mode ``shift`` is scan
shift, with every clock at 10 ns and ``scan_en`` at 1 by case analysis.

Inside the partitions ``clk`` reaches each register file's ``rclk`` and
``wclk`` through a clock gate of its own, opened by the read or write clock
enable (Clock gating of the register files). These are gated branches of
``clk``, not clocks of their own. In ``shift`` the gates pass the clock.

The only crossings are between ``reg_clk`` and ``clk`` in ``hitbuf_csr``,
through ``hitbuf_sync``. The held words are stable for the whole time their
qualifier is high.

Both resets are active low and synchronous, ``rst_n`` to ``clk`` and
``reg_rst_n`` to ``reg_clk``. No flop has an asynchronous reset, because no
ASAP7 scan flop has one.

``rst_n`` alone clears every ``clk``-domain state: rays, buffers, tags,
counters, ``CTRL`` and ``ERROR``. It cancels every outstanding any-hit
request. It holds every ``clk``-side ready and valid output at 0, so no port
takes a transfer while the logic behind it is in reset. It clears the
register port's ``clk``-side acknowledge.

``reg_rst_n`` alone clears only the register port's ``reg_clk`` front end and
holds ``rp_ack`` at 0.

``rst_n`` is registered at the top before it reaches the logic, so the logic
enters and leaves reset one cycle after the port. The top's own ports do not
wait for that flop. Every ready and valid output on ``clk`` that the top drives
falls to 0 at the first rising edge at which ``rst_n`` is sampled low, and
stays 0 until at least the first edge at which it is sampled high. A transfer
at that first edge is cleared with the rest of the state. The any-hit
partition's shader-side handshakes, ``ah_req_valid`` and ``ah_rsp_ready``,
come from the partition's own flops, which take their reset from a top flop
beside the partition, because the reset port lies 205 um away on the south
edge. They fall one edge later, at the second rising edge at which ``rst_n``
is sampled low. A request or response transferred at that edge belongs to
the requests that ``rst_n`` cancels. The readies rise within 8 cycles after
``rst_n`` is sampled high. ``rp_ack`` falls to 0 at the first ``reg_clk`` edge
at which ``reg_rst_n`` is sampled low.

The register port's behaviour across each reset is given in the interface
specification. The minimum lengths are:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - 4 ``reg_clk`` cycles, 40 ns
     - the front end seeing the cleared acknowledge through its two-flop
       synchroniser and acting on it (3 ``reg_clk`` cycles), and every
       ``clk`` pipeline, about 40 cycles deep, which 40 ns (42 ``clk``
       cycles) covers
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, 40 ns
     - the front end's synchronisers and state, and the ``clk`` side seeing
       the request fall (3 ``clk`` cycles) and dropping its acknowledge

Scan
====

Every flop is a scan flop (``SDFH``) after synthesis. Chains are stitched by
location, stay inside one level and one clock, and hold at most 1,600 flops.
Clock gates are ``ICGx1_ASAP7_75t_R`` with ``SE`` on ``scan_en``. Macro read
and write enables are forced off while ``scan_en`` is 1, so a chain flush
never writes a macro. After shift, a reset precedes functional use.

The register files' clock gates are of the same kind. In shift they pass the
clock whatever their clock enables, so every macro clock pin pulses at the
shift clock, while the macro's enables stay held off.

================== ====== ================ ================================
Level and clock    Chains Flops (est.)     Flops per chain (est.)
================== ====== ================ ================================
bank, each         4      4,500            1,125
any-hit partition  2      2,500            1,250
top, ``clk``       3      3,900            1,300
top, ``reg_clk``   1      100              100
================== ====== ================ ================================

The top's ``scan_in`` and ``scan_out`` carry all 22 chains. Their order is in
the integration notes.

Timing plan
===========

Setup is checked at SS, 0.63 V, 100 C with 5% OCV derates on cells and nets,
early and late, and 28 ps of uncertainty. Hold is checked at SS and FF with
8 ps. The macro takes a 10% derate. Every port is driven by
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF in both modes. RVT is used for
flops and the clock tree, LVT and SLVT by need. SLVT is at most 32% of cells
at every level.

Every input lands in a flop with no logic ahead of it, and every output comes
from a flop. The exceptions are the ready inputs of output interfaces
(``ret_ready`` and ``ah_req_ready`` at the top, ``ret_ready`` and
``ahq_ready`` at the partitions). They drive the enables of the output
register and its skid register directly, because a flop on the ready would
duplicate or lose transfers. ``ray_beg_valid`` also selects between the
allocator's two offers, at the inputs of the ``ray_beg_ready``, ``ray_beg_id``
and round-robin flops, so that the next begin goes to the next bank. Their
budget is what the port's input delay leaves of the period.

Port budgets
------------

Each budget is the external delay at the port, as a share of the period of
its clock. It binds both directions of its interface. The time left inside is
the period less the external delay and the setup uncertainty.

================= ============ ============ ============ ============
Interface         Rev A delay  Rev A inside Rev B delay  Rev B inside
================= ============ ============ ============ ============
candidates        375 ps       534 ps       469 ps       440 ps
ray begin, end    375 ps       534 ps       375 ps       534 ps
distance updates  375 ps       534 ps       375 ps       534 ps
any-hit requests  420 ps       489 ps       420 ps       489 ps
any-hit responses 375 ps       534 ps       515 ps       394 ps
return            330 ps       579 ps       330 ps       579 ps
register port     4.0 ns       5.97 ns      4.0 ns       5.97 ns
================= ============ ============ ============ ============

The two ready paths follow from this table. ``ret_ready`` has 937 - 330 - 28
= 579 ps to the enables, and ``ah_req_ready`` has 937 - 420 - 28 = 489 ps. From
the first layout, rev A is also timed with the rev B delays, so that the ECO
needs no new flop.

Partition port budgets
----------------------

A partition's port budget is the top's share of the path: the launching
flop's clock-to-output or the capturing flop's setup, the top's logic where
there is any, and the wire. The estimates below take 50 ps for a flop and
about 1 ps per um of repeated wire at SS. They are estimates until the
floorplan's wire lengths land.

.. list-table::
   :header-rows: 1
   :widths: 22 8 34 16 20

   * - Ports
     - Dir.
     - Far end in the top, and wire
     - Budget (est.)
     - Left inside (est.)
   * - bank ``xb_*``
     - in
     - crossbar word flop, up to 150 um
     - 250 ps
     - 659 ps
   * - bank ``xb_ready``
     - out
     - crossbar search logic, 150 um
     - 500 ps
     - 409 ps
   * - bank ``du_*``
     - out
     - update output flop beside the bank, 30 um
     - 100 ps
     - 809 ps
   * - bank ``ahq_*``
     - out
     - any-hit input flop, up to 150 um
     - 200 ps
     - 709 ps
   * - bank ``ahq_ready``
     - in
     - any-hit flop, up to 150 um
     - 200 ps
     - 709 ps
   * - bank ``ahs_*``
     - in
     - any-hit broadcast flop, up to 150 um
     - 200 ps
     - 709 ps
   * - bank ``ret_*``
     - out
     - ``hitbuf_ret`` arbiter, up to 150 um
     - 400 ps
     - 509 ps
   * - bank ``ret_ready``
     - in
     - ``hitbuf_ret`` grant, up to 150 um
     - 500 ps
     - 409 ps
   * - any-hit ``ah_req_*``
     - out
     - port, 420 ps, and 135 um in rev A
     - 555 ps
     - 354 ps
   * - any-hit ``ah_req_ready``
     - in
     - port, 420 ps, and 135 um in rev A
     - 555 ps
     - 354 ps
   * - any-hit ``ah_rsp_*``
     - both
     - port, 375 ps and 135 um in rev A, 515 ps and 15 um in rev B
     - 530 ps
     - 379 ps

The partitions are frozen for rev B, so each any-hit budget is the larger of
the two revisions. Rev B shortens the request wires, so rev A binds there,
and its longer response delay binds the responses. At the trial netlist,
placed slow-corner timing with scan flops, clock gates, OCV and uncertainty
must be within 5% of the period (47 ps) at every level. Long paths are fixed
in the RTL before layout. The expected worst paths are stage C, the
``bank_dreg`` read mux, macro read data (218 ps plus 10%) into logic, the
crossbar search, and the crossbar and any-hit wires.

The clock tree of the top runs in the channels to each partition's ``clk``
pin and balances the partitions' internal latency. Skew is at most 100 ps and
insertion delay at most 595 ps across the hierarchy.

Both are judged on flat timing of all three levels (``make flat-timing``),
at SS and at FF in both modes. Every level's routed netlist is read with its
extracted parasitics, each partition linked as a netlist under each of its
instances, with the top's functional constraints and propagated clocks. The
judged pins are the clock pins of every register and every register file
that ``clk`` reaches, in the top and in each partition copy. Clock gates are
left out, since the tree reaches them ahead of their registers by design.
The constraints' derates are removed before the arrivals are read, so the
arrivals are nominal. Insertion delay is the latest rising arrival at these
pins after the ``clk`` port. Skew is that latest arrival less the earliest.

Note that the same run also reports the spread with the 5% derates applied,
late arrivals against early ones: 122.8 ps at SS on the layouts of commit
1bda08f (``spread with derates`` in that run's report). It is not the judged
figure. The derates' effect on paths is judged by setup and hold, which are
timed with them.

Floorplan
=========

The outline is a rectangle 3 tall by 2 wide, estimated at 209 x 313.5 um.
From north to south it holds bank 0, bank 1, the middle row, bank 2 and
bank 3. The channels (the gaps between partitions, and between a partition
and the die edge) are at most 12 um wide and hold only repeaters, pipeline
flops and wires.

The width is a bank's 185 um plus two 12 um channels. The height is 313.5 um
for the 3:2 outline. Six 12 um channels and four banks of 49.1 um leave 45.1
um for the middle row.

Each bank holds its six macros in its east half, in mirrored pairs whose pin
edges face a shared gap with room for their hold buffers. ``bank_dreg`` and
the commit pipeline sit by the west side. The middle row holds the any-hit
partition in the east, about 98 x 45 um with its tag macro inside, and the
top's placement region for the crossbar and allocator in the west, beside the
candidate and ray ports. The crossbar and the any-hit partition each reach
every bank within two bank heights.

============ ===================================================== ======
Edge         Pins                                                  Count
============ ===================================================== ======
west         candidates, ray begin and end at mid-height, and      772
             the distance updates of bank b beside bank b
north        any-hit requests and responses (rev A)                158
east         return at mid-height, and the any-hit bus in rev B    138
south        register port, clocks, resets, scan                   124
============ ===================================================== ======

The any-hit partition's shader-side pins sit on its north side at its east
end, east of the M7 band centred at 5/6 of the width (x above 185.8 um). That
strip is 23.2 um wide, about 360 M7 tracks for 158 wires. Rev A routes them
on M7 up to the north edge. Rev B routes them a few um to the east edge at the
same height, in the same order. ``hitbuf_ret`` sits in the east channel by
the return port. The register port, ``reg_clk`` logic, scan, ``clk`` and
``rst_n`` sit in the south channel.

Partitions route M1 to M6, and their power grid ends in M6 straps. The top
routes M1 to M7. M8 and M9 carry power. The shader core reserves three
vertical M7 bands for its L1-to-texture bus. Each band is one ninth of the
width (23.2 um), runs full height, and is centred at 1/6, 1/2 and 5/6 of the
width (34.8, 104.5 and 174.2 um). Together they hold one third of the M7
tracks. They are routing obstructions, so the top's M7 straps sit in the free
width.

Power grid and IR drop
----------------------

The top's grid has M7 straps in the free width and M8 and M9 above, joined
down to each partition's M6 straps. The supply sources are points on the M9
straps under 16 um bumps at a 50 um pitch per rail, about 24 per rail over
the outline (est.). Each SRAM is taken at no less than 4 mW, at least
100 mW for the 25.

The static IR-drop limit is 2.5% per rail. It is judged at the typical
corner, 0.7 V, with the typical cell power of the workload and each SRAM at
no less than 4 mW, so it is 17.5 mV. The drops of the levels add, so the
limit is split:

=============== ========= =========
Level           Share     Limit
=============== ========= =========
top             1.75%     12.25 mV
each partition  0.75%     5.25 mV
=============== ========= =========

VDD and VSS are checked apart at both levels.

Each partition's share is measured with its grid fed only where the top's
M7 straps land on its M6 supply pins, since that is where its current
enters from the top. The top's share is measured from the bumps to those
landing points, with each partition drawing at each landing the current
that its own analysis drew there. The sum of the worst partition's drop and
the top's drop is held to 2.5% on each rail.

From release 1.3 the register files' clocks are gated, so a register file
can draw less than 4 mW on the workload. The partitions' sign-off
configurations of both grades and of the metal fix therefore add 4 mW to each
register file's own figure (``power.macro_mw``).
The tops hold no register file. They take each partition at its own run's
power, allowance included, and so does the project's IR check of the
hierarchy. The power goals leave the allowance out (Clock gating of the
register files).

Derivative r32 outline
----------------------

The 32-ray derivative keeps the rules above. The bank is sized by the same
rule from its own netlist, six 64-word register files (8.36 x 28.0 um) in
three mirrored pairs on the M4 pitch, and frozen at 143 rows by 2,833 sites.
The middle row stays at the any-hit partition's height, since that partition
is the release's own layout. The top is a bank's width and two side channels
wide and one and a half times that tall.

================= ======================== ========= ================= ========= ===========
Level             Core, um                 Core, um2 Die, um           Die, um2  Starting
                                                                                 utilization
================= ======================== ========= ================= ========= ===========
``hitbuf_bank``   152.982 x 38.610         5,906.6   154.062 x 39.690  6,114.7   52.0%
``hitbuf_anyhit`` 62.802 x 36.180          2,272.2   63.882 x 37.260   2,380.2   55.4%
``hitbuf``        176.310 x 265.140        46,746.8  177.390 x 266.220 47,224.8  57.1%
================= ======================== ========= ================= ========= ===========

The bank's 52.0% is 1,666.2 um2 of cells and 1,404.5 um2 of register files
over its core. The any-hit partition's figure is that of the release's
layout. The top's figure is its own crossbar and allocator cells (1,888.4
um2) over the crossbar region, 88.78 x 37.26 um; the release's is 49.3% on
the same measure. The channels are 11.574 to 11.988 um. The M7 bands are
19.71 um wide, at 19.71 to 39.42, 78.84 to 98.55 and 137.97 to 157.68 um.

The die is 20% smaller than the release's 59,336.4 um2, while the IR run
draws about as much power. The bumps are therefore planned with the outline:
no point of the die lies farther than 37 um in x or in y from a bump of each
rail, as in the release. Both rails share four columns at a 50 um pitch and
take turns on eleven rows 25 um apart, which gives VDD 24 bumps and VSS 20.

Sizes
=====

All figures are estimates until trial synthesis. Area uses the size of
``SDFHx1_ASAP7_75t_R`` for flops (0.365 um2) and an average of 0.08 um2 for
other cells. The macro is 8.36 x 33.6 um (281 um2).

================ ======= ====== =========== =========== ====== ===========
Level            Cells   Flops  Cell area   Macros      Util.  Region
================ ======= ====== =========== =========== ====== ===========
bank, each       22,000  4,500  3,040 um2   1,685 um2   52%    9,090 um2
any-hit          18,000  2,500  2,150 um2   281 um2     55%    4,430 um2
top              12,000  4,000  2,100 um2   none        47%    4,460 um2
================ ======= ====== =========== =========== ====== ===========

The four banks, the any-hit partition and the top make about 118,000 cells
and 24,500 flops. The crossbar's search buffers may add 3,000 cells to the
top. Placed cells also include several thousand hold buffers at macro pins
and on scan paths, which are counted apart. The region of a partition is its
cell and macro area divided by its starting utilization. The top's region is
the middle row west of the any-hit partition, 99 x 45 um, and the channels
add room. The die is 209 x 313.5 um, 65,500 um2, of which the partitions and
the top's region take about 45,250 um2 and the channels the rest.

The ECO (rev B)
===============

The shader core's revised floorplan is not yet approved, so both revisions
are delivered. Rev B moves ``ah_req_*`` and ``ah_rsp_*`` from the north edge
to the east edge, in the same order, and raises the candidate input delay to
469 ps and the any-hit response input delay to 515 ps. The clock tree and
both partition databases are frozen and no flop is added. Cells added or
moved stay within 3% of the top's instances, about 360 (est.). The ECO is a
script on the routed top database and is proved equivalent to the frozen RTL.

Speed grade 1200
================

The 1200 grade is a second implementation of the released RTL (commit
1c2f27b; from release 1.2 on, the base's RTL of commit a95caee, Metal fixes) for a 1.2 GHz ``clk``, the LPDDR5X-9600 command clock, so the GPU's
memory path still needs no ratio. The modules, units, 25 macros,
``RAYS_PER_BANK``, testbench, outline, partition outlines, pins of the base
revision, scan chains and power grid plan are those of the 1.067 GHz release.
The release stays as built and signed off.

Names
-----

The grade has its own configurations: ``hitbuf_1200``,
``hitbuf_bank_1200`` and ``hitbuf_anyhit_1200``. These are configuration
names only. The modules and the cells of the hand-off views keep their names
(``hitbuf``, ``hitbuf_bank``, ``hitbuf_anyhit``), so a grade is a drop-in set
of views in a folder of its own. A library holds one grade at a time. The
grade is built by the same stage scripts with ``GRADE=1200``, which selects
its settings and constraints and a build folder of its own.

Clocks and budgets
------------------

=========================================== ============ ============
Item                                        1.067 GHz    1.2 GHz
=========================================== ============ ============
``clk`` period                              937 ps       833 ps
``reg_clk`` and shift clock period          10 ns        10 ns
setup and hold uncertainty                  28 ps, 8 ps  28 ps, 8 ps
OCV derate, cells and nets                  5%           5%
register file derate                        10%          10%
skew across the hierarchy                   100 ps       100 ps
insertion delay across the hierarchy        595 ps       595 ps
static IR drop, top and partition           1.75%, 0.75% 1.75%, 0.75%
SLVT cells, every level                     32%          32%
=========================================== ============ ============

The port delays stay at the release's figures in picoseconds, because the
shader core's flops and wires outside the block are unchanged. A port path
therefore loses the whole 104 ps by which the period shrinks.

================= =========== =========== =========== ===========
Interface         Delay       Inside at   Inside at   ECO delay,
                                937 ps      833 ps      inside at 833 ps
================= =========== =========== =========== ===========
candidates        375 ps      534 ps      430 ps      469 ps, 336 ps
ray begin, end    375 ps      534 ps      430 ps      375 ps, 430 ps
distance updates  375 ps      534 ps      430 ps      375 ps, 430 ps
any-hit requests  420 ps      489 ps      385 ps      420 ps, 385 ps
any-hit responses 375 ps      534 ps      430 ps      515 ps, 290 ps
return            330 ps      579 ps      475 ps      330 ps, 475 ps
register port     4.0 ns      5.97 ns     5.97 ns     4.0 ns, 5.97 ns
================= =========== =========== =========== ===========

The ECO is not built at this grade. The grade keeps the base revision's pins,
and its top is laid out under the ECO's delays from its first layout, as the
release's top is, so that the same ECO script could be applied to the
grade's routed top with no new flop.

Partition port budgets
----------------------

The ports that join a bank and the any-hit partition meet no top flop. At
the release the 909 ps after uncertainty were split 250 ps to the launching
partition's pin, 150 ps of top wire and the rest to the capturing partition.
That split leaves out the skew between the two partitions' registers and the
derate on the clock branches that split, which flat timing pays. On the
release's layouts at SS these came to 102.5 ps: the any-hit partition's
latest register at 494.6 ps against a bank's earliest at 392.1 ps, derates
included. The grade holds 105 ps back for them.

=========================================== ============ ============
Share of a partition-to-partition path      1.067 GHz    1.2 GHz
=========================================== ============ ============
after setup uncertainty                     909 ps       805 ps
launching partition, to its pin             250 ps       200 ps
top wire, up to 160 um with repeaters       150 ps       150 ps
skew and split derate held back             none         105 ps
input delay at the capturing pin            400 ps       427 ps
output delay at the launching pin           687 ps       633 ps
left to the capturing partition             509 ps       378 ps
=========================================== ============ ============

The launching share of 200 ps is a flop's clock-to-output, the port buffer
and the flop's clock arriving after the partition's mean, with the
uncertainty. The other partition budgets (the top flops' 180 ps on inputs and
100 ps on outputs, the any-hit partition's 105 ps of shader-side wire, the
scan ports' 350 ps) are delays of flops and wires and stay as they are.

Implementation
--------------

The partitions are synthesized under the release's constraints, so their
netlists are the release's and the frozen outlines keep their starting
utilization of 52% and 55%. Placement and repair size the logic for the
grade's clock and may use LVT and SLVT cells. The bank draws more current at
the grade's clock, and most of it reaches the top's M7 straps sideways in M6,
so the bank's M6 straps are 0.640 um wide in place of 0.544 um, the widest
that the deck allows, about the same centres. Their pitch stays 2.88 um. The
top's M6-to-M7 via arrays on them stand 0.048 um lower, so the grade's bank has
landing points of its own for its IR drop. The top's repairs after the clock
tree keep 25 ps of setup slack in hand, because flat timing counts its port
budgets from the mean clock arrival of every register in the hierarchy, about
25 ps before that of the top's own registers.

Metal fixes
===========

Release 1.2 lays the block out as a base that a late change can reach in
wires and vias alone. The base carries spare cells at every level, tie cells
for the revision and three kept decodes. Its function is the released one:
the locked bench passes on it unchanged. The first metal fix of this base
adds the abort of inline ray queries (Function, Any-hit protocol). It is
built at every level of the 1.067 GHz release, in both revisions. The 1200
grade is built on the same base, spares and kept decodes included, but its
metal fix is not built.

Spare clusters
--------------

A spare cluster holds 13 cells in RVT and small drive. Gate inputs are tied
low to the cluster's own TIELO, gate outputs are open, and gates and ties are
kept (``dont_touch``).

====== ======================== ==========================================
Kind   Cell                     Connections
====== ======================== ==========================================
inv    ``INVx1_ASAP7_75t_R``    input tied low
buf    ``BUFx2_ASAP7_75t_R``    input tied low
nand2  ``NAND2x1_ASAP7_75t_R``  inputs tied low
nor2   ``NOR2x1_ASAP7_75t_R``   inputs tied low
and2   ``AND2x2_ASAP7_75t_R``   inputs tied low
or2    ``OR2x2_ASAP7_75t_R``    inputs tied low
xor2   ``XOR2x1_ASAP7_75t_R``   inputs tied low
aoi22  ``AOI22x1_ASAP7_75t_R``  inputs tied low
oai22  ``OAI22x1_ASAP7_75t_R``  inputs tied low
ao22   ``AO22x1_ASAP7_75t_R``   inputs tied low
tiehi  ``TIEHIx1_ASAP7_75t_R``  output open
tielo  ``TIELOx1_ASAP7_75t_R``  the cluster's gate inputs and flop data
flop   ``SDFHx1_ASAP7_75t_R``   scan flop in the level's chains
====== ======================== ==========================================

The layout's rules bar the xp and x1p drives, so every spare has drive x1 or
more. A cluster takes about 1.5 um2, in three short rows within 1.2 um of its
middle. Cells are named ``spare_<cluster>_<kind>``.

The spare flop is a scan flop. Its scan enable is on ``scan_en``, its data is
tied low and its clock is on the level's clock. It is stitched into the
level's chains by location, so a fix that uses it keeps full scan. No chain
starts or ends on a spare flop. The flop is free while the clock tree is
built, so the tree takes it as a sink, and kept otherwise.

The flow lays the clusters after global placement (stage ``spares``). It
finds the level's rows and free room by query, over the standard-cell area
only: the top's channels and middle row, never a macro, partition or keep-out.
A regular grid takes the larger of two cluster counts: one for the share of
the level's cells, and one that keeps every point within 30 um of a whole
cluster, less 5 um for the cluster's size and legalization. A grid point
with no room moves to the nearest free room. Placement legalizes the
clusters once and then holds them.

Every placed logic cell has a whole cluster within 30 um. The project check
``make check-spares`` judges this on the finished layout, with every cluster
whole and every spare flop on a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Grid
     - Share of the level's cells at finish
     - Farthest logic cell from a whole cluster
   * - hitbuf_bank
     - 17
     - 221
     - 9 x 2
     - 1.05%
     - 17.1 um
   * - hitbuf_anyhit
     - 8
     - 104
     - 4 x 2
     - 1.33%
     - 12.8 um
   * - hitbuf
     - 45
     - 585
     - 6 x 9
     - 1.77%
     - 24.0 um

The four bank instances carry 884 spare cells between them, and the block
1,573. The grade has the same clusters. The shares and distances are those
of the release's layouts (the README names the run).

Spares are counted in the level's cells and placed area. They are not
counted in the starting utilization, which is the synthesized netlist's cell
and macro area over the core, before any spare is laid: 52.4% for the bank
and 55.3% for the any-hit partition in their frozen outlines.

Revision and kept decodes
-------------------------

Four small modules are kept through synthesis and layout, like the
clock-gate and register-file wrappers. Each is a few instantiated cells
whose names start with ``u_keep_``. Synthesis keeps them by ``dont_touch``,
and so does layout from the floorplan on. The shader's response protocol is
the interface most likely to change late. Synthesis would otherwise merge each
decode into its fan-out, and a patch found against a new netlist would be
whole cones of hundreds of gates, far beyond the spares.

.. list-table::
   :header-rows: 1

   * - Module (instance)
     - Cells
     - Function in the base
   * - ``hitbuf_revision`` (``u_csr.u_revision``)
     - 8 ties, ``u_keep_rev0`` to ``u_keep_rev7``
     - ``ID[15:8]`` = 8'h01
   * - ``ah_kind_decode`` (``u_rsp.u_kind_decode`` in ``hitbuf_anyhit``)
     - 2 INV, 1 NOR2, 5 AND2
     - ignore, accept, accept-and-end-search, kind 3, and the kind sent to
       the bank (kind 3 sent as an ignore)
   * - ``bank_kind_decode`` (``u_rsp.u_kind_decode`` in ``hitbuf_bank``)
     - 1 INV, 1 XOR2, 1 AND2
     - accept (kind 1 or 2) and end-search (kind 2)
   * - ``csr_error_enable`` (``u_csr.u_error_enable``)
     - 1 TIEHI, 2 AND2
     - kind 3 counts in ``CNT_PERR`` and is captured as error code 5

A metal fix flips a revision bit by moving the bit's loads to a spare tie of
the other value. It changes a decode by moving a kept gate's input to another
existing net or to a spare tie.

Making a metal fix
------------------

The base's RTL, bench, models and scripts stay as they are, so make rebuilds
the base. The fix's changes to RTL, the reference model, the protocol model
of the messages and the bench are one patch in ``eco/metalfix/source``. Make
applies it to a copy of the base's sources (``make metalfix-source``). The
copy's bench runs every base run and the fix's own runs (``make
metalfix-bench``). The patched RTL is synthesized again with the base's
script (``make metalfix-synth``), for the equivalence check.

The layout change is a scripted stage on each routed base database, in
``eco/metalfix/layout``. The bank master is fixed once, for all four
instances, then the any-hit partition, then the tops of rev A and rev B on the
fixed partitions' views. The stage reconnects the kept cells, ties and spare
gates by instance and pin name and adds no cell. It routes only the touched
nets. Every other net, clock nets first, is held as special wiring while they
route. The base's fill stays. The stage then writes the layout, the netlist,
the parasitics of each corner and, for a partition, its abstract and timing
views.

A metal fix is signed off at every level in a configuration of its own
(``LEVEL_metalfix``). Each holds the final layout to the base's routed layout
by ``[frozen]``, with ``base_layers``, ports, pins, pin order, outline and
clock tree kept. Equivalence is judged against the patched RTL synthesized
again, and the RTL check against the patched design. The project's own
figures for each level are the spares used by type, the nets rerouted, the
worst setup and hold of the base and of the fix, and flat timing of the fixed
hierarchy at SS and FF in both modes, with skew and insertion delay against
the base's.

The fix is delivered as views of its own, in a folder apart from the base's
(Integration notes, Metal fix). The driver tells the two functions apart by
``ID[15:8]``.

Derivative r32
==============

The derivative r32 is the released RTL built with 32 rays per bank, the low
end of the accepted range, for a smaller GPU. It runs ``clk`` at 1.067 GHz
with the release's rev A pins, port budgets, modes and limits. Rev B, the
metal fix and the 1200 grade are not built for it.

Its configurations are ``hitbuf_r32`` (top), ``hitbuf_bank_r32`` (bank,
placed four times) and ``hitbuf_anyhit_r32``. These are configuration names
only, and the modules keep theirs. The any-hit partition does not depend on
the ray count, since its ports carry the 6-bit slot as the release's do. The
derivative's top therefore places the released ``hitbuf_anyhit`` as hardened,
with its netlist, layout and views. Synthesized under the derivative's define,
the partition gives the release's netlist byte for byte (``make
release-netlists``). ``hitbuf_anyhit_r32`` signs the same layout off again
where the derivative feeds it differently: its IR drop at the landing points
of the derivative's top grid, and its bench in the 32-ray hierarchy.

Sizing parameter
----------------

``RAYS_PER_BANK`` is set by the define of that name and is 64 when none is
given. The derivative's designs (``designs/hitbuf_r32.json``,
``designs/hitbuf_bank_r32.json``, ``designs/hitbuf_anyhit_r32.json``) set it
to 32 for the RTL, the reference model and the bench, and synthesis takes it
from ``RTL_DEFINES``. ``hitbuf_pkg`` derives two sizes from it:
``SLOT_ADDR_W``, the slot bits that address a bank's register files, and
``BANK_REGFILE_WORDS``, their word count.

============================ ========================== ==========================
Item                         Release                    Derivative r32
============================ ========================== ==========================
rays per bank                64                         32
rays in flight in the block  256                        128
``bank_dreg``                64 x 32 flops              32 x 32 flops
register files of a bank     6 ``fakeregfile_128x64``   6 ``fakeregfile_64x64``
``SLOT_ADDR_W``              6                          5
``BANK_REGFILE_WORDS``       128                        64
============================ ========================== ==========================

The ray ID keeps its format, ``{bank[1:0], slot[5:0]}``, so every port keeps
its width, edge and order. The release's levels are unchanged by the
parameter: at 64 rays every level of the release and of the 1200 grade
synthesizes to release 1.3's netlist, with the register files' instances one
block deeper (``make release-netlists``).

Memories of the derivative
--------------------------

Each bank holds six ``fakeregfile_64x64``, four in the candidate store and two
in the committed buffer, 24 in the block. The tag table stays one
``fakeregfile_128x64`` in the any-hit partition. ``hitbuf_regfile`` takes the
word count as its parameter ``WORDS`` (64 or 128), which picks the macro and
the address width. At either size the macro instance stands in the wrapper's
generate block ``g_array`` (``u_regfile.g_array.u_macro``).

============================ ======= ===================================
Memory                       Macros  Address [5:0]
============================ ======= ===================================
candidate store, per bank    4       {slot[4:0], candidate slot[0]}
committed buffer, per bank   2       {half, slot[4:0]}
============================ ======= ===================================

The contents are those of the release (Memories). The 64-word macro's Liberty
equals the 128-word one in every timing and power table: 1.345 pJ on a clock
edge and 128.9 uW of leakage. It differs in its area, 8.36 x 28.0 um against
8.36 x 33.6 um, and in its address width. The clock gating of the register
files carries over unchanged, with 12 gates in each bank. IR drop is judged
with each register file at no less than 4 mW, which the bank's configuration
adds to each ``fakeregfile_64x64``.

Slots out of range
------------------

Slots 32 to 63 are out of range. The allocator's free map and its limit
compare cover slots 0 to 31 alone, so a ray begin never receives one. A
candidate that names one is dropped as protocol error 2, and an end that names
one as protocol error 3, as for any slot that is not active.

In the bank, stage C reads the ray state over all 64 slot codes. A slot at or
above ``RAYS_PER_BANK`` reads as an inactive ray without end-search whose four
candidate slots are taken, and ``bank_dreg`` reads its committed distance as
0. A word that names such a slot therefore commits nothing, takes no
candidate slot, queues no request, opens no register file's clock gate and
changes the state of no ray. No index reaches past an array, so slot 40 never
reads or writes the state of slot 8. No distance update, any-hit request,
return or slot release carries a slot out of range. The finish order rotates
over slots 0 to 31.

The ray limit resets to 32, and a write of ``CTRL.RAY_LIMIT`` is clamped to 1
to 32. ``ID[7:0]`` reads 32.

Function and targets
--------------------

The throughput and latency targets are the release's. The locked bench and
model run at 32 rays with the define, and nothing in ``tb/`` changes. Two of
its runs expect the 64-ray reset value of ``CTRL`` and fail at 32 rays
(``signoff/pending``). The extra bench ``tests/derivative/bank_range_tb.sv``
drives candidates and ends on slots 32 to 63 beside live rays on slots 0 to
31, which the locked runs do only on idle banks, and on slots below 32 that
hold no ray, which the locked runs name only above 32.
``tests/derivative/bank_release_tb.sv`` holds the slot release, the finish
order and held returns to the rules of this specification at every slot.

The derivative is laid out by the release's flow and checked as the release
is, with spare clusters, scan, the register files' gating checks, flat timing
of the hierarchy, the hierarchy's IR check, four-state runs and hand-off
views.

Size of the derivative
----------------------

The plan estimated the bank at about 12,000 cells at first synthesis, half of
its distance register file and ray state gone. The first synthesis of the
bank at 32 rays gave 10,582 cells, of which 3,018 registers, 283 clock gates
and six macros, and 3,049.6 um2, of which 1,375.9 um2 of macros (commit
4d5e9ef, ``tools/synth.tcl`` with ``RAYS_PER_BANK=32``). The same script gives
16,656 cells for release 1.3's bank. The bank's limit is 24,000 cells, and its
workload power at most release 1.3's 9.75 mW.
