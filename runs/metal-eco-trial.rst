Metal-only change on the release layout
=======================================

``make eco-metal`` was tried on a copy of the release 1.2 layout with the
change in ``runs/metal-eco-trial.tcl``. It delays the projection window's
first-row flag (``u_projection.u_window.rows_first``) by one cycle through
the spare flop nearest to that register and the spare buffer of the same
cluster, and it turns the spare clock on by moving ``spare_clock_enable/D``
from ``spare_clock_low`` to ``spare_clock_high``. Both registers are on
``clk``, so the delayed bit stays inside one clock. The change exercises the
stage and is part of no release.

The base was the layout of ``rel-1.2a``, the first clean build of
f03a15f (``6_final.odb``, SHA-256 beginning ``641235f769b5``). The second
clean build of the release commit reproduces it. The stage reads the base
and writes only into its own folder::

   make eco-metal IPM_BUILD=<rel-1.2a>/build/ipm ECO_BUILD=build/trial-rel12 \
     ECO_CHANGE=runs/metal-eco-trial.tcl

.. code-block:: text

   ECO: spare_52_flop_0 lies 24.1 um from the register
   ECO: connected spare_clock_enable/D to spare_clock_high
   ECO: connected spare_52_flop_0/D to u_projection.u_window.levels_first
   ECO: connected spare_52_flop_0/Q to eco_rows_first_spare
   ECO: connected spare_52_buffer/A to eco_rows_first_spare
   ECO: connected spare_52_buffer/X to eco_rows_first_delayed
   ECO: connected u_projection.u_window.rows_first$_DFF_P_/D to eco_rows_first_delayed
   ECO: wires of 7 nets cleared
   ECO: 0 router markers, 0 antenna violations, 0 nets unrouted

Rerouted nets
-------------

``[frozen]`` counted 7 rerouted nets, the same number that the stage
cleared. A comparison of the routing of every net in the two DEF files that
``[frozen]`` wrote (``frozen/start.def`` and ``frozen/final.def``) names
them, and each one changed its connections:

.. list-table::
   :header-rows: 1

   * - Net
     - Why it was rerouted
   * - ``spare_clock_low``
     - lost ``spare_clock_enable/D``
   * - ``spare_clock_high``
     - gained ``spare_clock_enable/D``
   * - ``spare_52_low_0``
     - the flop row's low tie lost ``spare_52_flop_0/D``
   * - ``spare_52_low_2``
     - the gate row's low tie lost ``spare_52_buffer/A``
   * - ``u_projection.u_window.levels_first``
     - gained ``spare_52_flop_0/D`` and lost the register's ``D``
   * - ``eco_rows_first_spare``
     - new, from the spare flop to the spare buffer
   * - ``eco_rows_first_delayed``
     - new, from the spare buffer to the register's ``D``

No other net's routing changed, so the one unexplained net of the 1.1 trial
did not recur.

Timing
------

``make eco-metal-timing`` timed the changed layout in both modes at the slow,
typical and fast corners, one session each, with the stage's extraction
(typical from the slow one at unit scale):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - New path, hold (ns)
   * - ``func``, slow
     - +0.002
     - +0.069
     - +0.168
   * - ``func``, typical
     - +1.873
     - +0.044
     - +0.081
   * - ``func``, fast
     - +2.672
     - +0.021
     - +0.021
   * - ``shift``, slow
     - +2.007
     - +0.069
     - +0.168
   * - ``shift``, typical
     - +4.319
     - +0.044
     - +0.081
   * - ``shift``, fast
     - +5.641
     - +0.021
     - +0.021

The new path runs from ``spare_52_flop_0`` through ``spare_52_buffer`` to
``rows_first``, and its worst hold, at the fast corner, is the worst of the
changed layout. Setup on the path into the spare flop keeps at least 7.0 ns.
The spare flops' subtree is built apart from the window's, so the spare
flop's clock leads the register's: straight from the flop, the same change on
``dev-1.2b`` missed hold by 0.020 ns at the fast corner, and
``make eco-metal-timing`` failed on it. The cluster's spare buffer in the
path supplies the missing delay.

Sign-off
--------

``signoff run signoff/ipm_metal_eco.toml --only frozen,routing,antenna,drc,lvs
-D base=build/ipm -D layout=<trial> -j 4``, run from the ``rel-1.2a``
checkout:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 45 s
   PASS  frozen       7 of 7 items passed, 147 s
   PASS  routing      6 of 6 items passed, 275 s
   PASS  lvs          10 of 10 items passed, 802 s
   PASS  drc          3 of 3 items passed, 1766 s
   SIGNOFF PARTIAL ipm_metal_eco (not signed off): 5 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets rerouted (``frozen``)
     - 7, the seven named above
   * - Ports, clock tree, placement, base layers, pins, pin order, outline
     - 0 changes each
   * - DRC
     - 0 violations of 862 KLayout rules (density not checked)
   * - LVS
     - clean, 190,678 instances, 61,362 nets, 184 ports

The changed layout fails ``make gated-flops`` and ``make final-floorplan``
on purpose, since its spare clock is on. The bench, equivalence and the
whole sign-off run were not run on it, because the change alters the
function on purpose.
