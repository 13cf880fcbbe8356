==========================
etrog-hitbuf design review
==========================

The plan was reviewed before design work, against the requirements, by
working concrete cases through it. DR-1 to DR-19 are the findings of the
first review, and SR-1 to SR-6 those of the second. PM-1 was found later, by
the commit pipeline's protocol model. GR-1 to GR-5 are the findings of the
review of the 1200 speed grade's plan, held against its budgets. MR-1 to MR-5
are the findings of the review of the plan for spare cells and the metal fix,
hunting faults in operation, at limits and mode changes, and against the
budgets. PR-1 to PR-6 are those of the review of the power recovery plan of
release 1.3, held the same way, and stand in a table of their own below.
DV-1 to DV-3 are those of the review of the plan for the derivative r32, 32
rays per bank, held against its budgets, in their own table. AL-1 to AL-5 are
those of the review of the allocator's round-robin on the begins taken, in the
last table.
Serious findings break
the function or a requirement. Lesser findings cost margin or a check. Each
row names the section that answers it and the test or run that covers it.
A row stays open until its run shows the fix. The state names the run.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 12 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Answered in
     - Covered by
     - State
   * - DR-1
     - A command held in stage R or C compares with a distance that a later
       commit to its slot has replaced, and traversal sees t = 8 after t = 6.
     - serious
     - Every write to ``bank_dreg`` for a held command's slot replaces its
       held distance, on both write paths.
     - Specification, Commit rules
     - bench run test=directed, sequence dr01
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-2
     - A ray's end overtakes its last candidate in the crossbar, and a begin
       followed at once by its end opens a ray that never ends.
     - serious
     - An end waits until its bank's earlier and same-cycle candidates have
       left the crossbar. A begin is never queued.
     - Specification, Ordering
     - bench run test=directed, sequence dr02
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-3
     - A ray with no hit returns an older ray's record, and a hit from an
       accept returns as a miss.
     - serious
     - A hit bit per half, bit 127 set by every commit, and a miss returned
       as zeros.
     - Specification, Returns
     - bench run test=directed, sequence dr03
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-4
     - Head-of-line blocking in the crossbar caps candidates near 2.6 per
       cycle under spread traffic.
     - serious
     - Each port buffer is searched by bank. The random-bank rate is
       reported.
     - Specification, Top units and Throughput
     - bench run test=workload (``cand_per_cycle``) and bench run
       test=random_banks (``random_cand_per_cycle``)
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-5
     - Begins, ends and committing accepts take bank slots and write ports
       that candidates need, so four candidates per cycle cannot be met.
     - serious
     - Begin and end ride in the command word, ``bank_dreg`` has a write
       port for tmax, and a candidate holds only when an accept also
       commits.
     - Specification, Bank units and Commit rules
     - bench run test=workload (``cand_per_cycle``, ``commit_per_cycle``,
       ``ret_per_cycle``) and bench run test=directed, sequence dr05
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-6
     - A ray finishes before its last accept is written, and its return
       misses the hit.
     - serious
     - A candidate slot stays pending until its response leaves the commit
       stage, and the finish waits for the last commit write.
     - Specification, Any-hit protocol and Returns
     - bench run test=directed, sequence dr06
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-7
     - A kind-3 response on a live tag never frees its candidate slot, so
       its ray never finishes and the tags run out.
     - serious
     - Kind 3 on a valid tag is taken as an ignore and counted as a protocol
       error.
     - Specification, Any-hit protocol
     - bench run test=directed, sequence dr07
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-8
     - A duplicate response in the cycle its index is reissued reads the
       new table word, commits stale data and frees the new tag.
     - serious
     - Outstanding and generation bits in flops, checked before the table
       is read.
     - Specification, Any-hit protocol
     - bench run test=directed, sequence dr08
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-9
     - A 16 um any-hit strip needs 70 to 95% of its vertical tracks at the
       macro for the request and response buses alone.
     - serious
     - The any-hit partition moves to the middle row, east, with the
       crossbar region west of it.
     - Specification, Floorplan
     - global-route congestion of the any-hit partition and of the top,
       with their layout pictures
     - any-hit global route 0 overflow; top global route 7 tracks over the reduced capacity on 6 gcell edges, all with free tracks, detailed routing 0 violations (top flow and sign-off routing, make signoff on a clean checkout of commit 4025beb)
   * - DR-10
     - IR drop reads near 2.7% at the top alone with one source per bump,
       and nothing is split between levels.
     - serious
     - Sources as points under 16 um bumps, and the limit split between
       levels as revised by SR-3.
     - Specification, Power grid and IR drop
     - signoff ir of each partition, fed at the top's landings; the
       project's ``make ir-share-a`` and ``make ir-share-b`` for the top and
       the sum
     - The command's own ir of the top reads 3.28% VDD and 3.26% VSS, since
       it draws each partition at one node under the middle M7 band: a
       ``tool:`` row in ``signoff/pending``. The stand-in, in make signoff
       on a clean checkout of commit 4025beb: bank 0.621% and 0.687%,
       any-hit 0.143% and 0.138% (command, fed at the landings); top 1.020%
       and 0.840% (layout tool, bumps to landings); sums 1.641% and 1.527%
       against 2.5% (run record "Top IR drop under the middle M7 band")
   * - DR-11
     - With an obstruction on every third M7 track no M7 strap fits, so the
       top's grid cannot join M8 to the partitions' M6 straps.
     - serious
     - The reservation is three vertical M7 bands, each one ninth of the
       width, with M7 straps in the free width.
     - Specification, Floorplan
     - signoff grid and drc of the top, and the project's check of the
       reserved bands
     - passes: grid and drc of the top in sign-off (make signoff on a clean checkout of commit 4025beb)
   * - DR-12
     - An end-only update and another commit's update fall in one cycle on
       a port without a ready, and one is lost.
     - lesser
     - The end rides on the response's own commit update, or takes the
       update port in the response's own cycle while a committing candidate
       holds for one cycle.
     - Specification, Distance updates
     - bench run test=directed, sequence dr12
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-13
     - Macro enables stay live in scan shift, so a chain flush writes at
       random.
     - lesser
     - Read and write enables are forced off while ``scan_en`` is 1.
     - Specification, Scan
     - the project's scan shift simulation through every chain, with the
       macro model
     - passes: make scan-flush shifts all 22 chains of the top and its partitions with every macro enable held at 0 (in make signoff on a clean checkout of commit 4025beb)
   * - DR-14
     - The ID chosen a cycle ahead can exceed a lowered limit, and a slot at
       or above ``RAYS_PER_BANK`` indexes past ``bank_dreg``.
     - lesser
     - The limit applies when an ID is chosen (see SR-2), and an out-of-range
       or inactive slot is a protocol error.
     - Specification, Ray slots and the ray limit
     - bench run test=limits, and bench run test=directed, sequence dr14
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-15
     - A core reset while ``rp_req`` stays high serves the request twice.
     - lesser
     - The front end serves a request only after seeing ``rp_req`` low once
       after its reset, and each reset is specified (see SR-5).
     - Interface, Register port
     - bench run test=directed, sequence dr15
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-16
     - -0.0 from an intersection pipe is rejected as a protocol error.
     - lesser
     - -0.0 is taken as +0.0.
     - Specification, Hit record
     - bench run test=directed, sequence dr16
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - DR-17
     - Six macros side by side leave about 4 um for 212 pins and their hold
       buffers.
     - lesser
     - Macros in mirrored pairs whose pin edges face a shared gap.
     - Specification, Floorplan
     - bank placement picture and hold-buffer count
     - open: bank placed with three mirrored pairs (run records); hold-buffer count awaits the routed bank
   * - DR-18
     - The cell estimates omit several thousand hold buffers at macro pins
       and on scan paths.
     - lesser
     - Hold buffers are counted apart in placed-cell figures.
     - Specification, Sizes
     - placed-cell report of each level
     - placed cells in sign-off: top 29,294, bank 19,810, any-hit 7,533; 116,067 over all levels
   * - DR-19
     - A bank ready taken from the stage C decision takes about 770 ps at
       SS.
     - lesser
     - A two-entry skid buffer at the bank input, with the ready from a
       flop.
     - Specification, Bank units
     - signoff timing of the bank
     - passes: bank sign-off slack +31.2 ps setup, +8.8 ps hold (SIGNOFF PASS, make signoff on a clean checkout of commit 4025beb)
   * - SR-1
     - A delayed end-of-search update stops the next ray that takes the same
       ID.
     - serious
     - The end update leaves in the response's own commit cycle, and the
       response stays pending work until it has left, so the ray finishes
       only afterwards.
     - Specification, Distance updates
     - bench run test=directed, sequence rv1
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - SR-2
     - Lowering the ray limit discards valid hits of rays in flight.
     - serious
     - The limit applies only when the allocator chooses an ID.
     - Specification, Ray slots and the ray limit
     - bench run test=directed, sequence rv2, and bench run test=limits
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - SR-3
     - The IR-drop split allows 5% on a rail where 2.5% is required.
     - serious
     - 1.75% for the top and 0.75% in a partition, per rail, VDD and VSS
       apart.
     - Specification, Power grid and IR drop
     - signoff ir of each partition, fed at the top's landings; the
       project's ``make ir-share-a`` and ``make ir-share-b`` for the top and
       the sum
     - partitions 0.687% and 0.143% at worst against 0.75%; top 1.020% at
       worst against 1.75%; sum 1.641% at worst against 2.5% (same run as
       DR-10)
   * - SR-4
     - After a core reset a late any-hit response matches a new request's
       tag.
     - serious
     - ``rst_n`` cancels outstanding requests, and the shader discards them.
     - Interface, Any-hit requests and responses
     - bench run test=directed, sequence rv4, and bench run test=resets
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - SR-5
     - A short core reset leaves the register handshake one acknowledge out
       of step.
     - serious
     - The front end drops its request on the acknowledge, each reset alone
       is specified, and each has a minimum length.
     - Specification, Clocks, modes and resets, and Interface, Register port
     - bench run test=directed, sequence rv5, and bench run test=resets
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - SR-6
     - Registering the ready inputs of output ports duplicates or loses
       transfers.
     - serious
     - Those readies drive the output registers' enables directly, budgeted
       579 and 489 ps.
     - Specification, Timing plan
     - bench run test=directed, sequence rv6, bench run test=backpressure,
       and signoff timing of the top
     - passes: sign-off bench, all ten runs, in make signoff on a clean checkout of commit 4025beb
   * - PM-1
     - While returns are held, each return that leaves lets a lower slot of
       the bank finish again, and a ray in a high slot never returns.
     - serious
     - The finish order rotates from the slot after the last one finished,
       so a ready ray finishes within 64 finishes of its bank (RTL commit
       1c2f27b).
     - Specification, Returns
     - commit pipeline model, run pipeline_finish (fault 7 is the old
       order); bench run test=directed, sequences pipeline_progress and
       finish_order
     - passes: make model; sign-off bench in make signoff on a clean
       checkout of commit 4025beb (run record "Finish order of the bank")
   * - GR-1
     - The bank's VSS drop passes its 0.75% share at the grade's clock: its
       logic power rises with the clock, and the drop reaches about 0.77%.
     - serious
     - The grade's bank drop is taken from its first layout at the grade's
       power, and the bank's own grid is strengthened where needed. The split
       stays 1.75% top and 0.75% partition.
     - Specification, Speed grade 1200
     - sign-off ir of hitbuf_bank_1200 fed at the landings, and the grade's
       IR check of the hierarchy (run record "Bank IR drop at 1.2 GHz")
     - passes: hitbuf_bank_1200 ir 0.619% and 0.680% after the M6 straps were widened (0.771% before), and make ir-share-1200 at 1.739% and 1.600%, in make signoff-1200 on a clean checkout of commit 7356d60
   * - GR-2
     - Partition budgets that each use their full share of 805 ps leave no
       room for the skew between the two partitions' registers and the
       derate on the split clock branches, which flat timing pays.
     - serious
     - The partition budgets hold 105 ps back for them, as measured on the
       release's layouts.
     - Specification, Speed grade 1200, Partition port budgets
     - flat timing of the grade's hierarchy at SS and FF, both modes
     - passes: setup +4.9 ps, hold +10.4 ps, skew 93.7 ps at SS, in make signoff-1200 on a clean checkout of commit 7356d60 (65.7 ps at commit c49894e, before the spare flops)
   * - GR-3
     - Port delays scaled by 833/937 sign off the candidate path at 334 ps
       where the shader core needs 375 ps outside.
     - serious
     - Port delays stay at the release's figures in picoseconds.
     - Specification, Speed grade 1200, Clocks and budgets
     - sign-off slack of hitbuf_1200 under its locked port budgets
     - passes: sign-off slack of hitbuf_1200, setup +4.8 ps, in make signoff-1200 on a clean checkout of commit 7356d60
   * - GR-4
     - The ECO's delays are not timed at the grade, so the ECO could need new
       flops there.
     - serious
     - The grade's top is laid out under the ECO's delays from its first
       layout. The ECO itself is not built at this grade.
     - Specification, Speed grade 1200, Clocks and budgets
     - the grade top's timing under the ECO's constraints in each stage's
       reports (run record "Closing the 1200 grade")
     - passes: the top under the ECO's budgets at +2.1 ps at finish, as under the base ones (commit 0263042); the ECO is not built at this grade
   * - GR-5
     - The grade's configuration names match no module, and its views would
       reuse the release's cell names with other timing.
     - lesser
     - Configuration names only. Modules and hand-off cells keep their
       names, and each grade's views stand in a folder of their own.
     - Specification, Speed grade 1200, Names; integration notes
     - hand-off read-back of the grade's views
     - passes: the grade's views in build/handoff/rev_a_1200 read back, in make signoff-1200 on a clean checkout of commit 7356d60
   * - MR-1
     - An abort's end-only update has no cycle of its own: bank 0 commits one
       opaque candidate a cycle for other rays, an abort for ray 05 waits,
       slot 5 is offered again, and the owed end = 1 is lost or ends the new
       ray in slot 5.
     - serious
     - The end-only update takes its own cycle's update slot and a
       candidate commit of another ray holds for one cycle, as the bank
       already does for every response update; the fix widens the bank's
       end-search decode to kind 3.
     - Specification, Distance updates
     - the metal fix's bench on the patched copy, run abort_traffic: aborts
       mixed into sustained commits of other rays on one bank, exactly one
       end = 1 update per abort before the ID is offered again and none
       after; the patched protocol model's fault 2
     - passes: the metal fix's sign-off bench (15 items at the partitions and 16 at the tops, runs abort and abort_traffic among them) in every metal-fix configuration, in make signoff on a clean checkout of commit 7356d60; the patched message model's fault 2 fails as it must (commit 055b134)
   * - MR-2
     - The patch cannot be made by reconnection: resynthesis renames every
       gate, and the bank's changed cone is hundreds of gates against the
       spares.
     - serious
     - The kind decodes of the any-hit and bank response paths, the csr's
       error enables and the revision's ties stand in small modules kept
       through synthesis and layout; a fix reconnects a few named nets.
     - Specification, Metal fixes
     - the patch stage's list of spares used and nets rerouted per level;
       equiv and frozen of each metal-fix configuration
     - passes: the bank reconnects 1 pin and reroutes 2 nets, the any-hit partition 2 pins and 4 nets, each top 4 pins and 5 nets with 2 spare ties; equiv and frozen pass in hitbuf_bank_metalfix and hitbuf_anyhit_metalfix (SIGNOFF PASS), in make signoff on a clean checkout of commit 7356d60; the tops: hitbuf_metalfix and hitbuf_revb_metalfix SIGNOFF OPEN on ir alone, with equiv (4,557 registers) and frozen (base_layers, ports, pins, pin order, outline, clock tree: 0 changes) passing
   * - MR-3
     - Editing the RTL, model and bench in place with a define changes the
       base's sources after its sign-off.
     - serious
     - The base's sources stay as they are; the fix is one patch in
       ``eco/metalfix/source`` that make applies to a copy, named by the
       metal-fix configurations.
     - Specification, Metal fixes
     - signoff lock (the locked bench unchanged); the base configurations'
       bench and the metal-fix configurations' bench on the copy
     - passes: signoff lock and the locked bench in every base configuration and the patched copy's bench in every metal-fix configuration (make signoff on a clean checkout of commit 7356d60)
   * - MR-4
     - A spare flop used by a later fix would hold state outside the chains:
       data tied, not stitched, so shift can neither load nor observe it.
     - lesser
     - Spare flops are scan flops in the level's chains, with scan enable on
       ``scan_en`` and data tied low.
     - Specification, Metal fixes, Spare clusters
     - gate-level scan flush of the base and of the fix, every level;
       make check-spares (every spare flop on a chain)
     - passes: gate-level scan flush of the base at every level of both grades (clean checkouts of commit 7356d60) and of the fix at every level (make scan-flush-metalfix); make check-spares finds every spare flop on a chain
   * - MR-5
     - The incremental patch route moves neighbouring wires and clock
       trunks, so a hold miss across partitions at FF shows only in flat
       timing.
     - lesser
     - Every untouched net is held as special wiring during the patch route,
       clock nets first; skew and insertion delay across the hierarchy are
       reported before and after.
     - Specification, Metal fixes, Making a metal fix
     - flat timing of the fixed hierarchy of both revisions at SS and FF,
       both modes, with skew and insertion against the base's
     - passes: flat timing of the fixed hierarchy of both revisions at SS and FF, both modes: skew 91.9 ps and 50.8 ps and insertion 505.8 ps and 274.5 ps, the base's, every clock pin within 0.047 ps of the base's (make flat-timing-metalfix, flat-timing-metalfix-revb in make signoff on a clean checkout of commit 7356d60)

Power recovery
==============

Release 1.3 gates the register files' clocks by their enables
(Specification, Clock gating of the register files). PR-1 to PR-4 are
serious and PR-5 and PR-6 lesser.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 12 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Answered in
     - Covered by
     - State
   * - PR-1
     - Two gate enables cannot meet the gate's setup at 0.833 ns. The
       candidate store's write enable comes late in stage C, behind the
       forwarded compare, and the tag table's read enable is a lookup of 128
       entries behind the response input flop. The gate's setup falls 70 to
       190 ps ahead of the macro's enable setup.
     - serious
     - Each gate opens on a clock enable that covers the exact enable and
       comes from flops or shallow logic (``ah_write_early`` per pair,
       ``check_valid``, ``buffer_read_early``). The exact enables stay on the
       macro's pins. Each gate enable has a stated budget, and no cycle is
       added.
     - Specification, Clock gating of the register files
     - sign-off timing of the partitions and tops at both grades, with the
       gate enables' worst slack in the run record "Register-file clock
       gating"
     - passes: every gate enable meets setup, worst +76.2 ps in a bank and +259.9 ps in the any-hit partition at 1.067 GHz, +108.1 ps and +355.7 ps at 1.2 GHz (make macro-clocks on the layouts of the clean sign-off runs of commits db6bb9c and 74064ce); sign-off slack passes at every level of both grades
   * - PR-2
     - The gate's delay into the macro clock pin was not budgeted. An ICGx1
       into a 25 fF pin gives up to about 360 ps of slew at SS, over the
       library's 320 ps. Balancing that branch pushes the insertion delay
       past 595 ps, and leaving it unbalanced spends the skew margin.
     - serious
     - One gate per macro clock pin, with a ``BUFx12_ASAP7_75t_R`` after each
       gate at its macro (about 33 ps of slew at SS on the first layouts).
       The gates' branches are part of the tree's balance and of the skew and
       insertion budgets.
     - Specification, Clock gating of the register files
     - flat timing of the hierarchy with skew and insertion delay at SS and
       FF at both grades; sign-off ``clocks`` (clock-pin slew) and
       ``make macro-clocks`` (slew at every macro clock pin at SS)
     - passes: a BUFx12 after every gate, 32.3 to 33.7 ps of slew at every macro clock pin at SS at both grades (make macro-clocks); sign-off clocks passes at every level; flat skew 98.1 ps and insertion 491.7 ps at SS (1.067 GHz, rev A), 91.9 ps and 479.3 ps at 1.2 GHz, against 100 and 595 ps (clean sign-off runs of commits db6bb9c and 74064ce)
   * - PR-3
     - The goals did not test the change. At 70% of release 1.2 a bank
       passes with all six write clocks running free (about 26 mW), and a
       window over the any-hit phase alone fails the any-hit partition while
       the whole run passes it.
     - serious
     - The workload is the bench's ``workload`` run, whole, at TT, locked in
       the partitions' limits. Each bank is held to half of release 1.2's
       power (20.4 and 22.9 mW) and the any-hit partition to three quarters
       (5.7 and 6.4 mW), as internal plus switching plus leakage power.
     - Specification, Clock gating of the register files
     - the partitions' sign-off goal items ``workload_power_mw`` at both
       grades
     - passes: workload_power_mw of every partition at both grades, bank 9.75 and 10.97 mW against 20.4 and 22.9 mW, any-hit partition 3.31 and 3.62 mW against 5.7 and 6.4 mW (clean sign-off runs of commits db6bb9c and 74064ce)
   * - PR-4
     - An IR allowance at every level stops the tops' power check. The tops
       hold partitions, not register files, and an entry for a partition
       would replace its own run's figure.
     - serious
     - The partitions' sign-off configurations of both grades and of the
       metal fix add 4 mW to each register file (``power.macro_mw``). The
       tops and the project's IR check of the hierarchy take each partition
       at its own run's power, allowance included.
     - Specification, Power grid and IR drop
     - sign-off ir of every level, and the project's IR check of the
       hierarchy at both grades and on the metal fix
     - passes: ir of every partition (bank 0.552% and 0.600% at 1.067 GHz), the tops' ir a tool: row as before, and the project's IR check of the hierarchy at 1.442% and 1.340% (rev A and rev B), 1.394% and 1.244% at 1.2 GHz, 1.442% and 1.340% on the fix, against 2.5%
   * - PR-5
     - A gate stuck open changes power and no function, so a mutant on a
       gate's enable survives every functional run.
     - lesser
     - The benches ``regfile_gate_tb`` (the wrapper alone), ``bank_gate_tb``
       and ``anyhit_gate_tb`` (a whole partition) hold every macro clock pin
       to a pulse in each cycle whose gate enable is high and none in any
       other. They are extra benches of the partitions' sign-off
       configurations.
     - Specification, Clock gating of the register files
     - the extra bench, and the partitions' mutants with it
     - passes: the extra benches in every partition configuration of both grades and of the fix; mutants pass at every level; the gate benches catch the any-hit partition's scan_en mutant in the tag table's read gate, and the bank's in a candidate-store read gate with the bench of commit 2243e8d (a mutants run of that bench; the sign-off run set it aside as a change to idle RAM pins); tests/regfile_gate/cases.sh catches 24 broken gates
   * - PR-6
     - The macro model arms its same-word read and write check after eight
       ``rclk`` edges. With ``rclk`` gated these are reads, so each macro's
       first eight reads go unchecked.
     - lesser
     - An assertion in the wrapper on the free-running clock makes the same
       check once ``rst_n`` has been low.
     - Specification, Memories, and Clock gating of the register files
     - the bench on RTL and netlists; the wrapper's assertion seen to fail
       once in the wrapper's bad-input cases
     - passes: the bench on RTL and on every netlist at both grades (sign-off bench and gatesim, after commit 9046cba armed the checks at the first reset); the wrapper's three checks each fail once on a bad input in tests/regfile_gate/cases.sh

Derivative r32
==============

The derivative r32 builds the same RTL with 32 rays per bank on 64-word
register files, at the release's rev A pins, budgets and modes
(Specification, Derivative r32). DV-1 and DV-2 are serious and DV-3 lesser.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 12 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Answered in
     - Covered by
     - State
   * - DV-1
     - The middle row cannot hold both the hardened any-hit partition and
       the top's own cells at the release's density. At a 175 um width the
       crossbar region is 86.6 x 37.26 um for about 1,930 um2 of the top's
       cells, 60%. Sizing the row at the release's 48.7% needs 45.8 um, which
       leaves 14 um channels beside the 37.26 um partition against 12 um. The
       first outline estimate was also 5 to 7% low.
     - serious
     - The middle row stays at the any-hit partition's height, and the
       crossbar region starts at about 60%. The outline is taken from the
       release's sizing rule.
     - Specification, Floorplan: Derivative r32 outline
     - a trial placement and global route of the derivative's top before its
       outline was frozen; ``make check-floorplan`` on the channels; the
       first full pass's sign-off and flat timing
     - passes: at the trial the top's own cells filled 57.1% of the crossbar region, global route left 2 gcell edges one track over the adjusted capacity with free tracks, setup +25.1 ps and hold +10.8 ps (run record "Derivative r32: trial placement of the top", commit 6f617c0); channels 11.574 to 11.988 um and every floorplan check passes, the top's sign-off slack passes in both modes at every corner (setup +91.7 ps, hold +5.1 ps), and flat timing of the hierarchy passes (setup +35.6 ps at SS, hold +6.6 ps at FF) (make signoff-r32 at commit b09b3df)
   * - DV-2
     - The top's IR share fails with the bump array that the smaller outline
       gets. The release's bump rule gives 15 bumps a rail, and the corner
       over bank 0's committed-buffer macros lies 50 um east and 44 um north
       of the last VDD bump (37 um each way in the release). A sheet model
       puts the top's share at about 2.4% on VDD and 2.0% on VSS against
       1.75%.
     - serious
     - The bump array is planned with the outline at the release's pitch a
       rail, so that no point lies farther from a bump of each rail than in
       the release, and the top's IR share is estimated on a trial grid
       before the outline is frozen.
     - Specification, Floorplan: Derivative r32 outline, and Power grid and IR drop
     - the top's sign-off ``ir``; the project's IR check of the
       derivative's hierarchy (``make ir-share-r32``)
     - passes in the project's check: 24 VDD and 20 VSS bumps in four shared columns and 11 rows, the trial grid's estimate 0.850% and 0.650% (run record "Derivative r32: bump plan and trial grid"); on the routed layout the top's share is 0.810% and 0.640% against 1.75%, and the sums with the bank's own run 1.448% and 1.341% against 2.5% (make ir-share-r32 at commit b09b3df). The top's sign-off ``ir`` stays a ``tool:`` row, as at every release top: the command's one-node model of each partition reads 2.95% and 2.83%
   * - DV-3
     - The reused any-hit partition's IR sign-off was fed where the release
       top's M7 straps land. In the derivative the 5/6 band covers 36.7 to
       56.2 um of its width, so its feed points move and its 0.158% is not
       measured at them.
     - lesser
     - ``hitbuf_anyhit_r32`` signs off the released any-hit layout again,
       with ``hitbuf_anyhit``'s limits and the derivative top's landings;
       the hierarchy's IR check takes its figure.
     - Specification, Derivative r32
     - ``hitbuf_anyhit_r32`` sign-off, ``ir`` item
     - passes: ``ir`` of hitbuf_anyhit_r32 0.156% and 0.149% against 0.75%, fed at the derivative top's 108 VDD and 117 VSS landings (make signoff-r32 at commit b09b3df); its verdict is SIGNOFF OPEN on the locked bench's two 32-ray runs alone

Allocator round-robin
=====================

The allocator fills the banks round-robin on the begins taken, and the begin
port's valid selects the next of two offers formed from flops (Specification,
Top units). Before, the round-robin followed every offer, so 40 begins at a
steady spacing of 4 went to one bank and at 2 or 6 to two. The change was
reviewed by working cycle-by-cycle cases through the allocator and the
crossbar's begin fields, with random stalls, frees, ``CTRL`` writes and resets
at 64 and 32 rays per bank. No begin was lost, no ID given twice and no slot
above the limit offered, and with ``valid`` always 1 one begin was taken per
cycle. AL-1 is serious for the plan, the others lesser.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 22 12 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Answered in
     - Covered by
     - State
   * - AL-1
     - The first wording judged a bank's state at the transfer. Bank 1's
       word holds a begin behind a held stage in cycles 3 to 6 and is free
       in cycle 7, when the next begin is taken, yet that begin goes to
       bank 2, because its ID was chosen in cycle 6. A checker written from
       the text fails on correct RTL in 233 of 11,456 begins with 30% stalls.
     - serious
     - The rule is stated in the cycle in which the ID is chosen, the cycle
       before it appears, and the first begin after ``rst_n`` goes to bank 0.
     - Specification, Top units
     - the begin-spread bench's held-bank phase, which holds bank 0's word
       behind a fifth non-opaque candidate
     - passes: make begin-spread, 4 of 4 runs (commit f2f814d)
   * - AL-2
     - The plan said that every input but the output interfaces' readies
       lands in a flop with no logic ahead of it. ``ray_beg_valid`` now
       drives the selects of 11 flops, and a synthesis of the allocator alone
       left it 201 ps of its 534 ps inside the block.
     - lesser
     - The Timing plan and the interface's Transfers name ``ray_beg_valid``
       among those inputs. The allocator is placed at the west edge beside
       the port.
     - Specification, Timing plan
     - the top's sign-off ``slack`` in both modes at every corner
     - passes: sign-off ``slack`` of every top, setup and hold at rev A
       +94.7 and +9.4 ps (make signoff at commit 633ac5a), rev B +84.4 and
       +9.4 ps, the 1200 grade +20.7 and +10.0 ps (commit 42bf2b5), the
       derivative +46.3 and +10.0 ps (commit 02c3980)
   * - AL-3
     - The first begin-spread bench had no stalls, frees or full banks. An
       allocator that offers a bank whose command word still holds a begin,
       and loses that begin, passed it in 4 of 4 runs. The locked bench
       catches that allocator in 8 of 10 runs.
     - lesser
     - The bench adds a refill that must skip full banks in order, a bank
       held with a begin in its word, one begin per cycle at spacing 1, and
       a count of returns. Both faulty allocators are planted as
       ``[[fault]]`` rows of the top's configuration.
     - tests/begin_spread
     - ``faults`` of the top's sign-off: ``begins_follow_offers`` and
       ``held_word_offered``
     - passes: make begin-spread fails on both faulty allocators (commit
       f2f814d), and the top's ``faults`` check catches both (make signoff at
       commit 633ac5a) and the first at 32 rays (commit 02c3980)
   * - AL-4
     - The derivative's build of the begin-spread bench reads the 64-word
       register-file model, which its make rule did not list, so an edit of
       the model left a stale bench.
     - lesser
     - The rule lists the model.
     - tests/begin_spread
     - ``make -n begin-spread`` after the model changes
     - passes (commit f2f814d)
   * - AL-5
     - The ECO's frozen RTL moved to the new allocator before any top was
       laid out on it, so the tops' timing, the new input path's included,
       was unmeasured.
     - lesser
     - Every top built from this RTL is laid out and signed off again.
     - README, Status
     - make signoff, make signoff-1200 and make signoff-r32
     - passes but for each top's ``ir`` ``tool:`` row and the derivative's
       rows on the locked bench's 64-ray ``CTRL``; rev A and its fix signed
       off at commit cbd916c; flat timing of every hierarchy passes (run
       record "Sign-off of release 1.4"; make signoff-r32 at commit 02c3980)

