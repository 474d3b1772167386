Release 1.6
===========

Release 1.6 lays release 1.5's RTL out again with a diffusion kept beside
every SRAM pin, so that no gate inside an SRAM, and no gate that an SRAM
output drives, stays unprotected while the lower metals are etched. The RTL,
the testbench, the outline, the pins and the port budgets are release 1.5's.
Runs are named as in ``runs/README.rst``.

The fault
---------

A gate is protected from antenna charge while a layer is etched only by a
diffusion, a diode's or a driver's, that the metal up to that layer joins it
to. ``check_antennas``, and with it ``signoff``'s antenna check, reads the
SRAMs' abstracts. The kit's antenna deck reads the GDS but counts a net as
protected once any layer joins a diffusion to it.

``make antenna-strict`` runs a copy of the kit's deck that it writes into
the build folder at run time, with three edits: no net counts as protected
as a whole, each layer's share of the cumulative ratio is evaluated with the
diffusions joined up to that layer, and it counts 0 where one of over
0.16 um2 is joined. The check fails on any item of the report and on a
report that lacks any of the deck's 31 rules.

``rebuild-1.5f`` built 8a33fa7 (release 1.5) from an empty build folder at
8 threads. Its ``6_final.odb`` equals ``dev-1.5f``'s byte for byte (md5
5d3412c3...). ``make antenna-strict`` on its GDS (810 s at 4 threads):

.. code-block:: text

   antenna-strict: gate at (192.92, 1071.53) in u_l0_bank[2].u_macro: Ant.b from Metal3, largest ratio 202.2
   antenna-strict: gate at (192.92, 1073.34) in u_l0_bank[2].u_macro: Ant.b from Metal3, largest ratio 202.2
   antenna-strict: gate at (384.47, 1105.13) in u_l0_bank[2].u_macro: Ant.b from Metal4, largest ratio 226.3
   antenna-strict: gate at (384.47, 1106.94) in u_l0_bank[2].u_macro: Ant.b from Metal4, largest ratio 226.3
   antenna-strict: .../6_final.gds: 31 rules, 18 items (Ant.b_Metal3 2, Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4), 810 s
   antenna-strict: FAIL (18 items over the unprotected ratios)

The four gates lie inside one SRAM. The pair at 226.3 is first over the
limit on Metal4 and stays at 226.3 from Metal5 on, so its driver was joined
only on Metal5. The pair at 202.2 is over from Metal3.

``make antenna-cases`` holds the check to three layouts that
``scripts/antenna_cases.py`` draws: one gate under a 50 um2 Metal1 plate
(ratio 388.9), alone, with a 1 um2 N+ diode that only Metal2 joins, and with
the diode joined on Metal1. The first two fail with Ant.b from Metal1 and the
third passes. The kit's own deck, run by hand on the second, reported
nothing. ``make ci`` runs the cases.

The protection
--------------

``flow/scripts/macro_diodes.tcl`` runs before global routing and at every
later legalization. Each SRAM input, and each gate that an SRAM output
drives, must have a diffusion on its net within 30 um (``MACRO_DIODE_REACH``,
Manhattan distance between pin centres): a cell that drives the net, such as
the tie cell of a tied input, or an ``sg13g2_antennanp``. A missing diode is
put in the free site nearest the pin. Where none is free within reach, it
takes the nearest site free of other diodes and of the protecting drivers,
and is held while the other cells move aside. The diodes and the protecting
drivers are held through each legalization, so that none is pushed out of
reach, and any cell whose orientation is not its row's stops the stage.

On ``dev-1.6d`` (the release layout) the route stage added 1,314 diodes in
seven rounds (1,247 before global routing, 67 after the global-route
repairs), of which 107 were held where cells made room, and the first ECO
round six more (one held). At the end, of the 2,272 SRAM inputs and
512 gates on SRAM outputs, 1,268 have a diode and 1,516 their driver
within reach, none has neither, and the farthest is 29.95 um away.
The 1,688 tied inputs (``A_BM``, ``A_DLY`` and the ``A_BIST_*`` pins) are
mostly covered by their own tie cells, which ``repair_tie_fanout`` puts
beside them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``rebuild-1.5f``
     - 8a33fa7, from an empty build folder
     - ``6_final.odb`` byte for byte ``dev-1.5f``'s; ``make antenna-strict``
       FAIL, 18 items (above)
   * - ``dev-1.6a``
     - 064995f, placement and tree of ``rebuild-1.5f``
     - routed and through both ECO rounds (+0.064 ns in the flow's own
       timing); finishing stopped on the supply check. A hold delay cell that
       the global-route repair had just added drove an SRAM input within
       reach, was held before legalization and kept its R0 in an MX row, so
       its rails missed the grid. ``make antenna-strict`` on a GDS streamed
       from its routed database: PASS, 0 items, 647 s.
   * - ``dev-1.6b``
     - 303025e: legalize first, then hold; row orientations checked
     - routed (-0.007 ns, 0 markers, 0 antenna violations); ``make
       antenna-strict`` on a GDS streamed from its routed database: PASS, 0
       items, 729 s. The first ECO round stopped: a diode held where cells
       must make room stood over a clock buffer that the ECO had locked
       (DPL-0033).
   * - ``dev-1.6c``
     - a9b3b08, ``dev-1.6b`` from its routed database
     - final layout; ``signoff run --only`` with every layout and timing
       check passed all but ``clocks``: five register clock pins behind the
       leaf buffer of gate 4 of the datapath at 168.82 ps at the typical
       corner, over 150 (0.219 ns at the slow corner). The buffer, raised to
       ``sg13g2_buf_8`` by the first ECO round as in release 1.5, stands 250
       um from its five flops; its net routed differently from release 1.5's,
       where it gave 121.4 ps.
   * - ``dev-1.6d``
     - bc80443, ``dev-1.6b`` from its routed database
     - the release layout: the second ECO round put ``eco_clock_026757``, an
       ``sg13g2_buf_8``, at the five flops' centre; sign-off below
   * - ``rebuild-1.6d``
     - 768ee15, whose flow scripts differ from bc80443 in comments alone,
       from ``dev-1.6d``'s tree in a build folder of its own
     - routed, ECO and final databases, DEF and netlist byte for byte
       ``dev-1.6d``'s (``6_final.odb`` md5 fa69eaf8...)

In the second ECO round of ``dev-1.6d`` the log names the new buffer
``eco_clock_0``, but ``insert_buffer`` appended a number, and the database
holds it as ``eco_clock_026757``. The same round reported "wires of 0 nets
cleared", since the changed nets had no wires left by then; the incremental
global route rerouted 12 nets, detailed routing left no marker, and
``signoff``'s routing, DRC and LVS checks passed.

Sign-off of ``dev-1.6d``
------------------------

* ``signoff run signoff/ipm.toml --record``: ``SIGNOFF PASS ipm: 30
  passed`` (not applicable: ``frozen``, ``levels``, ``faults``,
  ``record``), DRC over 862 KLayout rules with 0 violations, LVS over
  191,675 instances, 61,032 nets and 184 ports clean. Its figures are the
  committed ``runs/signoff.csv``.
* ``signoff run signoff/ipm.toml --release``, after the committed
  ``runs/signoff.csv`` held the ``--record`` figures: ``SIGNOFF PASS ipm: 31
  passed`` (not applicable: ``frozen``, ``levels``, ``faults``). Its DRC ran
  590 KLayout rules, without the kit's extra rules as it does above 10,000
  cells, with 0 violations; LVS as above; ``record`` found all 16 figures
  equal to the committed ones.
* Own scripts of ``make signoff``, all PASS: grid-cycles (260,023),
  x-check, operand-check, gated-flops (5,919 of 5,947), power-ratio (idle
  5.87%, bursts 33.09%), power-report (33.447 mW on the workload, spares
  0.0070 mW), scan-flush (8 chains, longest 789), utilization (52.30%),
  final-floorplan (58.25%), ir-sources, clock-budget (fast corner 0.178 ns
  early and 0.098 ns late beyond 0.3 ns), views-check (144 of 144, 17 ps
  at worst), antenna-strict (0 items, 965 s).
* Timing: setup +0.039 ns at the slow corner in ``func``
  (``u_projection.u_scale.larger_sign`` to ``row_scale[62]``), +2.570 ns in
  ``shift``; hold +0.036 ns at the fast corner (an output's hold,
  ``m_axis_bev_tlast``); clock-pin slew 100.1 ps at the typical corner;
  port registers within 0.380 ns of the mean arrival; IR drop 0.221%.
* The final layout holds 1,320 ``macro_diode_*`` cells and 197 diodes of
  the router's own antenna repair (260 in release 1.5), 61,938 placed cells
  and 912,885 um2 of standard cells against release 1.5's 60,692 and
  906,278 um2.
* The LEF, both SDCs and the spare list are byte for byte release 1.5's,
  and so release 1.3's; the twelve Liberty models changed with the layout.
