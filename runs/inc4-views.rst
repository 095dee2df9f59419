Views, column, checks and power of inc4
=======================================

Until now the hand-off views, the column, the scan shift and reset checks
and the power breakdown were built for inc alone. They now take ``LEVEL``
like the layout does, and name every file after the level's top. We ran them
on inc4's layout as ``make layout LEVEL=inc4`` builds it from feccb66 (routed
DEF md5 ``10a45324``), and again on inc's release 1.1 layout (md5
``4e52a664``) to see that inc's results stay as they were. inc4's DEF is not
the ``d73078fe`` of the inc4 record, and its scan stitching now reports 2
lockup latches where that record has 4. We did not look into why.

What changed
------------

Every target keeps inc's paths and file names. For another level it writes
under ``build/LEVEL`` and replaces ``inc`` by the level's top:

.. list-table::
   :header-rows: 1

   * - target
     - inc
     - inc4
   * - ``make views``
     - ``build/views/inc.lef``, ``inc_SS.lib`` (library ``inc_SS``, cell ``inc``)
     - ``build/inc4/views/inc4.lef``, ``inc4_SS.lib`` (library ``inc4_SS``, cell ``inc4``)
   * - committed tables
     - ``doc/views``
     - ``doc/views/inc4``
   * - ``make column``
     - copies ``u_inc_0`` to ``u_inc_7`` in ``build/column``
     - copies ``u_inc4_0`` to ``u_inc4_7`` in ``build/inc4/column``
   * - sign-off figures in the column report
     - ``runs/signoff-1.1.txt``
     - ``report.json`` of the level's sign-off run
   * - ``make checks``
     - ``build/checks``, bench top ``inc``
     - ``build/inc4/checks``, bench top ``inc4`` under ``INC_TOP_INC4``
   * - ``make power``
     - ``build/signoff/power``
     - ``build/signoff/power-inc4``

The scan shift and reset benches choose their top with the define that the
testbench uses. The checks read it from the level's design file, the one
that ``signoff/LEVEL.toml`` names. Each bench prints the top it ran, and the
judge fails a run of another top. ``make signoff`` now runs the layout, the
whole sign-off, the views, their check and the checks for inc and then for
inc4, and ``make signoff LEVEL=inc4`` for inc4 alone.

Results
-------

.. list-table:: inc4 beside inc (feccb66 and later commits of this branch)
   :header-rows: 1

   * - run
     - inc (release 1.1 layout)
     - inc4
   * - ``make check-views``
     - 5 passed, every view byte for byte as before
     - 5 passed
   * - port arcs against flat timing, worst at SS, TT, FF
     - 3.51, 2.69, 2.10 ps
     - 2.22, 2.18, 0.98 ps (``hready`` setup at ``hclk``)
   * - figures compared a corner
     - 2,062
     - 2,062
   * - ``make checks``
     - 7 passed
     - 7 passed
   * - clock insertion and skew at SS, TT, FF (project check)
     - 295.5 and 66.7, 221.3 and 51.2, 183.0 and 45.7 ps
     - 296.2 and 56.3, 220.2 and 41.5, 180.6 and 36.4 ps
   * - scan shift, zero delay and SS and FF delays
     - 16 chains pass
     - 16 chains of 1,112 or 1,113 flops pass (94,072 cells matched in each SDF)
   * - SLVT share, routed
     - 4.9%
     - 5.9%
   * - standard cells' power on the workload at SS
     - 14.31 mW (release 1.1 sign-off)
     - 18.76 mW, of which clock tree 3.95, flops 10.28, logic 4.53
   * - clock gates, flops below them, open share weighted by flops
     - 45 gates
     - 48 gates, 11,626 flops, 9.5%
   * - sign-off ``--only slack``, worst setup and hold
     - +41.3 and +6.9 ps (release 1.1)
     - +32.5 and +9.5 ps (``build/signoff/views4-slack-inc4``)

The inc4 power figures are from ``make power LEVEL=inc4
POWER_RUN=build/signoff/views4-power-inc4 SIGNOFF_JOBS=4`` (``PASS power 4 of
4``, ``power_mw=86.38``, 545 s), with the four-lane bench of ``bench4``. The
report gives 67.62 mW to the SRAMs, an estimate as for inc::

   power_by_unit: cell power 18.76 mW (clock 3.95, sequential 10.28, combinational 4.53); power_mw 86.38, macros 67.62, workload 79964 ns
   power_by_unit: 48 clock gates drive 11,626 flops, open 9.5% of the edges weighted by flops

``check-ports-routed``, which the inc4 record gives as failing on
``s_axis_tvalid``, passes on this layout: the port reaches its first register
through two gates at 2.2 um.

The function mode's constraints disable five pins of the test bypass on
inc4's netlist and six on inc's, so the resolved ``inc4_func.sdc`` holds 15
exceptions where ``inc_func.sdc`` holds 16.

Column
------

``make column LEVEL=inc4
COLUMN_SIGNOFF=build/signoff/views4-slack-inc4/report.json`` stacks eight
copies of inc4's views and times them flat and through the models, as for
inc. It passes, and every copy equals the block alone to the hundredth of a
ps in both modes::

   copy      setup_SS  minus_block  minus_signoff  hold_FF  minus_block  minus_signoff
   u_inc4_0  28.88     +0.00        -3.64          10.06    +0.00        +0.57
   sign-off  32.5                                  9.5
   column_compare: PASS, 0 failures

.. list-table:: The column of inc4 (``build/inc4/column/column_report.txt``)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst setup and hold of each copy, function mode
     - +28.88 and +23.34 ps
     - +147.04 and +10.06 ps
   * - the same in scan shift
     - +4,670.49 and +23.34 ps
     - +4,782.57 and +10.06 ps
   * - ``rst_n`` and ``hresetn`` bounds, flat
     - +467.86 and +622.41 ps
     - +672.27 and +752.89 ps
   * - the same through the models, less flat
     - +4.51 and +0.39 ps
     - -1.96 and -3.68 ps
   * - port arcs of the models against flat timing (8,208 a corner)
     - -0.43 to +0.85 ps
     - -0.99 to +0.70 ps

All 120 inner exceptions of the flat column matched (15 a copy), and the 8
reset and scan lines of the models' column. The flat sessions took 8 min 53 s
and 7 min 55 s at four threads and 4.1 GB at most, the shift sessions 26 and
20 s, and the models about a second each. Given the power run's report, which has
no slack figures, the comparison stops with ``column_compare:
build/signoff/views4-power-inc4/report.json gives no setup_slack_ns``.

``make column`` on inc's views wrote a report equal byte for byte to the one
of the release 1.1 views (``column_compare: PASS, 0 failures``).

Sign-off of both levels
-----------------------

``make signoff SIGNOFF_FLAGS="--only size" SIGNOFF_JOBS=4
SIGNOFF_OUT='$(BUILD)/signoff/views4-size-$(LEVEL)'`` ran every step for inc
and then for inc4, with sign-off's size check in place of the whole run. The
layouts were up to date and did not rerun. Each level passed ``size``, ``make
check-views`` (5 passed) and ``make checks`` (7 passed), and the run ended
``signoff: inc inc4 passed``.

An early dry run of the target, ``make -n signoff-level LEVEL=inc4
SIGNOFF_FLAGS=--release``, started ``signoff run signoff/inc4.toml -j 8
--release`` for real. make runs every recipe line that holds ``$(MAKE)``,
even with ``-n``, and the sign-off stood on such a line, as it did in the
target before. The run had no routed DEF yet and ended FAIL after 10 minutes.
We deleted its folder. The sign-off command now stands on a line of its own,
so ``make -n signoff`` only prints it, and the failed steps are collected in
``build/LEVEL/signoff-failed.txt`` (``build/signoff-failed.txt`` for inc).
With ``--only nosuchcheck`` the sign-off step fails at once
(``SIGNOFF ERROR``), the views, their check and the checks still run, and
the target fails with ``signoff inc4: failed: sign-off``.

Checks that were seen to fail
-----------------------------

* The reset bench built for inc4's RTL without ``INC_TOP_INC4`` ran inc, and
  the judge failed it: ``xcheck: FAIL the RTL of inc4: the bench ran inc, not
  inc4``.
* The scan shift check given inc's routed netlist with inc4's design file
  stops before the simulation: ``scan_shift: FAIL netlist
  build/route/inc_final.v: module inc, but designs/inc4.json has top inc4``.
* ``make check-views LEVEL=inc4`` failed its table check (4 passed, 1 failed)
  until ``make view-tables LEVEL=inc4`` had copied the tables to
  ``doc/views/inc4``.

What is open or unchecked
-------------------------

* No whole sign-off of inc4 has run on its layout. The column and this
  record take its setup and hold from ``signoff run signoff/inc4.toml --only
  slack``, and ``make signoff`` was run only with ``--only`` flags, so its
  release run (``SIGNOFF_FLAGS=--release``) is untried.
* inc4's layout will change on another branch. ``doc/views/inc4`` then goes
  stale, ``make check-views LEVEL=inc4`` fails on it, and ``make view-tables
  LEVEL=inc4`` renews it.
* The integration notes describe inc's views alone.
* inc's ``inc.gds`` differs from the earlier copy in its time stamps alone,
  since the layout was rebuilt. With the BGNLIB and BGNSTR dates left out
  both copies have the same md5.
