======================
etrog-hitbuf interface
======================

This document gives what is seen at the ports and registers of ``hitbuf``.
The function behind them is in the specification. Widths and codes are those
of ``hitbuf_pkg``. Cycles are rising edges of ``clk`` unless a port is on
``reg_clk``.

Release 1.3 gates the clocks of the memory macros inside the block and
changes nothing given here. Every transfer at the ports and every register
access takes the same cycles, with the same outcome, as in release 1.2.

Ports
=====

The budget is the external delay at the port. Each interface's budget binds
both of its directions. Rev A is the base revision and rev B the ECO. The
metal fix, which adds the abort, changes no port, pin or budget of either
revision.

Traversal side (west edge)
--------------------------

================== ===== ==== ===== ====== ====== ==================
Port               Width Dir  Clock Rev A  Rev B  Edge
================== ===== ==== ===== ====== ====== ==================
``cand<i>_valid``  1     in   clk   375 ps 469 ps west, mid-height
``cand<i>_hit``    136   in   clk   375 ps 469 ps west, mid-height
``cand<i>_ready``  1     out  clk   375 ps 469 ps west, mid-height
``ray_beg_valid``  1     in   clk   375 ps 375 ps west, mid-height
``ray_beg_tmax``   32    in   clk   375 ps 375 ps west, mid-height
``ray_beg_ready``  1     out  clk   375 ps 375 ps west, mid-height
``ray_beg_id``     8     out  clk   375 ps 375 ps west, mid-height
``ray_end_valid``  1     in   clk   375 ps 375 ps west, mid-height
``ray_end_id``     8     in   clk   375 ps 375 ps west, mid-height
``ray_end_ready``  1     out  clk   375 ps 375 ps west, mid-height
``dupd<b>_valid``  1     out  clk   375 ps 375 ps west, beside bank b
``dupd<b>_id``     8     out  clk   375 ps 375 ps west, beside bank b
``dupd<b>_t``      32    out  clk   375 ps 375 ps west, beside bank b
``dupd<b>_end``    1     out  clk   375 ps 375 ps west, beside bank b
================== ===== ==== ===== ====== ====== ==================

Here i = 0 to 3 numbers the candidate ports and b = 0 to 3 the banks.

Shader side
-----------

================== ===== ==== ===== ====== ====== ======================
Port               Width Dir  Clock Rev A  Rev B  Edge
================== ===== ==== ===== ====== ====== ======================
``ah_req_valid``   1     out  clk   420 ps 420 ps north (rev B: east)
``ah_req_data``    144   out  clk   420 ps 420 ps north (rev B: east)
``ah_req_ready``   1     in   clk   420 ps 420 ps north (rev B: east)
``ah_rsp_valid``   1     in   clk   375 ps 515 ps north (rev B: east)
``ah_rsp_tag``     8     in   clk   375 ps 515 ps north (rev B: east)
``ah_rsp_kind``    2     in   clk   375 ps 515 ps north (rev B: east)
``ah_rsp_ready``   1     out  clk   375 ps 515 ps north (rev B: east)
``ret_valid``      1     out  clk   330 ps 330 ps east, mid-height
``ret_data``       136   out  clk   330 ps 330 ps east, mid-height
``ret_ready``      1     in   clk   330 ps 330 ps east, mid-height
================== ===== ==== ===== ====== ====== ======================

Register port, clocks, resets and scan (south edge)
---------------------------------------------------

================== ===== ==== ========= ========================
Port               Width Dir  Clock     Budget, both revisions
================== ===== ==== ========= ========================
``rp_req``         1     in   reg_clk   4.0 ns (40%)
``rp_we``          1     in   reg_clk   4.0 ns (40%)
``rp_addr``        8     in   reg_clk   4.0 ns (40%)
``rp_wdata``       32    in   reg_clk   4.0 ns (40%)
``rp_ack``         1     out  reg_clk   4.0 ns (40%)
``rp_rdata``       32    out  reg_clk   4.0 ns (40%)
``clk``            1     in             period 0.937 ns
``rst_n``          1     in   clk       375 ps (40%)
``reg_clk``        1     in             period 10 ns
``reg_rst_n``      1     in   reg_clk   4.0 ns (40%)
``scan_en``        1     in             0 in ``func``, 1 in ``shift``
``scan_in``        22    in   see note  4.0 ns (40% of 10 ns)
``scan_out``       22    out  see note  4.0 ns (40% of 10 ns)
================== ===== ==== ========= ========================

Scan chain 3 runs on ``reg_clk`` and the other 21 on ``clk``, both at 10 ns
in ``shift``. The chain order is given in the integration notes. Every port
is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

Transfers
=========

A transfer takes place at a rising edge of ``clk`` at which valid and ready
are both 1. A sender that raises valid holds valid and its data unchanged
until the transfer. A ready may rise or fall in any cycle, with or without a
transfer, and never depends on the same cycle's valid.

Every input lands in a flop with no logic ahead of it, and every output comes
from a flop, so no path runs through the unit from an input to an output in
one cycle. ``ret_ready`` and ``ah_req_ready`` drive the enables of their
output register and its skid register directly. The output itself still comes
from a flop. ``ray_beg_valid``, with ``ray_beg_ready``, also selects the
allocator's next offer at the inputs of the ``ray_beg_ready`` and
``ray_beg_id`` flops, so that the next begin goes to the next bank.

============================ =================================================
Ready                        Meaning when 1
============================ =================================================
``cand<i>_ready``            port i's buffer has room for one candidate
``ray_beg_ready``            an ID is chosen, on ``ray_beg_id``, and
                             ``CTRL.ENABLE`` is 1. No ID is chosen in a bank
                             that cannot take a begin in the next cycle, nor
                             for two cycles after a write to ``CTRL``, so
                             ``ray_beg_ready`` can be 0 while slots are free.
``ray_end_ready``            the unit can hold one more end. The unit holds
                             five ends for all banks together, and an end
                             waits there for its bank's earlier candidates,
                             so ends behind a held bank can keep
                             ``ray_end_ready`` at 0 for every bank.
``ah_rsp_ready``             in every cycle out of reset, because responses
                             are never back-pressured
``ah_req_ready`` (input)     the shader takes the request
``ret_ready`` (input)        the shader register file takes the return
============================ =================================================

What each reset holds at the ports is given in the specification's section
on clocks, modes and resets.

Candidates
----------

``cand<i>_hit`` is the 136-bit hit record of the specification. A candidate
is taken at its transfer and counted in ``CNT_CAND``. A ray's candidates come
no earlier than the cycle after its begin transfer.

Ray begin
---------

A begin transfers tmax, and the ray takes the ID on ``ray_beg_id`` at the
edge of the transfer. ``ray_beg_id`` has meaning only while ``ray_beg_ready``
is 1. IDs are {bank[1:0], slot[5:0]} with slot below
``RAYS_PER_BANK``.

Ray end
-------

An end names the ray's ID. It may be transferred in the cycle of the ray's
last candidate transfer and never earlier, and no earlier than the cycle
after the ray's begin. No candidate of the ray may follow its end.

Distance updates
----------------

Bank b drives ``dupd<b>_*``, at most one update per cycle, with no ready.
Traversal must take every update.

============ ===== ==================================================
Field        Width Content
============ ===== ==================================================
``valid``    1     an update in this cycle
``id``       8     ray ID, with [7:6] = b
``t``        32    new committed distance, or for an end-only update
                   the ray's committed distance
``end``      1     this update tells traversal that the ray's search
                   has ended
============ ===== ==================================================

Each commit sends one update. The commit updates of one ray leave in commit
order, with strictly falling t. After an accept-and-end-search response, the ray's
next update carries ``end = 1``. With the metal fix, so does the ray's next
update after an abort, which is an end-only update with the ray's committed
distance. Exactly one update with ``end = 1`` follows each abort, before the
ray's ID is offered again. Every other update carries ``end = 0``, a later
accept's commit included. Updates of a ray can still arrive after its
end transfer, as accepts resolve. No update of a ray arrives after its ID is
offered again on ``ray_beg_id``.

Any-hit requests and responses
------------------------------

``ah_req_data`` is ``{tag[7:0], hit[135:0]}``, where hit is the non-opaque
candidate as received, with a t of -0.0 sent as +0.0. The tag is
``{generation, index[6:0]}``. At most 128 requests are outstanding.

The shader answers every request exactly once, with the request's tag and a
kind, at any time after the request's transfer and in any order. It never
answers a request before that transfer.

===== ====================== ==============================================
Kind  Name                   Effect
===== ====================== ==============================================
0     ignore                 the hit is discarded
1     accept                 the hit commits if it is closer when it
                             reaches the commit stage
2     accept-and-end-search  as accept, and the ray's search ends
3     error (base)           taken as ignore, and counted as a protocol
                             error
3     abort (metal fix)      the hit is discarded and the ray's search
                             ends, without a commit
===== ====================== ==============================================

A response on a stale tag is a protocol error of code 4, whatever its kind,
in the base and with the metal fix.

``rst_n`` cancels every outstanding request. The shader must discard them
and present no response to them after ``rst_n`` is released.

Returns
-------

Each ray returns exactly one record, after its end, when nothing of it is
pending. ``ret_data`` is ``{bank[1:0], slot[5:0], rec[127:0]}``.

======= ===================================== ==============================
Case    ``rec[127]``                          ``rec[126:0]``
======= ===================================== ==============================
hit     1                                     the committed record's [126:0]
miss    0                                     0
======= ===================================== ==============================

Returns of one ID leave in the order of its rays. Between IDs the order is
free. A return is counted in ``CNT_RET`` at its transfer.

Register port
=============

The register port runs on ``reg_clk`` with a four-phase handshake. The
requester holds ``rp_we``, ``rp_addr`` and ``rp_wdata`` while ``rp_req`` is
high. ``rp_rdata`` is valid and held while ``rp_ack`` is high after a read.
After a write it carries no data.

==== ========== ======================================= =====================
Step Side       Action                                  Bound
==== ========== ======================================= =====================
1    requester  sets ``rp_we``, ``rp_addr``,            with ``rp_ack`` low
                ``rp_wdata`` and raises ``rp_req``
2    unit       performs the access in one ``clk``      between steps 1 and 3
                cycle
3    unit       raises ``rp_ack``, with ``rp_rdata``    at most 8 ``reg_clk``
                for a read                              cycles after step 1
4    requester  lowers ``rp_req`` and may change        after step 3
                the other inputs
5    unit       lowers ``rp_ack``                       at most 6 ``reg_clk``
                                                        cycles after step 4
==== ========== ======================================= =====================

Inside, the front end raises an internal request when it sees ``rp_req``
high and is idle, and drops it as soon as it sees the ``clk`` side's
acknowledge. It then raises ``rp_ack``, and lowers it once ``rp_req`` is low
and the ``clk`` side's acknowledge has fallen. The ``clk`` side serves when
its synchronised request is high and its acknowledge is low, then raises its
acknowledge. It lowers it when the synchronised request is low.

Across resets:

- ``rp_req`` must be low at the first ``reg_clk`` edge at which
  ``reg_rst_n`` is sampled high. A request raised after that edge is served.
  One that is high at that edge is not served until ``rp_req`` has been low.
- ``reg_rst_n`` alone abandons an access in flight. ``rp_ack`` stays 0, and a
  write may or may not have taken effect.
- ``rst_n`` alone clears the ``clk`` side's acknowledge. An access in flight is
  acknowledged exactly once. If the front end had seen the acknowledge, the
  access completed before the reset, and a write is then cleared by it.
  Otherwise the access is served after ``rst_n`` is released, on the reset
  values. At the ports a read therefore returns either values from before the
  reset or the reset values, and a write is either cleared or applied after
  the reset. Both outcomes are correct.
- ``rp_rdata`` holds from the rise of ``rp_ack`` to its fall, whatever
  ``rst_n`` does.

Registers
=========

Registers are 32 bits at the word addresses of ``hitbuf_pkg``. Bits not
listed read 0 and ignore writes. Other addresses read 0 and ignore writes.
``rst_n`` sets every register to its reset value.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 14 42

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Content
   * - 0x00
     - ``CTRL``
     - RW
     - [0] ENABLE
     - 1
     - the allocator takes new rays, and ``ray_beg_ready`` is 0 while it
       is 0
   * -
     -
     -
     - [22:16] RAY_LIMIT
     - ``RAYS_PER_BANK``
     - slots below it are allocated, and a write is clamped to 1 to
       ``RAYS_PER_BANK``
   * - 0x01
     - ``STATUS``
     - RO
     - [0] ERROR
     - 0
     - equal to ``ERROR.VALID``
   * -
     -
     -
     - [1] IDLE
     - 1
     - every slot below ``RAYS_PER_BANK`` of every bank is free
   * - 0x02
     - ``ERROR``
     - RW
     - [31] VALID
     - 0
     - an error is captured, and a write of any value clears the register
   * -
     -
     -
     - [27:24] CODE
     - 0
     - the captured error's code, from the table of protocol errors
   * -
     -
     -
     - [7:0] INFO
     - 0
     - ray ID for codes 1 to 3, tag for codes 4 and 5 (code 5 in the base
       only)
   * - 0x03
     - ``ID``
     - RO
     - [31:0]
     - constant
     - [31:16] 16'h4842, [15:8] revision, 8'h01 in the base and 8'h02
       with the metal fix, [7:0] ``RAYS_PER_BANK``
   * - 0x10
     - ``CNT_CAND``
     - RW
     - [31:0]
     - 0
     - candidates transferred at the four ports, errors included
   * - 0x11
     - ``CNT_COMMIT``
     - RW
     - [31:0]
     - 0
     - commits, from candidates and from accepts
   * - 0x12
     - ``CNT_CULL``
     - RW
     - [31:0]
     - 0
     - candidates culled, as not closer or in end-search
   * - 0x13
     - ``CNT_AHREQ``
     - RW
     - [31:0]
     - 0
     - any-hit requests transferred at ``ah_req``
   * - 0x14
     - ``CNT_IGNORE``
     - RW
     - [31:0]
     - 0
     - kind 0 responses on valid tags
   * - 0x15
     - ``CNT_ACCEPT``
     - RW
     - [31:0]
     - 0
     - kind 1 responses on valid tags
   * - 0x16
     - ``CNT_ACCEPT_END``
     - RW
     - [31:0]
     - 0
     - kind 2 responses on valid tags
   * - 0x17
     - ``CNT_RSP_ERROR`` (base), ``CNT_ABORT`` (metal fix)
     - RW
     - [31:0]
     - 0
     - kind 3 responses on valid tags, which are errors in the base and
       aborts with the metal fix
   * - 0x18
     - ``CNT_RET``
     - RW
     - [31:0]
     - 0
     - returns transferred at ``ret``
   * - 0x19
     - ``CNT_PERR``
     - RW
     - [31:0]
     - 0
     - protocol errors of every code, stale responses included

A counter adds every event of a cycle, up to four candidates, commits or
culls and up to five protocol errors. It shows an event a fixed number of
``clk`` cycles after the edge of the event at the ports, given here without
contention. Culls and the banks' protocol errors are counted at stage C, so
each cycle that a candidate or end waits in the crossbar or behind a held
stage C adds one cycle.

=============================== ================================== =======
Counter                         Event at the ports                 Cycles
=============================== ================================== =======
``CNT_CAND``                    the candidate's transfer           2
``CNT_COMMIT``                  the commit's distance update       0
``CNT_CULL``                    the culled candidate's transfer    6
``CNT_AHREQ``                   the request's transfer             2
``CNT_IGNORE``                  the response's transfer            3
``CNT_ACCEPT``                  the response's transfer            3
``CNT_ACCEPT_END``              the response's transfer            3
``CNT_RSP_ERROR``               the response's transfer            3
``CNT_RET``                     the return's transfer              2
``CNT_PERR``, codes 1 to 3      the candidate's or end's transfer  6
``CNT_PERR``, codes 4 and 5     the response's transfer            3
=============================== ================================== =======

A counter wraps at 32 bits. A write loads the written value. A stale response
counts only in ``CNT_PERR``, whatever its kind.

A free slot can still hold a return that has not left, so ``STATUS.IDLE``
can be 1 while ``ret_valid`` is 1.

Protocol errors
===============

Each protocol error is counted in ``CNT_PERR``. ``ERROR`` captures the first
one after a reset or after a clear, and keeps it until the next clear.

.. list-table::
   :header-rows: 1
   :widths: 38 20 22 8 12

   * - Case
     - Dropped
     - Also counted in
     - Code
     - INFO
   * - candidate t with the sign set and a non-zero magnitude, or NaN
     - the candidate
     - ``CNT_CAND``
     - 1
     - ray ID
   * - candidate slot at or above ``RAYS_PER_BANK``, or not active
     - the candidate
     - ``CNT_CAND``
     - 2
     - ray ID
   * - end slot at or above ``RAYS_PER_BANK``, or not active
     - the end
     - none
     - 3
     - ray ID
   * - response tag whose index is not outstanding, or whose generation
       differs
     - the response
     - none
     - 4
     - tag
   * - response of kind 3 on a valid tag, in the base only
     - nothing, since it is taken as ignore and frees its tag and
       candidate slot
     - ``CNT_RSP_ERROR``
     - 5
     - tag

With the metal fix, kind 3 on a valid tag is an abort and no protocol error,
and code 5 is retired. ``CNT_PERR`` and ``ERROR`` do not see an abort.

A slot is active from its begin until its end reaches the bank. A slot that
was never allocated is not active. A candidate with both faults takes code 2.
Where several errors arrive in one cycle, the lowest bank number wins, within
a bank the candidate's error wins over the end's, and the any-hit partition
comes last.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two candidates of one ray with equal t, from different ports, in one
       cycle
     - Which one is kept is free. If both are closer, one commits and the
       other is culled.
   * - Two candidates of one ray from one port
     - Processed in port order. With equal t the earlier one is kept.
   * - Candidates of one ray from different ports, in any cycles
     - The order is free. The closest is kept, and between equal t which one
       is kept is free.
   * - An accept and a candidate that both commit in one bank in one cycle
     - The accept commits. The candidate holds one cycle and commits only if
       still closer. At the ports, which of an accept and a candidate of one
       ray with equal t is kept is free.
   * - An accept-and-end-search and a candidate of the same ray at the commit
       stage in one cycle
     - The response goes first and the candidate is culled.
   * - Candidates of a ray transferred before traversal sees the ray's
       ``end = 1`` update
     - Each is culled or compared. Both outcomes are correct.
   * - Two accept-and-end-search responses for one ray
     - Each is followed by an update with ``end = 1`` before the return. They
       may share one update.
   * - A candidate's commit and an end-only update in one bank in one cycle
     - The end-only update goes. The candidate holds for one cycle and its
       update follows in the next.
   * - An abort and a candidate of the same ray at the commit stage in one
       cycle (metal fix)
     - The abort goes first and the candidate is culled.
   * - An abort and another accept-and-end-search or abort for one ray
       (metal fix)
     - Each is followed by its own update with ``end = 1``, before the ray's
       ID is offered again.
   * - An accept of a ray still outstanding when the ray aborts (metal fix)
     - It resolves as before, and commits if it is closer when it reaches
       the commit stage.
   * - A duplicate response
     - Stale, so it is dropped and counted with code 4. A duplicate that arrives after
       its index has been issued twice more is taken as valid.
   * - A response in the cycle its tag's index is reissued
     - The reissued tag has the other generation, so the response is stale.
   * - A response to a request cancelled by ``rst_n``
     - Outside the protocol. If presented, it is stale, or is taken as the
       answer to a new request on the same tag.
   * - A register write and an event on the same counter in one cycle
     - The write wins, and the events of that cycle are not counted.
   * - A write to ``ERROR`` and a new protocol error in one cycle
     - The clear acts first, and the new error is captured.
   * - A register read while events arrive
     - The value of one ``clk`` cycle between the rise of ``rp_req`` and the
       rise of ``rp_ack``.
   * - ``RAY_LIMIT`` lowered while an ID is offered
     - A begin transferred up to one cycle after the write takes effect may
       receive an ID chosen under the old limit, and that ray runs normally.
       Later begins get slots below the new limit. Active rays on higher slots
       run and finish normally.
   * - ``ENABLE`` cleared while a begin is offered
     - A begin transferred up to one cycle after the write takes effect is
       kept. ``ray_beg_ready`` is 0 after that.
   * - An end and its ray's last candidate in one cycle
     - The candidate is processed first.
   * - An end in the cycle after its begin
     - Taken. The ray returns a miss.
   * - A candidate after its ray's end
     - Dropped as a protocol error, code 2, once the end has reached the
       bank. One transferred while the end still waits in the crossbar can be
       processed as the ray's own. Once the ID has been offered again it
       belongs to the new ray.
   * - A begin on an ID whose previous ray's return has not left
     - Allowed. The returns of the two rays leave in order.
   * - An end while the ray has requests outstanding
     - Taken. The return waits for every response.

At 32 rays per bank
===================

The derivative r32 has the release's rev A ports, widths and transfers, with
``RAYS_PER_BANK`` at 32. The ray ID keeps its format, ``{bank[1:0],
slot[5:0]}``, so slots 32 to 63 can be named at the ports but are never
allocated. What differs at the ports and registers is listed here.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Item
     - Release
     - Derivative r32
   * - rays in flight
     - 64 a bank, 256 in all
     - 32 a bank, 128 in all
   * - slot of ``ray_beg_id``
     - 0 to 63
     - 0 to 31
   * - ``CTRL`` after ``rst_n``
     - 32'h0040_0001
     - 32'h0020_0001
   * - ``CTRL.RAY_LIMIT`` after a write
     - the written value clamped to 1 to 64
     - the written value clamped to 1 to 32, so 33 to 127 read back 32
   * - ``ID``
     - 32'h4842_0140 (base), 32'h4842_0240 (metal fix)
     - 32'h4842_0120
   * - ``STATUS.IDLE``
     - every one of 256 slots free
     - every one of 128 slots free

A candidate whose ID names slot 32 to 63 is dropped with code 2 and counted in
``CNT_CAND`` and ``CNT_PERR``. An end that names one is dropped with code 3 and
counted in ``CNT_PERR``. ``ERROR.INFO`` holds the ID as it came, for example
8'hA8 for slot 40 of bank 2. Neither changes any ray, whatever ray holds the
slot 32 lower: that ray commits, culls, finishes and returns as if the word
had not come. No ``dupd<b>_id``, no hit ID in ``ah_req_data`` and no return
carries a slot above 31.

A candidate and an end on one such ID in one cycle give two errors, and
``ERROR`` captures code 2.

The metal fix is not built for the derivative, so ``ID[15:8]`` reads 8'h01
and kind 3 on a valid tag is the base's protocol error 5.
