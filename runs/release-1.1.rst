Release 1.1
===========

Release 1.1 is commit c0657dc. It is a drop-in for release 1.0: the RTL is
still ec2a9e0 and the testbench is unchanged, and the outline, the pins and
the port budgets are those of 1.0 (the LEF is byte for byte the same). It
adds a window of 0.3 ns either way between ``clk`` and ``axil_clk``, 58
clusters of spare cells with a metal-only ECO stage, and timing models
written without a driver on the clock ports.

The release build
-----------------

The build, named ``rel-1.1`` in ``runs/README.rst``, was made in a fresh
clone with an empty build folder in ``/var/cache/rigadoon-ipm/rel11/main``,
on this machine with the IHP SG13G2 kit and the open flow as installed. It
went through these steps, each in the same clone and build folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Result
   * - b87ad02
     - ``make signoff``
     - synthesis to the first ECO round; the second round stopped with
       RSZ-0074 in its setup repair
   * - c996640
     - ``make signoff``
     - only ``eco.tcl`` had changed, so the flow started again at the first
       ECO round, which gave the same result, and went on to the views; the
       sign-off run was stopped, since the committed views were still 1.0's
   * - bbff9cf
     - ``signoff run signoff/ipm.toml --record -j 8``
     - SIGNOFF PASS, 30 passed; ``runs/signoff.csv`` written
   * - c0657dc
     - ``make signoff`` and ``signoff run signoff/ipm.toml --release -j 6``
     - see below

Commits 10eed44 to c0657dc change only the committed views, documents and
``runs/signoff.csv``, which are no input of the flow. ``make signoff`` at
c0657dc therefore rebuilt nothing and went straight to the sign-off run.
Note that the build folder was empty at b87ad02, not at c0657dc, so no single
``make signoff`` built this layout from an empty folder and passed.

At c0657dc the whole run of ``make signoff`` (``build/signoff/ipm``) and the
``--release`` run (``build/signoff/release``, started beside it) gave:

.. code-block:: text

   SIGNOFF PASS ipm: 31 passed; not applicable: frozen, levels, faults
   PASS  rebuilt      16 of 16 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   goals die_area_um2 | 4.6545e+06 (at most 4.655e+06)
   goals bench_frame_cycles | 30157 (at most 33000)
   mutants all | 96.667 % (at least 85), 29 of 30 caught
   mutants control | 90 % (at least 70), 18 of 20 caught

The whole run ran the kit's extra DRC rules (862 rules, 0 violations). The
``--release`` run ran the main deck (590 rules, 0 violations) and noted that
the extra rules are not run for a release of over 10,000 cells and that
density was not checked. Both runs' figures equal those of the ``--record``
run.

Figures
-------

Setup and hold slack in ns, from the ``--record`` run on the release build.
TNS is 0 in every mode and corner, since no endpoint misses.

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
     - +0.064
     - +2.996
     - +0.083
     - +0.292
   * - ``func``
     - typical
     - +1.834
     - +3.672
     - +0.054
     - +0.161
   * - ``func``
     - fast
     - +2.687
     - +3.804
     - +0.051
     - +0.091
   * - ``shift``
     - slow
     - +15.991
     - +1.717
     - +0.083
     - +0.292
   * - ``shift``
     - typical
     - +19.175
     - +4.190
     - +0.054
     - +0.161
   * - ``shift``
     - fast
     - +20.923
     - +5.557
     - +0.051
     - +0.091

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Die area
     - 4,654,535 um2
     - 4,654,535 um2, LEF byte for byte the same
   * - Port skew, slow corner
     - 0.383 ns ``clk``, 0.290 ns ``axil_clk``
     - 0.400 ns ``clk``, 0.287 ns ``axil_clk``
   * - Clock-pin slew, typical corner
     - 104.4 ps
     - 94.3 ps
   * - Power on the workload, typical corner
     - 33.06 mW
     - 35.39 mW (10.53 mW clock, 9.11 sequential, 4.93 combinational,
       10.82 SRAMs)
   * - Static IR drop
     - 0.219% ``VDD``, 0.217% ``VSS``
     - 0.245% ``VDD``, 0.237% ``VSS``
   * - DRC
     - 0 of 862 rules
     - 0 of 862 rules
   * - LVS
     - 189,488 instances, 58,872 nets
     - 189,600 instances, 59,820 nets
   * - Cells
     - 58,570 placed, 879,812 um2
     - 59,601 placed, 897,796 um2
   * - Coverage, mutants
     - 99.2% and 98.9%; 29 of 30, 18 of 20
     - the same

What moved the figures
----------------------

The spare clusters are fixed before global placement, so the placement of
every unit moved. The projection's clock-gate enable became the worst setup
path: on the first clean build it left detailed routing at -0.429 ns in the
flow's view, through a ``sg13g2_a221oi_1`` driving 71 fF with 1.43 ns of
slew. The first ECO round brought it to -0.032 ns and the second, sizing and
swapping pins, to +0.064 ns. Setup is therefore 0.058 ns below release 1.0.

Hold rose to +0.051 ns. The worst hold of release 1.0, the BEV outputs at
the fast corner, is now +0.091 ns, and the worst is the ECO's own hold margin
of 0.05 ns inside the projection datapath. The transfers between the clocks
carry 0.35 ns of hold uncertainty and were repaired to 0.03 ns beyond the
flow's margin, so none is the worst path. Power rose by 2.33 mW: 1.66 mW in
the clock tree (the spare flops' buffer and subtree, and 32 more leaf
buffers), 0.56 mW in sequential cells (the 116 spare flops take every clock
edge) and 0.11 mW in combinational cells. The cell area grew by 17,984 um2,
of which the spares and their tie cells are 15,063 um2.

Clock window
------------

The window is stated in both modes' constraints as uncertainty between the
two clocks, 0.3 ns on top of each capture clock's own. ``report_checks`` on
``ipm-c8`` at the fast corner shows it on a transfer into the read data
register and nowhere else:

.. code-block:: text

   with the window:     0.35    1.81   inter-clock uncertainty ... -0.25   slack (VIOLATED)
   without the window:  0.05    1.51   clock uncertainty       ...  0.05   slack (MET)

The worst hold paths within ``axil_clk`` (``u_regs.height_high[10]``, 0.06
ns) and within ``clk`` (``m_axis_bev_tdata[3]``, 0.02 ns) read the same with
and without it, so the window adds no pessimism inside one clock. A first
form, source latency of -0.3 and +0.3 ns on ``axil_clk``, kept paths inside
``axil_clk`` whole through reconvergence pessimism removal, but moved the
AXI4-Lite port budgets, which count from ``axil_clk`` at both ends (output
hold down to -0.51 ns on ``ipm-c8``), and sign-off's sdc check refused a
source latency on a generated clock.

``make clock-budget`` failed on the 1.0 layout with the window stated:

.. code-block:: text

   clock-budget: axil_clk may arrive up to 0.352 ns before and 0.052 ns after clk at the pins
   clock-budget: window left beyond the required 0.300 ns, 0.052 ns early and -0.248 ns late
   clock-budget: FAIL (the window is narrower than 0.3 ns on one side)

and passed at every corner on the release build:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``axil_clk`` may arrive
     - Left beyond 0.3 ns, early and late
   * - slow
     - 1.407 ns before to 1.168 ns after ``clk``
     - 1.107 and 0.868 ns
   * - typical
     - 0.843 ns before to 0.692 ns after
     - 0.543 and 0.392 ns
   * - fast
     - 0.564 ns before to 0.413 ns after
     - 0.264 and 0.113 ns

The script also fails when the constraints' window is missing, since each
crossing's slack at aligned pins must exceed the windowed slack by exactly
0.3 ns.

Spare cells
-----------

``make utilization`` on the release build:

.. code-block:: text

   Utilization: 52.20% against 52% +- 0.5
   Utilization: spares 580 cells, 232 tie cells and 1 clock buffer, 15063 um2 (0.42% of the L core) in build/ipm/6_final.odb

Every spare passed every check of the sign-off run like any other cell,
equivalence and LVS included, with no entry in the configuration. The spare
flops take ``clk`` through ``spare_clock``, and ``constrained`` and
``clocks`` accepted them. ``make views`` wrote ``views/ipm_spares.csv`` and
found every spare at its placed cell and place. It was seen to fail on a
copy of a database with one spare moved, one resized, one removed and one
unfixed. ``make final-floorplan`` checks that each spare flop takes ``SCE``
and ``SCD`` from a tie cell, and failed on a spare flop connected to
``scan_en``. ``make gated-flops`` leaves out a spare flop only while its
output drives nothing, and counted one again once it drove a load.
``runs/metal-eco-trial.rst`` records the metal-only change.

Setup margin
------------

The +0.1 ns of release 1.0 at the slow corner was not kept. Three attempts
on the projection's clock-gate enable:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - ECO setup margin raised from 0.10 to 0.15 ns, one round
     - the round's estimate reached +0.023 ns; routed, -0.032 ns
   * - A second round on the first round's extraction, with buffering
     - stopped with RSZ-0074 (no tree from the global routes of a net of the
       path)
   * - A second round that sizes and swaps pins only (the release flow)
     - estimate +0.188 ns; routed, +0.064 ns
   * - A third such round at a margin of 0.25 ns, on a copy
       (``build/rel-eco2test``)
     - stopped with RSZ-0074 on another net of the same path

The estimate of a resized cell's nets and the routed result differ by about
0.12 ns on this path, and the resizer can't rebuild its nets from the later
rounds' global routes. A fix would take an ECO on the routed database that
sizes the path's weak drivers without the resizer, or a placement that keeps
the projection's window logic together.

Own scripts
-----------

``make signoff`` ran the own scripts on the same final layout after the
whole run, and every one passed:

.. code-block:: text

   tb: grid-cycles PASS                  (260,023 cycles for 384x640)
   x_check: PASS
   tb: operand-check PASS                (workload, idle, burst25, directed)
   gated-flops: 5918 of 5945 flops behind sg13g2_slgcp_1 (99.5%, limit 90%)
   power-ratio: idle 13.8% of full load, limit 15%
   power-ratio: burst25 38.9% of full load, limit 40%
   power-report: PASS
   scan-flush: PASS (8 chains, longest 789 flops)
   PASS: utilization                     (52.20% at the floorplan, spares 15,063 um2 beside it)
   PASS: floorplan and scan              (57.83% final, 116 spare flops off the chains)
   Feed points: signoff/ipm.toml matches build/ipm/6_final.odb
   clock-budget: PASS                    (slow, typ and fast)
   views-check: PASS

``make power-report`` gave 35.85 mW on the workload at the typical corner,
29.63 mW slow and 44.05 mW fast, 3.45 mW idle and 10.66 mW in 25% bursts.
The spares' own row is 0.60 mW at every load, and the clock tree draws 1.50
mW more at idle than in release 1.0. ``make formal-rules`` is not part of
``make signoff``; it ran in CI on c0657dc and passed, as did the other eleven
CI steps.

What was not run or stays open
------------------------------

* Setup at the slow corner is +0.064 ns, below the +0.1 ns of release 1.0
  (see Setup margin).
* No single ``make signoff`` built this layout from an empty folder and
  passed: the build started empty at b87ad02 and was finished at c996640
  (see The release build). A fresh build of c0657dc was not run.
* The spare flops' free-running clock raised idle power to 13.8% of full
  load (limit 15%) and bursts to 38.9% (limit 40%). A clock gate on
  ``spare_clock`` with its enable tied off would remove most of it. The rise
  of the clock tree at idle is attributed to the spares' subtree by
  reasoning, not by a separate measurement.
* The ``--release`` DRC ran the kit's main deck alone; the whole run ran the
  extra rules. The SRAMs are black boxes to DRC and LVS.
* The timing models give each clock pin one lumped capacitance, so a chip's
  timer sees the outputs up to 18 ps late at the slow corner. Their input
  check values are set from the block's own slacks, so ``make views-check``
  confirms them only against the same timing.
* Mutants 23, 96 and 106 survive the sign-off bench; ``make formal-rules``
  proves the rules they break, with the clock gates modelled as open and
  only the pixel input's part of the enable rule.
* The ``level0_wait`` limit of 1,624 beats leaves room, so a small change
  in the level 0 write rate could still pass.
* The metal-only trial ran on the development layout ``dev-eco2``, not on
  the release layout, and ``[frozen]`` counted one rerouted net more than
  the stage cleared, which was not identified.
