Clock skew across the hierarchy, release 1.3
=============================================

Release 1.3 gates the register files' clocks, so every level's layout is built again and the
top's tree is built anew. The goal for this release is a skew across the hierarchy of 80 ps
or less at SS, at both grades and in both revisions, with insertion delay within 595 ps. The
limit of the flat timing check stays 100 ps.

Each attempt below changed one thing and was judged by the project's flat timing of the
whole hierarchy at SS in functional mode (``checks/flat_timing.tcl``, each level's final
netlist and parasitics), on the gated partitions of commit 1f238f9 built at eight threads.
Rev B was judged by ``make eco`` and ``make flat-timing-revb`` on the same rev A. The skew is
the latest late arrival less the earliest early arrival over every register and register-file
clock pin of ``clk``. Early and late arrival at one pin differ by 15 to 25 ps at SS without
derates, since the cells' pin capacitances have a range.

Where the latest and earliest sinks stand
-----------------------------------------

With release 1.2's top settings on the gated partitions, the top's own registers spread from
381.8 to 492.1 ps, over the whole 110.3 ps. The partitions lay inside that: banks 406.3 to
474.0 ps, the any-hit partition 442.9 to 485.8 ps.

- Earliest: the crossbar's end queue (``u_xbar.u_end_queue``), behind a clock gate and its
  buffer on a short branch, and the return port's skid buffer (``u_ret.u_port_skid``).
- Latest: the crossbar's gated registers (``u_xbar.g_word[1]``): leaf buffer, then the gate's
  own buffer, then the gate, 25 ps behind their leaf. Then the control and status registers
  (``u_csr.perr_*``, ``u_csr.error_*``) at the end of an eight-stage branch, and spare flops.
- The flat hold miss of that layout was at the crossbar's port registers (``u_xbar.port_hit``):
  their clock came 63 ps after the branch that the port budget counts from.

Attempts at the 1.067 GHz top
-----------------------------

========================================== ========= ============== ========== ========= ==================
Top settings (cts stage)                   skew (ps) insertion (ps) setup (ps) hold (ps) rev B arrival (ps)
========================================== ========= ============== ========== ========= ==================
release 1.2's (tree limit 60 ps)           110.3     492.1          18.0       -30.2     --
gates' buffers hung one stage up           102.2     490.1          18.0       -19.9     --
and the tree evened out to 40 ps (adopted) 98.1      491.7          18.0       36.7      0.503
tree limit 45 ps, evened out to 30 ps      76.3      568.1          18.0       12.3      1.156
limit 50 ps, evened out to 30 ps (rev B)   96.1      491.0          18.0       24.7      0.556
========================================== ========= ============== ========== ========= ==================

The skew and insertion figures are rev A's, except the last row's, which is rev B's (that
trial's rev A was not timed apart). The adopted settings, built again in the clean sign-off
run of commit db6bb9c, give rev A 98.1 ps at SS and 58.4 ps at FF, rev B 97.8 ps and
58.6 ps, and rev B within 0.503 ps of rev A at SS and 0.280 ps at FF.

- Hanging the gates' buffers one stage up answers a cause general to every level whose
  gates get a buffer of their own: the tree is balanced before the buffer goes in. The 1200
  grade's top met it first (release 1.2); the 1.067 GHz top now sets it too.
- ``repair_clock_tree`` after the gates' buffers and the partitions' delay buffers evens the
  tree out again. It changed 7 clock cells and connections.
- The tighter tree met the goal: the top's registers spread from 495.1 to 564.9 ps, the
  hierarchy's from 491.8 to 568.1 ps. It cost 3,646 more cells at the top (2,092 more hold
  buffers: the tree is 76 ps later, so the partitions' outputs reach later top registers) and
  SLVT rose from 1.7% to 8.9% of the top's area. Rev B failed on it: its clock arrival moved
  up to 1.156 ps from rev A's (limit 1.0 ps), over 1 ps at 14 registers: 11 of the return
  port and three spare flops. The cause is one net: rev B's ECO routes
  ``rebuffer8154`` to the any-hit partition's ``ah_req_ready`` again, on M5, beside the
  mid-level clock net ``clknet_7_11__f_clk``, whose capacitance rose by 0.32 fF. Keeping the
  any-hit bus's layer range in the routed database, so that the ECO's router keeps the bus on
  M2 to M4, left 117 router violations in the ECO's finish stage.
- The limit of 50 ps, evened out to 30 ps, gave 96.1 ps: the tree builder kept back 59 to
  64 ps of any limit for what cells, legalizing and routing add, so limits under 60 ps
  change the tree by chance rather than by the limit.

Attempts at the 1.2 GHz top
---------------------------

============================================= ========= ============== ========== ========= ===========================
Top settings (cts stage)                      skew (ps) insertion (ps) setup (ps) hold (ps) port skew (ps)
============================================= ========= ============== ========== ========= ===========================
release 1.2's (tree limit 65 ps)              96.1      484.1          8.8        27.5      46.0 (sign-off), over 41.65
tree limit 45 ps, evened out to 30 ps         106.4     513.5          -8.8       18.1      --
tree limit 65 ps, evened out to 30 or 40 ps   85.9      478.8          -22.1      29.5      37.0 (flow)
slow clock nets resized, over 75 ps           90.1      483.2          4.1        29.8      42.3 (flow)
slow clock nets resized, over 60 ps (adopted) 91.9      479.3          11.6       27.2      41.9 (flow)
============================================= ========= ============== ========== ========= ===========================

- The first clean run of this release (commit db6bb9c) failed the grade's
  top on sign-off's port skew: the return port's skid registers came 46.0 ps
  after the mean of the port registers at SS, against 41.65 ps (5% of the
  period). They hang below two leaf buffers of ``clkbuf_4_4__f_clk``, a
  ``BUFx8`` that drove 12 leaf buffers with 91 to 100 ps of slew; the other
  half of the skid registers hang on another branch, 77 ps earlier. As a
  ``BUFx12`` that buffer takes 16 ps off them.
- "Port skew (flow)" is the flow's own reading on the same registers: the
  largest distance of a port register's clock arrival from their mean, at SS,
  with the partitions' timing views. On the first clean run it read 52.4 ps
  where sign-off read 46.0 ps.
- Evening out the grade's tree brought the skew to 85.9 ps and the port skew
  under its limit, but left the top's ``ah_rsp_ready`` 0.5 ps short at
  finish and ``scan_in[9]`` to ``u_bank1``'s registers (their scan inputs,
  timed in functional mode) 22.1 ps short in flat timing at SS: the tree's
  mean arrival, from which the port budgets count, moved later.
- Giving each tree buffer whose output slew is over a limit the largest clock
  buffer keeps the tree's balance and fixes the slow nets alone. At 75 ps, 4
  buffers, ``ah_rsp_ready`` missed setup by 3.7 ps at finish; at 60 ps, the
  slew the tree is built to at register pins, 9 buffers, every check passed
  in the trial. The grade's sign-off of commit 74064ce reads port skew 32.7 ps at SS against 41.65 ps, and ``clocks`` passes all 16 items.

What limits the skew
--------------------

- The top's own tree spreads over 75 to 110 ps in flat timing, while the tree builder
  reports its own skew within its limit. It keeps back about 60 ps of any limit, and the
  gates' branches are balanced coarsely.
- A tree that is tighter at the top is later (568 ps against 595), costs about 2,000 hold
  buffers, and moves the mid-level clock nets. Rev B's ECO then routes the any-hit bus again
  beside them, and rev B's clock arrival leaves the 1 ps window of rev A's.
- What would close it: the ECO's router keeping the bus off the clock trunks' layers without
  a range on the routed database (a range there leaves router violations), or a top tree whose
  mid-level nets stay out of the east channel, where rev B's bus lands.

The goal of 80 ps is not met at either grade. The best figures of layouts that pass every
other check are 98.1 ps (1.067 GHz, rev A; rev B 97.8 ps) and, at 1.2 GHz, those of the
grade's tree with its slow nets resized (below), against the limit of 100 ps. The sign-off figures of release 1.3 are in "Sign-off of release 1.3".
