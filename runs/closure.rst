Closing the first sign-off misses
=================================

The first whole sign-off run (``route-r16``, ``whole-signoff.rst``) missed
setup by 0.316 ns, slew, capacitance, port buffers, the RTL comparison and
NW.b1, and the own power script then measured the routed layout at 25.4%
of full load at idle and 46.2% in bursts. This pass fixed the causes in
the RTL, the floorplan, the clock tree and the repair steps, in the runs
``ipm-c1`` to ``ipm-c6``.

Causes and fixes
----------------

*NW.b1.* The two level 0 pairs stood 1.44 um apart back to back, and the
SRAMs' N-wells reach their outlines there. The floorplan now keeps at least
2 um (5.22 um after snapping to rows), and the floorplan check fails under
1.8 um. It was seen to fail on ``route-r16``:

.. code-block:: text

   FAIL: u_l0_bank\[2\].u_macro lies 1.44 um below u_l0_bank\[1\].u_macro, under the 1.8 um of NW.b1

*Slew, capacitance and setup.* The failing path of ``route-r16`` ended in
an ``o21ai_1`` driving 0.24 pF of wire (2.8 ns), which the ECO could not
buffer from extracted parasitics:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _52169_/Y

Placement now buffers every port, sets the fanout limit of eight, and
repairs with 20% slew and capacitance margins and a 1,000 um wire limit
(the first try, 600 um, put 584 buffers into the global route's repair of
``ipm-c1``, whose incremental route then ran for an hour and was stopped;
the tool itself warns that under 1,471 um repeaters add delay). The ECO
splits any net still over its limit with one buffer between driver and
loads. The rebuffer strings that setup repair left on ``route-r16`` (25
``buf_1`` in series) are removed after each setup repair, 67 cells on
``ipm-c2`` and 84 on ``ipm-c3``.

*RTL comparison.* Synthesis had removed 103 constant or duplicate register
bits of the projection, so 189 registers could not be matched. The RTL now
registers only bits that can change, and the comparison proved 6,037 of
6,037 registers on a placed database of that RTL.

*Idle and burst power.* The tree builder used ``sg13g2_buf_16`` everywhere
and balanced gated against free branches with delay-buffer chains. The
power of clock-tree trials on one placement (``ipm-c1``, RTL of 4b64de4),
with the testbench activity of ``route-r16`` and placement parasitics at
the typical corner, was:

.. list-table::
   :header-rows: 1

   * - Tree
     - Idle (mW)
     - Full load (mW)
     - Idle ratio
     - Burst ratio
   * - Stock settings (``buf_16``, balanced)
     - 8.39
     - 32.4
     - 25.9%
     - 46.5%
   * - ``buf_8`` root, ``buf_4`` leaves, balanced
     - 5.44
     - 24.5
     - 22.2%
     - 43.9%
   * - ``buf_8`` root, ``buf_4`` leaves, not balanced
     - 3.88
     - 23.0
     - 16.9%
     - 40.0%
   * - ``buf_4`` root and leaves, not balanced
     - 3.83
     - 21.8
     - 17.6%
     - 40.5%

Of the last tree's 3.83 mW at idle, 1.88 mW came from 139 buffers of the
root tree, which carried the clock to 156 stage gates and 197 free-running
registers spread over the whole L. Each unit now runs on a gate of its own
in the top (commit ec2a9e0), so at idle the root tree reaches six unit
gates, the SRAMs' capture gates, the reset synchronizers and the register
block. The pixel port's ``tvalid`` enters the pyramid builder's unit enable,
and synthesis, which times ports as arriving at the clock edge, buried it
nine gates deep:

.. code-block:: text

   u_pyramid_gate.u_cell/GATE (sg13g2_slgcp_1)    9.25   10.62   -1.37 (VIOLATED)

A kept net now joins ``tvalid`` to the other terms in the last OR, and the
clock tree of ``ipm-c6`` met setup by 0.062 ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Result
   * - ``ipm-c1``
     - 4b64de4, flow of this pass with 600 um wires
     - placed +0.211 ns, tree +0.085 / +0.036 ns; stopped in the global
       route's incremental reroute after an hour
   * - ``ipm-c2``
     - 96786e5, a6e126c
     - placed +0.147, tree +0.140 / +0.039, global route +0.054 / +0.050
       with no overflow, detailed route 0 markers and 0 antenna
       violations, extracted -0.404 / -0.033, after the ECO +0.132 / +0.050
       with no slew or capacitance miss
   * - ``ipm-c3``
     - 5108db3, a6e126c with the floor at -0.4 ns
     - global route -0.327 (stopped at the old floor of -0.1, then routed),
       0 markers, after the ECO +0.138 / +0.043
   * - ``ipm-c4``
     - unit gates, first version
     - tree -1.374 ns on the pyramid gate's enable, stopped at the global
       route at -2.009 ns
   * - ``ipm-c5``
     - unit gates, ``tvalid`` in the last OR without a kept net
     - tree -1.366 ns on the same enable, stopped by hand
   * - ``ipm-c6``
     - ec2a9e0
     - placed +0.095, tree +0.062 / +0.041, global route +0.021 / +0.050
       with no overflow

The partial sign-off run on ``ipm-c2`` (``build/signoff/ipm-c2``; structure,
antenna, placement, routing, parasitics, corners, slack, electrical, power,
IR, LVS and DRC) passed every check, with 0 DRC violations from 862 KLayout
rules, LVS of 190,317 instances, setup +0.132 ns and hold met at every
corner, and IR drop 0.24% (VDD) and 0.23% (VSS) fed at the strap ends. Its
only failures were the pending rows that no longer fail.

The whole runs of the frozen RTL, from ``ipm-c6`` on, are recorded in
``frozen-signoff.rst``.
