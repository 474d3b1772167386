Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup
slack at the slow corner in ns, hold is the worst hold slack in ns, overflow
is the global-route overflow, and area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``place-r18``
     - working tree after 30ce4ae
     - detailed placement
     - +0.500
     - 0
     - -0.50 (ideal clocks)
     - 0 (early route)
     - not run
     - 714,656
   * - ``place-r16-a``
     - bf6b3b8
     - detailed placement
     - -0.174
     - -0.174
     - -0.55 (ideal clocks)
     - 0 (early route)
     - not run
     - 692,411
   * - ``place-r16-b``
     - bcaa2d2
     - detailed placement
     - -0.117
     - -0.117
     - -0.44 (ideal clocks)
     - 0 (early route)
     - not run
     - 689,194
   * - ``place-r16-c``
     - 4b64de4
     - detailed placement
     - +0.191
     - 0
     - not judged
     - 0 (early route)
     - not run
     - 689,194
   * - ``route-r18``
     - working tree after 30ce4ae
     - detailed route
     - +0.044 (global route)
     - 0
     - +0.050 (fast)
     - 0
     - 0 router markers
     - 919,278
   * - ``route-r16``
     - f39c610 on the placement of 4b64de4
     - final (ECO, fill, GDS)
     - -0.316
     - -0.895
     - +0.050 (fast)
     - 0
     - 0 router markers
     - 894,445
   * - ``ipm-c2``
     - 96786e5, flow of a6e126c
     - final (ECO, fill, GDS)
     - +0.132
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 854,463
   * - ``ipm-c3``
     - 5108db3, flow of a6e126c, floor -0.4 ns
     - final (ECO, fill, GDS)
     - +0.138
     - 0
     - +0.035
     - 0
     - 0
     - 857,680
   * - ``ipm-c4``
     - unit gates, first version
     - global route, stopped
     - -2.009
     - not read
     - +0.051
     - 0
     - not run
     - not read
   * - ``ipm-c5``
     - unit gates, tvalid not kept
     - clock tree, stopped
     - -1.366
     - not read
     - +0.036
     - not run
     - not run
     - not read
   * - ``ipm-c6``
     - ec2a9e0, flow of 7919af3
     - final (ECO, fill, GDS)
     - -0.200
     - -0.303
     - +0.046
     - 0
     - 0 router markers
     - 871,919
   * - ``ipm-c6e``
     - ec2a9e0, routing of ``ipm-c6``, ECO of 48ed99a
     - whole sign-off
     - -0.012
     - -0.012
     - +0.001 (fast)
     - 0
     - 0
     - 871,870
   * - ``ipm-c7``
     - ec2a9e0, placement of ``ipm-c6``, tree of 531a251 without the
       scan ports and late moves
     - whole sign-off
     - -0.013
     - -0.013
     - +0.023 (fast)
     - 0
     - 0
     - 873,478
   * - ``ipm-c8``
     - ec2a9e0, placement of ``ipm-c6``, flow of 531a251
     - whole sign-off, PASS
     - +0.122
     - 0
     - +0.022 (fast)
     - 0
     - 0
     - 879,812
   * - ``rel-1.0``
     - 82ff3c4, clean checkout, layout identical to ``ipm-c8``
     - whole sign-off and ``--release``, PASS
     - +0.122
     - 0
     - +0.022 (fast)
     - 0
     - 0
     - 879,812
   * - ``dev-1.1``
     - 576712c, clean clone (window and spares, one ECO round)
     - whole sign-off, FAIL on setup and clock-pin slew
     - -0.240
     - -0.240
     - +0.045 (fast)
     - 0
     - 0
     - 897,892
   * - ``dev-eco2``
     - ``dev-1.1`` with the second ECO round and finishing of b87ad02
     - sign-off timing, FAIL on clock-pin slew only
     - +0.081
     - 0
     - +0.050 (fast)
     - 0
     - not run
     - not recorded
   * - ``rel-1.1``
     - b87ad02 from an empty build folder, continued at c996640; signed off
       at c0657dc
     - whole sign-off, ``--record`` and ``--release``, PASS
     - +0.064
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 897,796
   * - ``dev-1.2``
     - working tree with the spare clock gate, the 0.87 ns slew limit and
       8 threads (477f24d and the limit of 4cf6c8d)
     - global route, stopped while repairing
     - +0.129 (placement estimate)
     - 0
     - -0.413 (slow, after the tree)
     - 9
     - not run
     - 899,215 (tree)
   * - ``dev-1.2b``
     - working tree with the flow inputs of a6af85c; the ECO stopped twice
       (GRT-0703) before its settings reached a6af85c's
     - final layout; own sign-off dry run
     - +0.075
     - 0
     - +0.014 (fast)
     - 0
     - 0
     - 918,085
   * - ``dev-1.2c``
     - ``dev-1.2b`` placement, setup repaired to 0.15 ns before routing
     - final layout
     - -0.022
     - -0.022
     - +0.037 (fast)
     - 0
     - not run
     - not recorded
   * - ``dev-1.2d``
     - ``dev-1.2c`` with clock gates held in place during the tree
     - global route, stopped at -0.753
     - -0.753
     - not recorded
     - +0.050
     - 0
     - not run
     - not recorded
   * - ``dev-1.2e``
     - ``rel-1.2a``'s placement with a buffer on every clock-gate enable over
       100 um from its gate
     - global route, stopped in detailed routing
     - +0.044 (global route)
     - 0
     - +0.060 (slow, global route)
     - 0
     - not run
     - not recorded
   * - ``dev-1.2f``
     - ``rel-1.2a``'s routed layout, both ECO rounds at 4 threads with the
       ECO's exit test held to its setup and hold margins
     - second ECO round
     - +0.065
     - 0
     - +0.046 (fast)
     - 0
     - not run
     - not recorded
   * - ``rel-1.2a``
     - f03a15f from an empty build folder; views committed as b29ee8c
     - ``--record``, SIGNOFF PASS
     - +0.002
     - 0
     - +0.044 (typical)
     - 0
     - 0
     - 915,512
   * - ``rel-1.2``
     - a1c90da from an empty build folder
     - ``make signoff`` and ``--release``, SIGNOFF PASS; final layout byte
       for byte that of ``rel-1.2a``
     - +0.002
     - 0
     - +0.044 (typical)
     - 0
     - 0
     - 915,512
   * - ``rebuild-1.1``
     - c0657dc from an empty build folder, 4 threads
     - ``make signoff``, SIGNOFF PASS, ``record`` 18 of 18; databases and
       final netlist byte for byte those of ``rel-1.1``
     - +0.064
     - 0
     - +0.051 (fast)
     - 0
     - 0
     - 897,796
   * - ``dev-1.3``
     - working tree after 97b1795: 21 unit-gate copies, enable buffers, ECO
       held to its margins; ``rel-1.2``'s placement
     - second ECO round; ``make power-report`` failed on idle (8.13%)
     - +0.164
     - 0
     - +0.050 (fast)
     - 0
     - not run
     - 902,907
   * - ``dev-1.3b``
     - working tree after ae61f45: 7 copies of clusters of 128 registers or
       more
     - global route, stopped in detailed routing (a clock gate's output at
       1.16 ns of slew)
     - -0.374
     - -1.039
     - +0.050 (fast)
     - 0
     - not run
     - 902,111
   * - ``dev-1.3c``
     - the flow of 6aa9be6; ``rel-1.2``'s placement
     - ``make signoff``: every check but ``rebuilt`` and ``record`` (the 1.2
       views and figures) and every own script passed, views checked on the
       build's own views
     - +0.124
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 902,706
   * - ``dev-1.3d``
     - ``dev-1.3c``'s tree with double spacing on long enable nets
     - global route, stopped by GRT-0183
     - -0.589 (before repair)
     - -2.153
     - -0.330 (fast)
     - 0
     - not run
     - 888,359
   * - ``rel-1.3a``
     - 6aa9be6 from an empty build folder; views committed as e123a4a
     - ``--record``, SIGNOFF PASS; layout byte for byte that of
       ``dev-1.3c``
     - +0.124
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 902,706
   * - ``rel-1.3``
     - 3337ffe from an empty build folder
     - ``make signoff`` and ``--release``, SIGNOFF PASS; final layout byte
       for byte that of ``rel-1.3a``
     - +0.124
     - 0
     - +0.049 (fast)
     - 0
     - 0
     - 902,706
   * - ``trial-1.3``
     - ``runs/metal-eco-trial.tcl`` on a copy of ``rel-1.3a``'s layout
     - ``make eco-metal``, ``make eco-metal-timing`` and the metal-only
       sign-off run, 5 of 5 passed
     - +0.124
     - 0
     - +0.049 (fast)
     - not run
     - 0
     - 902,706
   * - ``rebuild-1.0``
     - 82ff3c4 from an empty build folder, 4 threads
     - ``make signoff``, SIGNOFF PASS, ``record`` 18 of 18, ``rebuilt`` 15
       of 15; the 15 committed views and 16 recorded figures equal
     - +0.122
     - 0
     - +0.022 (fast)
     - 0
     - 0
     - 879,812
   * - ``dev-1.4a``
     - ``eco/withdrawn.tcl``, first mapping, by ``make eco-metal`` on a copy
       of ``rel-1.3``'s layout
     - sign-off without the decks: hold into the flag -1.218, antenna and
       fanout misses, Via3 to Metal5 changed
     - +0.124
     - 0
     - -1.218 (slow)
     - not run
     - not run
     - 902,706
   * - ``dev-1.4b``
     - eight delay gates ahead of the flag, ``make eco-metal``
     - timing and equivalence: hold -0.148 (slow), antenna miss
     - +0.124
     - 0
     - -0.148 (slow)
     - not run
     - not run
     - 902,706
   * - ``dev-1.4c``
     - nine delay gates, an early ``make eco-low``
     - stopped by seven scratch-route markers
     - not run
     - not run
     - not run
     - not run
     - not run
     - 902,706
   * - ``dev-1.4d``
     - flag on ``spare_12_flop_1``, ``make eco-low`` before d41a91e
     - whole run without ``rebuilt``, ``record``, ``coverage`` and
       ``mutants``: 28 of 28 passed
     - +0.124
     - 0
     - +0.049 (fast)
     - not run
     - 0
     - 902,706
   * - ``dev-1.4``
     - 8943c57, ``make eco-signoff`` on a copy of ``rel-1.3``'s final
       database
     - whole run 30 passed, ``rebuilt`` and ``record`` failed for want of
       the committed views and figures; ``make eco-own`` and ``make
       eco-masks`` passed
     - +0.124
     - 0
     - +0.049 (fast)
     - not run
     - 0
     - 902,706
   * - ``rel-1.4a``
     - 8943c57 from an empty build folder; changed views committed as
       b8df44c
     - ``--record`` of both configurations, SIGNOFF PASS (ipm 30, ipm_eco
       31); release 1.3's layout byte for byte ``rel-1.3``'s, the changed one
       ``dev-1.4``'s
     - +0.124
     - 0
     - +0.049 (fast)
     - not run
     - 0
     - 902,706
   * - ``rel-1.4``
     - e090e0b from an empty build folder
     - ``make signoff`` (SIGNOFF PASS ipm 31, ipm_eco 32, every own script)
       and ``--release`` of ipm_eco, SIGNOFF PASS; both final layouts byte
       for byte ``rel-1.4a``'s; afterwards ``make eco-timing`` and
       ``--release`` of ipm passed
     - +0.124
     - 0
     - +0.049 (fast)
     - not run
     - 0
     - 902,706
   * - ``share-1.4``
     - 7bb04e5 (working tree), ``make eco-layout`` and ``make eco-metal``
       on ``rel-1.4a``'s release 1.3 database
     - the changed layout byte for byte ``rel-1.4``'s; the trial change
       byte for byte as with the scripts of e090e0b
     - not run
     - not run
     - not run
     - not run
     - not run
     - 902,706
   * - ``dev-1.5a``
     - fdb136e, the RTL with ``STATUS.WITHDRAWN`` and the three mends
     - placement, stopped by hand: the flag's clock gate had its scan enable
       tied low (b0145cd)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - ``dev-1.5b``
     - b0145cd
     - global route, stopped at the floor of -0.4 ns: one net of 7 um span
       read 0.083 pF through 172 guides
     - -0.435 (global route)
     - -2.128
     - +0.050 (fast, global route)
     - 0
     - not run
     - 916,853 (global route)
   * - ``dev-1.5c``
     - working tree after fd48eba, floor -0.5 ns; placement and tree byte
       for byte ``dev-1.5b``'s
     - final layout and views; the die grew to 2654.40 by 1769.04 um, so
       the layout was set aside
     - +0.043
     - 0
     - +0.050 (fast)
     - 0
     - not run
     - 918,540 (second ECO round)
   * - ``dev-1.5d``
     - 641b412, the released outline held; every stage rerun from synthesis
     - second ECO round; set aside for the skew step: both rounds ended on
       ``u_projection.u_scale.row_scale[62]``, launched 0.5 ns later
     - -0.009
     - -0.009
     - +0.041 (fast)
     - 0
     - not run
     - not recorded
   * - ``dev-1.5e``
     - 4a926ce, ``dev-1.5d`` from its routed database, the ECO with the
       capture-clock step
     - whole run with ``--record``: 29 passed, ``clocks`` failed (five
       register clock pins at 191.69 ps, typical corner); every own script
       passed
     - +0.048
     - 0
     - +0.037 (typical)
     - 0
     - 0
     - 906,202
   * - ``rebuild-1.5e``
     - fresh clone of 641b412 with an empty build folder, brought to 4a926ce
       before its ECO stage
     - final layout and views: placement, tree and final database byte for
       byte ``dev-1.5e``'s
     - not run
     - not run
     - not run
     - 0
     - not run
     - 906,202
   * - ``dev-1.5f``
     - c77d6e1, ``dev-1.5e`` from its routed database, the ECO with the
       clock buffer step
     - whole run with ``--record`` (SIGNOFF PASS, 30 passed), ``--release``
       (SIGNOFF PASS, 31 passed) and every own script passed
     - +0.048
     - 0
     - +0.037 (typical)
     - 0
     - 0
     - 906,278
   * - ``rebuild-1.5f``
     - fresh build of 8a33fa7 (release 1.5) from an empty build folder
     - final layout: ``6_final.odb`` byte for byte ``dev-1.5f``'s; ``make
       antenna-strict`` (run from 064995f) failed with 18 items, four gates
       in one SRAM at 226.3 and 202.2
     - +0.048 (flow)
     - 0
     - +0.041 (fast, flow)
     - 0
     - not run
     - 906,278
   * - ``dev-1.6a``
     - 064995f, placement and tree of ``rebuild-1.5f``
     - finishing, stopped on the supply check: a hold delay cell held FIRM
       before legalization stood R0 in an MX row (303025e); ``make
       antenna-strict`` on a GDS streamed from its routed database passed
     - +0.064 (flow, second ECO round)
     - 0
     - +0.050 (fast, flow)
     - 0
     - not run
     - 912,496 (second ECO round)
   * - ``dev-1.6b``
     - 303025e, tree of ``rebuild-1.5f``
     - first ECO round, stopped by legalization: a diode held over a locked
       clock buffer (a9b3b08)
     - -0.007 (routed)
     - -0.007
     - +0.002 (fast, routed)
     - 0
     - not run
     - 910,969 (routed)
   * - ``dev-1.6c``
     - a9b3b08, ``dev-1.6b`` from its routed database
     - final layout; every layout and timing check of ``signoff run
       --only`` passed but ``clocks``: five register clock pins at 168.82 ps
       at the typical corner (bc80443)
     - +0.039 (flow)
     - 0
     - +0.051 (fast, flow)
     - 0
     - not run
     - 912,828
   * - ``dev-1.6d``
     - bc80443, ``dev-1.6b`` from its routed database
     - whole run with ``--record`` (SIGNOFF PASS, 30 passed), ``--release``
       (SIGNOFF PASS, 31 passed) and every own script passed, ``make
       antenna-strict`` among them
     - +0.039
     - 0
     - +0.036 (fast)
     - 0
     - 0
     - 912,885
   * - ``rebuild-1.6d``
     - 768ee15 (flow comments changed), from ``dev-1.6d``'s tree in a build
       folder of its own
     - final layout: ``5_route.odb``, both ECO databases, ``6_final.odb``,
       DEF and netlist byte for byte ``dev-1.6d``'s
     - +0.039 (flow)
     - 0
     - +0.045 (fast, flow)
     - 0
     - not run
     - 912,885

Area is the standard-cell area after scan replacement, before placement
buffers, for placement runs, and the whole standard-cell area for routing
runs. The records of the runs that decided something are:

* ``trial-placement.rst``: the first placements of the full design, the
  choice of ``RECIP_WIDTH`` and the fix of the one failing path.
* ``first-route.rst``: the first clock trees and routes, and the row-scale
  path that the global route showed.
* ``whole-signoff.rst``: the first whole sign-off run, on ``route-r16``.
* ``closure.rst``: the fixes of that run's misses, the clock-tree power
  trials and the unit clock gates (``ipm-c1`` to ``ipm-c6``).
* ``frozen-signoff.rst``: the whole runs of the frozen RTL, the ECO's wire
  estimate, the port-register clocks and the signed-off ``ipm-c8``.
* ``views.rst``: the committed hand-off views, the timing models' fixes and
  ``make views-check``.
* ``power-report.rst``: the first run of ``make power-report``, on
  ``ipm-c8``.
* ``release-1.0.rst``: the release run ``rel-1.0`` of commit 82ff3c4.
* ``views-1.1.rst``: the release 1.1 views, the timing models without a
  clock driver and the LEF compare with release 1.0.
* ``metal-eco-trial.rst``: one metal-only change with a spare flop and five
  spare gates ahead of it, which turns the spare clock on, on
  ``rel-1.3a``'s layout (``trial-1.3``). The trials on ``rel-1.2a``'s layout
  and on ``dev-eco2`` are in the history of that file.
* ``release-1.1.rst``: the release build ``rel-1.1`` and what moved its
  figures.
* ``release-1.2.rst``: the two clean builds ``rel-1.2a`` and ``rel-1.2``,
  the spare subtree measured on ``rel-1.1``, the setup attempts
  ``dev-1.2`` to ``dev-1.2e`` and the parasitics calibration ``rc-rel11``.
* ``release-1.3.rst``: the per-gate tables of ``rel-1.2`` and
  ``dev-1.3c``, the unit-gate copies ``dev-1.3`` to ``dev-1.3d``, the loss
  from global to detailed routing, the hold calibration and ``rebuild-1.1``.
* ``release-1.5.rst``: the three defects of release 1.4, their tests seen
  failing, the layout runs ``dev-1.5a`` to ``dev-1.5f`` and
  ``rebuild-1.5e``.
* ``release-1.6.rst``: the antenna fault of release 1.5's layout, the
  layer-by-layer antenna check and its cases, the SRAM pin diodes, the layout
  runs ``dev-1.6a`` to ``dev-1.6d``, ``rebuild-1.5f`` and ``rebuild-1.6d``.
* ``release-1.4.rst``: the ``STATUS.WITHDRAWN`` change on the release 1.3
  layout, its spare mapping, rerouted nets, masks, timing and the slew on
  its tapped nets, the development runs ``dev-1.4a`` to ``dev-1.4``,
  ``rebuild-1.0``, the release builds ``rel-1.4a`` and ``rel-1.4``, and
  ``share-1.4``.

``signoff.csv`` is written by ``signoff run --record``; the committed one
holds the ``ipm`` figures of the ``--record`` run on ``dev-1.6d`` at
ffcf12a, and the ``ipm_eco`` figures of release 1.4's change from the
``--record`` run on ``rel-1.4a`` at b8df44c, which ``signoff/ipm_eco.toml``
reads at 3c74896.
