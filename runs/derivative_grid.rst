Derivative r32: bump plan and trial grid
========================================

The derivative's top is 177.39 x 266.22 um against the release's 198.88 x 298.35 um, while its
IR run still draws about 152 mW: 24 register files at no less than 4 mW, the same any-hit
partition and nearly the same top logic. Design review finding DV-2 showed that the release's
bump rule leaves the smaller outline with too few bumps, so the bumps were planned with the
outline and the top's share was estimated on a trial grid before the outline was frozen.

Bump rule
---------

Each rail has 16 um bumps at a 50 um pitch. No point of the die may lie farther from a bump of
each rail, in x and in y, than in the release, whose bumps leave 36.95 um in x and 36.68 um in
y (the rule takes 37 um). ``flow/floorplan/bumps.tcl`` works each axis in turn:

1. The release's chessboard, both rails half a pitch apart and as many lines as fit.
2. Where a rail leaves an edge beyond 37 um, one more line, which goes to VDD.
3. Where that fails too, both rails share the axis's lines at the full pitch, the fewest that
   reach both edges, and the other axis keeps them apart.

The release's top keeps its grid: 24 pads a rail, and ``power_sources.toml`` equal to
``signoff/hitbuf_power.toml``. On the derivative's die the chessboard fails in x (three columns
a rail leave 51 um) and one more column does not fit, so x is shared. In y eleven rows fit, six
of VDD and five of VSS.

.. code-block:: text

   bumps of VDD: 24 pads in 4 columns and 6 rows, 180 source points, reach 13.69 um in x and 8.11 um in y
   bumps of VSS: 20 pads in 4 columns and 5 rows, 165 source points, reach 13.69 um in x and 33.11 um in y

The columns stand at 13.7, 63.7, 113.7 and 163.7 um. In a column the rails take turns every
25 um, so neighbouring pads of opposite rails are 9 um apart. The release's rule would have
given 15 pads a rail, 3 by 5.

Estimate of the top's share
---------------------------

The project's check of the hierarchy (``make ir-share-a``) computes the top's share with the
layout tool's static analysis, from the bump points to the landings of the top's M7 straps on
the partitions' M6 pins, each partition drawing at each landing the current of its own sign-off
run. Before sign-off there are no such runs. ``make ir-estimate`` runs the same analysis with
estimated inputs (``checks/ir/estimate_share.py``):

- each partition's IR power laid over its own final layout, the register files' part evenly
  over their area and the rest over its cells by area, each load taken at its nearest landing;
- the top's own cells at a given power, shared by area.

The powers are those of release 1.3's sign-off runs (commit db6bb9c): bank 33.754 mW with
28.337 mW in its register files, any-hit partition 7.307 mW with 5.603 mW, the top's cells
9.263 mW. The derivative's bank has the same six register files at the same access rates and
less logic, so its figure is taken as an upper estimate.

On the release's own top the estimate reads lower than the sign-off-based share on VDD. Both
put the worst node at bank 0's north-east corner, over its committed-buffer register files.

.. list-table:: The estimate against the check, release top (commit db6bb9c's layout)
   :header-rows: 1

   * - method
     - VDD
     - VSS
   * - ``make ir-share-a`` on release 1.3's sign-off runs
     - 0.890%
     - 0.740%
   * - ``make ir-estimate``
     - 0.750%
     - 0.740%

The estimate reads up to 16% low. Feeding the same run with the sign-off power of each of the
top's own cells changed neither figure, so the difference lies in how a partition's current
divides among its landings.

.. list-table:: Estimates of the derivative's top share, limit 1.75%
   :header-rows: 1

   * - grid and bumps
     - VDD
     - VSS
   * - trial layout (commit 6f617c0's, global route), the release's bump rule, 15 pads a rail
     - 1.530%
     - 1.280%
   * - trial layout, the planned bumps
     - 0.850%
     - 0.650%
   * - first full layout (commit 1b8f6ae, final), the planned bumps
     - 0.850%
     - 0.680%

The first row ran the release's ``bumps.tcl`` of commit 26f8b59 on the trial's grid. With the
16% of the calibration added, the planned bumps give about 1.0% on VDD, under the top's 1.75%.
The worst nodes lie over bank 3's register files at (136.9, 31.1) um on VDD and over bank 0's
at (134.4, 245.0) um on VSS.

Landing points
--------------

``make ir-landings DERIVATIVE=r32`` on the frozen outline's grid (commit 1b8f6ae) gives each
partition's landings for its sign-off configuration:

.. code-block:: text

   landings of VDD on hitbuf_bank: 247 in every one of 4 instances, 0 in only some
   landings of VSS on hitbuf_bank: 266 in every one of 4 instances, 0 in only some
   landings of VDD on hitbuf_anyhit: 108 in every one of 1 instances, 0 in only some
   landings of VSS on hitbuf_anyhit: 117 in every one of 1 instances, 0 in only some

They are committed as ``signoff/hitbuf_bank_r32_landings.toml`` and
``signoff/hitbuf_anyhit_r32_landings.toml``, and the bump points as
``signoff/hitbuf_r32_power.toml`` (commit 491dc84).

Not yet run
-----------

No sign-off run of the derivative exists, so neither partition's own share nor the
sign-off-based top share (``make ir-share-a`` on the derivative) has been measured. The
figures above are estimates, on a typical-only register-file model.
