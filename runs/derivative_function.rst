Function of the derivative r32
==============================

The derivative r32 builds the released RTL with ``RAYS_PER_BANK=32``
(Specification, Derivative r32). This record gives what the bank's RTL needed
at 32 rays, the check that the release's netlists did not move, the locked
bench at 32 rays, coverage and mutants of the derivative's three levels, and
the extra benches that answered the surviving mutants. The runs were made on
three cores at commits 4d5e9ef (RTL) to 801e5be (configurations); the RTL did
not change after 4d5e9ef, and the final mutant runs had the benches of
commit 2b34ca3.

Slots out of range
------------------

The ray ID keeps its 6-bit slot, so at 32 rays slots 32 to 63 can be named at
the ports. The release already reported them as slot errors, but stage C read
the ray state with the slot as index: a non-opaque candidate for slot 40 read
candidate-slot state past the 32-entry vector into the candidate store's
clock-gate enables, and its word loaded stage C's distance from past the
distance array. Commit 4d5e9ef reads the ray state over all 64 slot codes,
slots out of range as an inactive ray without end-search whose candidate
slots are all taken, and their distance as 0. At 64 rays the vectors are the
old ones.

Release netlists
----------------

``make release-netlists`` synthesizes release 1.3's sources (``git archive``
of db6bb9c, and of 74064ce for the 1200 grade) and the checkout side by side
and compares each level byte for byte, once the register files' ``.g_array.``
reads as ``.``. At commit 4d5e9ef, in 66 s, and again at 801e5be:

================================================ ========== ========
Netlist                                          Bytes      Result
================================================ ========== ========
``hitbuf_bank``, release and 1200 grade          2,291,784  same
``hitbuf_anyhit``, release and 1200 grade        762,474    same
``hitbuf_anyhit`` under ``RAYS_PER_BANK=32``     762,474    same
``hitbuf``, release                              2,372,844  same
``hitbuf``, 1200 grade                           2,372,501  same
================================================ ========== ========

The top is synthesized with its partitions as black boxes on both sides. The
reference bank and any-hit netlists are also byte-identical to the signed-off
ones of release 1.3 at both grades. ``make release-netlists-case`` resets the
bank's finish pointer to the last slot in a copy and is caught: "differs from
line 16681".

The locked bench at 32 rays
---------------------------

``signoff run signoff/hitbuf_bank_r32.toml --only design,bench``, and the
same for the top and the any-hit partition: every run passes but
``test=directed`` and ``test=resets``, which fail only on one constant:

::

   FAIL model cycle 50733: read across rst_n gives 00200001
   FAIL model cycle 50829: CTRL reads 00200001 after rst_n in an access

``access_with_reset`` in ``tb/tb_runs.svh`` expects ``CTRL`` to read
32'h0040_0001, its reset value at 64 rays, across and after an ``rst_n``. At
32 rays the register resets to 32'h0020_0001. Every other sequence of the two
runs passes (dr15 and rv5 are the failing sequences of the directed run). The
locked bench is not edited, so both runs stand as misses in
``signoff/pending`` under each derivative configuration. The bench's figures
at 32 rays are the release's: 4 candidates and 4 commits per cycle, 1 any-hit
response and 1 return per cycle, the update 6 cycles after the candidate,
2.89 candidates per cycle under random banks.

Coverage and mutants
--------------------

Sign-off judges coverage and mutants only when every bench run passes, so
both end as ERROR in the derivative's configurations. They are listed in
``signoff/pending`` and measured on copies of the derivative's designs
without the two failing runs (``make derivative-function``,
``signoff/*_r32_function.toml``). The locked runs reach slots 32 to 63 only
on idle banks, and a slot below 32 without a ray not at all, since their
error sequences name slots 40 to 63. The extra benches of
``tests/derivative`` cover that.

Mutants, caught of 30 (bar 26) and of 20 in control logic (bar 14), with the
extra benches; the design's own bench alone in brackets:

=========================== ================ ============ =============
Level and draw              Extra benches    All          Control
=========================== ================ ============ =============
bank                        gates, first     21 (20)      18 (17)
                            range bench
bank                        final            26 (20)      20 (17)
bank, ``--seed 2``          gates, first     27 (26)      20 (20)
                            range bench
bank, ``--seed 2``          final            30 (26)      20 (20)
top                         final            28 (28)      20 (20)
any-hit partition           gates            28 (27)      19 (19)
=========================== ================ ============ =============

Lines and branches are 100% at every level. Each survivor of the first tries
was run again in the two left-out runs with the mutant binaries: they catch 4
of the 11 of the bank's first draw (the finish order's rotation at two slots,
a held candidate error and a begin behind a held word) and none of the 3 of
its second, so the rest are faults that the locked bench does not reach at 32
rays. Each that changes a port got a test:

- ``bank_range_tb``: candidates and ends on slots 32 to 63 beside live rays,
  on slots 0 to 31 before their first begin and after their end (every slot
  active from reset, slot 15 always active), ten error words in ten cycles (a
  candidate error that holds its word), and a begin behind a held word.
- ``bank_release_tb``: every slot waits for release behind its older ray's
  held return while every other slot releases (the release of slot 8 before
  its return, a lost release of slot 9), the finish order's decision at every
  slot, kind 3 on a valid tag (which must not end the search), and an accept
  after the ray's end.

``tests/derivative/cases.sh`` gives the two benches eleven broken copies of
the bank's RTL and catches all eleven, among them slot 40 read as slot 8 in
the ray state ("opaque candidate for slot 32: 0 protocol errors, expected 1"),
in the distance ("distance update for slot 32") and in an end ("end of slot
32: a return").

A later commit binds ``tests/derivative/commit_probe.sv`` into the bank's
committed-buffer writer in every run of ``cases.sh``. The writer reads
``ray_half``, 32 bits at 32 rays, at the commit's 6-bit slot, which Verilator
warns of; the probe fails a run at any commit of a slot of 32 or more. Both
benches pass with it on seeds 1 and 2, and a twelfth case reads the probe's
message in the run of the copy in which slot 32's candidate commits (the
distance case above): twelve of twelve caught (``make derivative-cases``,
2026-12-26). The probe is not an extra bench of the
sign-off configurations: their mutant runs flatten the bank, and a bench that
names ``dut.u_write`` does not build there.

Four survivors of the bank's first draw stand unanswered, each with a reason
found by reading the RTL rather than a proof:

- ``buffer_rec[37]`` held at 1 in cycles without a commit: the register is
  written to the macro only in the cycle after a commit, which loads it.
- slot 5's begin no longer clears ``ray_ended``: a slot is begun only after
  its ray has finished, which clears it.
- the guard that keeps a ray from finishing in the cycle that writes its last
  commit, stuck and with one slot's compare inverted: the return's read comes
  one cycle after that write at the earliest, and no run found a difference
  (a copy without the guard passed ``bank_release_tb``'s late accept).

The top's survivors are ``u_ret.pick_found`` held at 1 and ``reg_rst_q`` held
at 1; the left-out resets run catches the second. The any-hit partition's
three are in its released output and skid logic, which the derivative does
not change.

Gate benches
------------

The release's register-file gate benches run in the derivative's partition
configurations, bound also to ``fakeregfile_64x64`` and with the wrapper at 64
words in the bank's. ``bank_gate_tb`` drains the bank before its any-hit
burst when its traffic holds all 32 slots, which it did at 32 rays ("no free
slot for the any-hit burst"). ``tests/regfile_gate/cases.sh`` catches all 43
cases, the release's 27 as before and 16 at 32 rays. The release's bank
configuration still runs its gate benches (``--only coverage``: PASS, lines
and branches 100%, at commit 801e5be).

Size
----

The bank at 32 rays synthesizes to 10,582 cells, of which 3,018 registers,
283 clock gates and six ``fakeregfile_64x64``, and 3,049.6 um2 with 1,375.9
um2 of macros (commit 4d5e9ef, ``tools/synth.tcl`` with
``RAYS_PER_BANK=32``, ``FLOW_DIR=build/flow_r32``). The plan's estimate was
about 12,000. Release 1.3's bank gives 16,656 cells by the same script.

Not run
-------

Gate-level runs, equivalence and the layout checks of the derivative wait for
its layouts. The landing files and the top's power sources are empty until
the derivative's top grid writes them.
