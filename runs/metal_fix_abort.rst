The abort metal fix
===================

The metal fix adds the abort of inline ray queries to release 1.2's base
(Specification, Metal fixes). ``make signoff-metalfix SIGNOFF_FLAGS=--record``
ran on the working build of commit a78419f on 2026-12-25, from 02:43 UTC, with
the base layouts of commit 6fce03d's flow, byte-identical to those of the
base's clean-checkout run. It made the patched copy, synthesized it, laid out
the fix at every level, signed off the four metal-fix configurations one at a
time, wrote the fix's hand-off views and ran the fix's own checks.

The patch
---------

One patch, ``eco/metalfix/source/abort.patch`` (22 files), applied to a copy
of the base's sources by ``make metalfix-source``. Its RTL part changes the
four kept modules only: the any-hit decode sends kind 3 to the bank as it
came, the bank's decode ends the search on kind 2 or 3, the csr's kind-3
enables are low, and the revision reads 8'h02. The copy's bench adds the runs
``abort`` and ``abort_traffic`` to the base's ten; all twelve pass, with the
unit benches of the changed units (``make metalfix-bench`` of commit 4f87065,
and the metal-fix configurations' own bench check in this run). The patched
protocol model of the messages passes, and its fault 2 (an abort that owes no
end update, MR-1) fails as it must (``make metalfix-model`` on the patch of
commit 055b134, the same patch; not run again here).

The layout change
-----------------

==================== ================ ============== ================= ===================
Level                Reconnections    Spares used    Nets rerouted     Router violations
==================== ================ ============== ================= ===================
hitbuf_bank          1 pin            none           2 (all touched)   0
hitbuf_anyhit        2 pins           none           4 (all touched)   0
hitbuf (rev A)       4 pins           1 TIELO,       5 (all touched)   0
                                      1 TIEHI
hitbuf_revb          4 pins           1 TIELO,       5 (all touched)   0
                                      1 TIEHI
==================== ================ ============== ================= ===================

The bank moves ``u_rsp.u_kind_decode.u_keep_end/B`` from the decode's
inverted bit 0 to bit 1; the any-hit partition moves the B pins of
``u_keep_bank0`` and ``u_keep_bank1`` to their own A nets; each top moves the
B pins of ``u_keep_count`` and ``u_keep_capture`` and the one load of
revision bit 0 to ``spare_2_tielo``'s net, and the one load of bit 1 to
``spare_2_tiehi``'s output, 12.4 um and 11.8 um from their loads. Every other
net was held as special wiring while the touched nets routed (599, 340 and 558
clock nets held at the bank, the any-hit partition and the tops). The fixed
partitions' abstracts have the base's pins and obstructions.

Worst slack of the fix's own timing, base and fix, in ps (functional mode):

==================== ============== ============== ============== ==============
Level                setup SS base  setup SS fix   hold FF base   hold FF fix
==================== ============== ============== ============== ==============
hitbuf_bank          5.5            5.5            13.4           13.4
hitbuf_anyhit        17.9           17.9           7.7            7.7
hitbuf (rev A)       13.2           13.2           7.7            7.7
hitbuf_revb          17.9           17.9           7.7            7.7
==================== ============== ============== ============== ==============

Sign-off
--------

METALFIX_RECORD_SIGNOFF

Own checks
----------

METALFIX_RECORD_OWN
