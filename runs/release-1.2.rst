Release 1.2
===========

Release 1.2 is a drop-in for releases 1.0 and 1.1. The RTL (ec2a9e0), the
testbench, the outline, the pins and their order, the port budgets, both
modes' clocks and the 0.3 ns window between ``clk`` and ``axil_clk`` are
unchanged, and ``make views-check`` holds the LEF to release 1.0's. The base
layers change: the spare flops' clock is gated off, the constraints state a
slew limit, and the flow's parasitics estimate is calibrated on the routed
extraction.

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

The enable paths of the unit clock gates limit the margin in every build. A
unit gate's clock pin sits near the root of the tree, at about 1.3 ns at the
slow corner, while the registers that launch its enable sit below a gated
subtree at 3.3 to 3.6 ns, so the enable loses about 2 ns of the period before
its logic starts. The wider repair margin before routing did not carry
through detailed routing, whose result came out 0.1 ns below ``dev-1.2b``'s,
and holding the gates in place lengthened the gated subtrees instead. ``dev-1.2b``'s settings were kept for the
release.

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
