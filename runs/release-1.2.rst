Release 1.2
===========

Release 1.2 is a drop-in for releases 1.0 and 1.1. The RTL (ec2a9e0), the
testbench, the outline, the pins and their order, the port budgets, both
modes' clocks and the 0.3 ns window between ``clk`` and ``axil_clk`` are
unchanged, and ``make views-check`` holds the LEF to release 1.0's. The base
layers change: the spare flops' clock is gated off, the constraints state a
slew limit, and the flow's parasitics estimate is calibrated on the routed
extraction.

The release builds
------------------

The release was built twice from empty build folders under ``/var/cache``,
each in a fresh clone, and no flow input
changed after the first build started.

1. ``rel-1.2a``: a clone of f03a15f ran ``make views`` from an empty folder
   (synthesis to the hand-off views, 8 threads). Its placement was byte for
   byte that of ``dev-1.2b``. Its views were committed as b29ee8c, the clone
   was brought to b29ee8c, and ``signoff run signoff/ipm.toml --record``
   on the build gave ``SIGNOFF PASS ipm: 30 passed`` (not applicable:
   frozen, levels, faults, record). ``rebuilt`` passed 16 of 16, since the
   views were committed first. ``runs/signoff.csv`` from that run was
   committed with the open setup item as a1c90da, the release commit.
2. ``rel-1.2``: a second clone, of a1c90da, ran one ``make signoff`` from
   another empty folder: the flow, the views, the whole sign-off run and
   the own scripts. Its placement and its final database equalled those of
   ``rel-1.2a`` byte for byte, and the views that it wrote equalled the
   committed ones. The whole run gave ``SIGNOFF PASS ipm: 31 passed`` (not
   applicable: frozen, levels, faults), with ``rebuilt`` 16 of 16 and
   ``record`` 18 of 18, and every own script passed: grid cycles, the
   four-state and operand checks, gated flops, power ratio and report, scan
   flush, utilization, the final floorplan, the feed points, the clock
   budget and the views check. ``signoff run --release`` on the same build
   gave ``SIGNOFF PASS ipm: 31 passed`` too. Its DRC ran the main deck and
   noted that the kit's extra rules are not run for a release of over
   10,000 cells and that density was not checked; the whole run ran the
   extra rules (862 rules, 0 violations).

Figures
-------

Setup and hold slack in ns from the ``--record`` run on ``rel-1.2a``, with
release 1.1's in brackets. TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Output setup
     - Hold
     - Output hold
   * - ``func``
     - slow
     - +0.002 (+0.064)
     - +3.056 (+2.996)
     - +0.069 (+0.083)
     - +0.202 (+0.292)
   * - ``func``
     - typical
     - +1.828 (+1.834)
     - +3.618 (+3.672)
     - +0.044 (+0.054)
     - +0.138 (+0.161)
   * - ``func``
     - fast
     - +2.666 (+2.687)
     - +3.760 (+3.804)
     - +0.046 (+0.051)
     - +0.098 (+0.091)
   * - ``shift``
     - slow
     - +15.387 (+15.991)
     - +1.956 (+1.717)
     - +0.069 (+0.083)
     - +0.202 (+0.292)
   * - ``shift``
     - typical
     - +18.701 (+19.175)
     - +4.323 (+4.190)
     - +0.044 (+0.054)
     - +0.138 (+0.161)
   * - ``shift``
     - fast
     - +20.582 (+20.923)
     - +5.624 (+5.557)
     - +0.046 (+0.051)
     - +0.098 (+0.091)

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Die area
     - 4,654,535 um2
     - the same, LEF byte for byte
     - the same, LEF byte for byte
   * - Port skew, slow corner
     - 0.383 ns ``clk``, 0.290 ns ``axil_clk``
     - 0.400 ns, 0.287 ns
     - 0.426 ns, 0.290 ns
   * - Clock-pin slew, typical corner
     - 104.4 ps
     - 94.3 ps
     - 105.4 ps
   * - Slew of every pin against 0.87 ns
     - no limit stated
     - no limit stated
     - no pin over, in both modes at every corner
   * - Power on the workload, typical corner
     - 33.06 mW
     - 35.39 mW
     - 33.36 mW (9.21 mW clock, 10.82 mW SRAMs)
   * - Static IR drop
     - 0.219% ``VDD``, 0.217% ``VSS``
     - 0.245%, 0.237%
     - 0.264%, 0.246%
   * - DRC
     - 0 of 862 rules
     - 0 of 862 rules
     - 0 of 862 rules
   * - LVS
     - 189,488 instances
     - 189,600 instances
     - 190,678 instances, 61,362 nets
   * - Cells
     - 58,570 placed, 879,812 um2
     - 59,601 placed, 897,796 um2
     - 60,973 placed, 915,512 um2
   * - Coverage, mutants
     - 99.2% and 98.9%; 29 of 30, 18 of 20
     - the same
     - the same

Against release 1.1 the layout has 1,372 more placed cells and 17,716 um2
more cell area: 1,218 more buffers, most of them from the slew repair, 320
more hold delay cells and 75 more clock buffers, and 170 fewer antenna
diodes.

The spare subtree measured on release 1.1
-----------------------------------------

Release 1.1 assigned its 1.50 mW rise in idle clock power to the spare
flops' free-running subtree by reasoning. Before the gate went in, the
subtree was measured on the signed-off ``rel-1.1`` layout with the project's
own power method: the final netlist, its typical extraction and the SAIF
files of ``make power-ratio``, in OpenSTA at the typical corner. The subtree
is the ``spare_clock`` buffer and the 122 buffers below it, which reach the
116 spare flops' clock pins and nothing else.

.. list-table::
   :header-rows: 1

   * - Typical corner (mW)
     - workload
     - idle
     - 25% bursts
   * - ``spare_clock`` and its 122 buffers
     - 1.616
     - 1.616
     - 1.616
   * - Spare flops' clock pins
     - 0.583
     - 0.583
     - 0.583
   * - Cells, as ``make power-ratio`` counts them
     - 24.956
     - 3.449
     - 9.697

Without both rows, idle would have been 5.49% of full load and 25% bursts
32.95%, against 13.82% and 38.86% measured. The split therefore supports the
release targets (idle at most 7%, bursts at most 35%, workload at most
34.0 mW), and they were kept. The same run showed that OpenSTA takes the
activity of a net behind a clock gate from the SAIF, while a net fed from the
clock port alone keeps the clock's own activity. A gated-off subtree
therefore reads idle in the power runs without a case setting, which a copy
of the 1.1 netlist with the gate swapped in confirmed (0.007 mW in the spares
row). The measurement did not re-extract or re-place that copy.

Setup margin
------------

Release 1.1 signed off at +0.064 ns in ``func`` at the slow corner, on the
projection gate's enable. Each attempt below was judged on a build of the full
design, named in ``runs/README.rst``.

.. list-table::
   :header-rows: 1

   * - Build
     - Cause found
     - Change
     - Result (flow's slow-corner setup)
   * - ``dev-1.2``
     - A ``sg13g2_a221oi_1`` drove 71 fF into the enable cone at 1.43 ns,
       and no constraint limited slew below the library's 2.507 ns.
     - ``set_max_transition 0.87`` in both modes (a tenth of the period).
     - Placement estimate +0.129 ns against -0.082 ns on ``rel-1.1``'s
       inputs. The scan control nets kept 1.7 ns after the tree, since
       repair skips nets held constant, and the run was stopped at global
       route.
   * - ``dev-1.2b``
     - The placement estimate was 0.375 ns optimistic over the 50 worst
       endpoints of ``rel-1.1``, and global routing saw half of Metal5's
       capacitance, so every stage repaired against too little wire.
     - Calibrated wire and layer RC, and the scan control nets released
       for every repair.
     - -0.017 ns at global route and -0.033 ns routed on the same worst
       endpoint; +0.075 ns after the ECO.
   * - ``dev-1.2c``
     - With the estimate calibrated, only the unit gates' enables stayed
       under 0.15 ns at global route.
     - Setup repaired to 0.15 ns before detailed routing.
     - +0.021 ns at global route (the repair stopped on
       ``u_pyramid_gate``), -0.037 ns routed, -0.022 ns after the ECO.
   * - ``dev-1.2d``
     - The tree builder moves each clock gate to the centre of its sinks,
       which put ``u_pyramid_gate`` 470 um from its enable's last gate.
     - Clock gates held in place while the tree was built.
     - -0.753 ns at global route: the projection's subtree then started
       at the gate's place beside its enable logic, and its registers'
       clock came 2.4 ns later, which the enable path launched from.
   * - ``rel-1.2a``
     - Port registers behind the projection's inner gates stayed late, and
       on ``dev-1.2b`` sign-off failed port skew (0.537 ns against 0.5).
     - A late group's clock gate moves up its unit's branch.
     - +0.052 ns after the tree against -0.337 ns, but -0.013 ns at global
       route and -0.196 ns routed on ``u_pyramid_gate``; the first ECO round
       sized it to +0.002 ns, and the second round did nothing, because the
       ECO stops when setup and hold are merely positive, not at its margin.
   * - ``dev-1.2e``
     - ``u_pyramid_gate``'s enable ends on a ``sg13g2_or2_2`` that drives
       0.115 pF across 470 um to the gate, where the tree builder moved it.
     - A ``sg13g2_buf_8`` beside the driver of every clock-gate enable over
       100 um from its gate (101 enables).
     - +0.044 ns at global route against -0.013 ns. The run was stopped in
       detailed routing to free the machine for the release builds, so its
       routed result is not known, and the change is not in the release.

The enable paths of the unit clock gates limit the margin in every build. A
unit gate's clock pin sits near the root of the tree, at about 1.3 ns at the
slow corner, while the registers that launch its enable sit below a gated
subtree at 3.3 to 3.6 ns, so the enable loses about 2 ns of the period before
its logic starts. The wider repair margin before routing did not carry
through detailed routing, whose result came out 0.1 ns below ``dev-1.2b``'s,
and holding the gates in place lengthened the gated subtrees instead. The
release keeps ``dev-1.2b``'s settings with the moved inner gates of
``rel-1.2a``, which sign-off needed for port skew.

Two causes were found too late for this release. The ECO stops when setup
and hold are merely positive, so on ``rel-1.2a`` its second round left
+0.002 ns as it found it instead of repairing to its 0.15 ns margin. With
the test held to the margins instead (``dev-1.2f``, the two ECO rounds rerun
at 4 threads on ``rel-1.2a``'s routed layout), the first round again gave
+0.002 ns and the second, sizing on its extraction, +0.065 ns, still short
of +0.10 ns. And the long wire from ``u_pyramid_gate``'s enable driver to
the moved gate, which ``dev-1.2e`` buffers, was not in the release. Either would change the flow,
and with it both release builds, so they are left for the next release,
which should also decide whether the enable registers of a unit gate belong
on the free clock.

The ECO no longer buffers or swaps pins in its setup repair. On ``dev-1.2b``
the first round stopped twice with GRT-0703 in the incremental global route,
with buffering and then with buffering skipped. With pin swaps also skipped
it ran through. Release 1.1's third round had stopped the same way with
RSZ-0074 on buffering.

Parasitics calibration
----------------------

``make rc-calibrate`` times one routed database in ``func`` at one corner
with its extraction, then with the flow's estimate of the same netlist, and
compares the 50 worst setup endpoints. It was run on ``rel-1.1`` (run
``rc-rel11``), with the platform's values and then with the fitted ones.

.. list-table::
   :header-rows: 1

   * - Estimate, slow corner
     - Mean gap (ns)
     - Worst gap (ns)
     - Within 0.05 ns
   * - Placement, platform values
     - +0.375
     - +0.585
     - 1 of 50
   * - Placement, calibrated
     - -0.005
     - -0.364
     - 17 of 50
   * - Global route, platform values
     - -0.111
     - +1.280
     - 1 of 50
   * - Global route, calibrated
     - -0.055
     - +0.491
     - 5 of 50

The gap is the estimate's slack less the routed slack. The mean now agrees
within 0.05 ns. Single endpoints still miss by up to 0.36 ns on the placement
estimate, because the ratio of routed to estimated capacitance spreads from
0.80 to 1.23 over nets longer than 30 um with layer assignment, detours and
coupling, which no value per unit length can follow. The platform's values
had missed the slow corner's 1.12 scale on capacitance, half the wire
resistance and Metal5's capacitance (0.086 fF/um against 0.188 extracted).

Power
-----

``make power-report`` on the release layout, in mW at the typical corner,
with the spare row on its own. The spares row holds the 580 spare cells and
their tie cells, ``spare_clock_gate``, ``spare_clock_enable`` and the 122
buffers of the spare subtree, which the report now finds by tracing the
gate's output.

.. list-table::
   :header-rows: 1

   * - Class
     - Workload
     - Idle
     - 25% bursts
   * - Sequential, spares left out
     - 8.437
     - 0.118
     - 2.517
   * - Combinational, spares left out
     - 5.031
     - 0.021
     - 1.431
   * - Clock tree, spares left out
     - 9.416
     - 1.144
     - 3.632
   * - Spares with their clock gate and subtree
     - 0.007
     - 0.007
     - 0.007
   * - SRAM
     - 10.894
     - 0.006
     - 0.961
   * - Total
     - 33.783
     - 1.295
     - 8.548

.. list-table::
   :header-rows: 1

   * - Release target
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Spares with their subtree, every load, at most 0.05 mW
     - no spares
     - 2.199 mW (measured above)
     - 0.007 mW typical, 0.009 mW fast
   * - Idle, at most 7% of full load
     - 5.6%
     - 13.8%
     - 5.6% (1.29 of 22.89 mW)
   * - 25% bursts, at most 35%
     - 33.0%
     - 38.9%
     - 33.1% (7.59 mW)
   * - Workload at the typical corner, at most 34.0 mW
     - 33.06 mW (sign-off)
     - 35.85 mW (report), 35.39 mW (sign-off)
     - 33.78 mW (report), 33.36 mW (sign-off)

The spares row reads 0.007 mW at every load: 0.005 mW in the sequential
class, which holds ``spare_clock_enable``, still clocked at every ``clk``
edge, and the leakage of the spare flops, and 0.002 mW in the clock class,
which holds the gate, whose clock pin sees every edge, and the subtree,
whose buffers do not switch. The split within each class was not measured.

Own checks
----------

Every own script that ``make signoff`` runs passed on the release layout
(``rel-1.2`` in ``make signoff``, and ``rel-1.2a`` before it with the scripts
of a1c90da, with the same figures). The figures are in the README's target table. The checks that
this release added or changed were each seen to fail once on a bad input:

* ``make gated-flops`` and ``make final-floorplan`` failed on the 1.1
  layout, which has no spare gate, and on copies of a 1.2 development layout
  with ``spare_0_flop_0`` clocked from ``clk`` past the gate and with
  ``spare_clock_enable/D`` moved to the high tie. Both passed on the
  unmodified copies.
* ``make power-report`` failed on the 1.1 layout, whose spares row reads
  2.199 mW at the typical corner.
* ``make rc-calibrate`` failed on a missing database, on a truncated SPEF,
  on an extraction of another stage than the database and on more
  endpoints than the design has. Its check that each net's length from its
  capacitance matches its length from its resistance was never seen to
  fail, for want of a bad input.
* ``make eco-metal-timing`` failed on the first form of the trial change,
  which missed hold by 0.020 ns at the fast corner (``runs/metal-eco-trial.rst``).

What was not run
----------------

* Neither release 1.0 nor release 1.1 was rebuilt from its commit.
* The enable buffers of ``dev-1.2e`` were not carried to a routed result,
  and ``dev-1.2f`` ran only the ECO rounds. Neither change is in the release.
* The calibration was fitted on ``rel-1.1`` alone and checked on the 1.2
  builds only through the global-route and routed figures above, and never
  for hold, for ``shift`` or at the typical corner.
* The trial change was timed and checked for layout only. The bench,
  equivalence and the whole sign-off run were not run on it, since it
  changes the function on purpose.
