Integration notes
=================

``ipm`` is a hard macro with one flat level. You place it in the chip with
its northeast notch around the signal processor's line buffers, feed it two
related clocks, and program it from the vision DSP.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source
   * - ``clk``
     - 8.6956 ns (115 MHz)
     - core clock
   * - ``axil_clk``
     - 17.3912 ns (57.5 MHz)
     - ``clk`` divided by two in the chip, edge-aligned with ``clk``

The block times the two clocks as one synchronous system and has no
synchronizer between them. Each rising edge of ``axil_clk`` must coincide
with a rising edge of ``clk``, and you may deliver it to the block's pin
anywhere from 0.3 ns before to 0.3 ns after the ``clk`` edge, at every
corner. This covers a divider flop in the chip whose clock-to-output moves
between corners. The constraints state the window as 0.3 ns of uncertainty
on every transfer between the two clocks, on top of the clock uncertainty,
so sign-off times it in both modes at every corner. Transfers within one
clock are not affected. In scan shift both ports run at 40 ns, with the same
window.

Each clock has its own tree inside the block, built from the pin. The
insertion delays below run from the pin, driven by a ``sg13g2_buf_4`` as the
port budgets assume, to the clock pins of every register and SRAM, with the
5% late derate and the extracted parasitics of each corner. The ``clk``
figures include the 116 spare flops. The last column gives the range of
``axil_clk`` arrival that every transfer between the clocks still meets,
which holds the required window with the margin shown.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min / mean / max
     - ``axil_clk`` min / mean / max
     - ``axil_clk`` may arrive
   * - slow
     - 1.273 / 3.192 / 4.363 ns
     - 2.418 / 3.228 / 3.350 ns
     - 1.122 ns before to 1.160 ns after ``clk``
   * - typical
     - 0.778 / 1.951 / 2.674 ns
     - 1.492 / 1.992 / 2.064 ns
     - 0.697 ns before to 0.670 ns after
   * - fast
     - 0.499 / 1.249 / 1.708 ns
     - 0.995 / 1.324 / 1.367 ns
     - 0.478 ns before to 0.398 ns after

``make clock-budget`` computes this table from the final layout and fails when
either side of the range is narrower than 0.3 ns. The figures are from the
build ``dev-1.6d``. The fast corner is the tightest,
with 0.178 ns to spare early (hold from ``axil_clk`` into
``u_regs.g_frame_h[0].value[29]``) and 0.098 ns late (hold from ``clk`` into
``u_regs.s_axil_rdata[1]``). The
early end of ``clk`` belongs to registers on the free trunk near the root,
such as the core reset synchronizers and the register block.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and may be asserted
asynchronously. Each is released through the block's own synchronizers, so the
chip need not synchronize them. Hold ``rst_n`` low for at least four ``clk``
cycles and ``axil_rst_n`` for at least four ``axil_clk`` cycles with the
clocks running. Inside the block each pin is timed to its synchronizers within
one period of its own clock. The resets may be applied alone or together.
After a core reset alone the DSP must write ``CTRL.COMMIT`` again, because the
frame set is cleared.

Camera input and source crop
----------------------------

The block stores a region 512 pixels wide. The DSP crops the camera rows to
those that the grid needs and folds the crop offset into the matrix, so that
a sustained frame has at most 120 rows. The crop moves with the pitch
correction: at 443 pixels of focal length, 3 degrees of pitch move the needed
rows by about 23. The geometry used by the testbench, with its crop at -3, 0
and +3 degrees, is given in :doc:`plan` (Testbench geometry). Send each frame
with ``tuser`` on its first beat and ``tlast`` on the last beat of each line.

Programming
-----------

For each new matrix, write ``H0`` to ``H8`` and any other changed parameter,
then write ``CTRL`` with ``COMMIT`` set. The set applies from the next frame
whose first beat is accepted after the commit. Do not write a shadow register
after ``COMMIT`` until ``STATUS.COMMIT_PENDING`` has cleared, because such a
write withdraws the commit. The matrix must be scaled so that X, Y and W stay
within 32 bits over the grid, and must map grid rows in far-to-near order.

``STATUS.WITHDRAWN`` (bit 7) records such a withdrawal. It sets when a shadow
write without ``COMMIT`` clears a set pending mark with no copy edge on the
same ``clk`` edge, and it stays set until ``CTRL.CLEAR`` or a core reset. The
flag tells you that a commit was withdrawn since the last ``CLEAR``, not that
a frame ran with an older set. No frame takes a withdrawn or half-written set,
and a frame keeps the set of the frame before it only when its copy edge falls
between a withdrawal and the next ``COMMIT`` (see :doc:`interface`, Frame
parameters). A driver that writes a set with ``COMMIT`` in every frame-done
handler without reading ``COMMIT_PENDING`` withdraws every set that no frame
has taken yet, so the flag can read 1 while every frame ran with the newest
set committed before its copy edge. Of the frames around such a withdrawal,
only a frame whose copy edge falls between the handler's first shadow write
and its ``COMMIT`` runs with the set of the frame before it. Treat that
frame's lane results as made with the older set, and keep the others. A
``CTRL`` write with ``CLEAR`` but without ``COMMIT`` while the mark is set is
itself a withdrawal, so the flag reads 1 after it. Clear with ``COMMIT`` clear
only once ``COMMIT_PENDING`` reads 0, or set both bits in one write. Releases
1.0 to 1.3 read bit 7 as 0.

Floorplan and pins
------------------

The die is 2642.40 by 1761.48 um. The block's outline is an L, and the
northeast notch (1056.96 by 880.74 um) lies outside it, so the chip's own
cells, rows and wires may use the notch on every layer. Over the L the block
uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid. The
LEF gives the outline as an ``OVERLAP`` polygon and blocks Metal1 to
TopMetal1 with the same L-shaped polygon, so you may route over the block only
on TopMetal2. The routed GDS holds nothing in the notch.

Every signal pin is a 0.4 by 1.0 um rectangle on the outline. The table gives
the centres from ``views/ipm.lef``, with x and y from the die's southwest
corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Range
   * - ``s_axis_pix_*``
     - 20
     - notch west edge (x = 1585.44)
     - Metal3
     - y 913.92 to 1027.74
   * - ``clk``, ``rst_n``
     - 2
     - notch west edge, beside the inner corner
     - Metal3
     - y 889.14 and 894.18
   * - ``m_axis_bev_*``
     - 36
     - west
     - Metal3
     - y 514.08 to 727.86
   * - ``axil_clk``, ``axil_rst_n``
     - 2
     - south
     - Metal2
     - x 245.52 and 250.80
   * - ``s_axil_*``
     - 104
     - south
     - Metal2
     - x 256.08 to 787.44
   * - ``scan_en``, ``test_mode``
     - 2
     - south
     - Metal2
     - x 792.72 and 798.00
   * - ``scan_in``, ``scan_out``
     - 16
     - south
     - Metal2
     - x 802.80 to 880.56
   * - ``VDD``, ``VSS``
     - 34 and 35 straps
     - see Supply
     - TopMetal1
     -

Supply
------

The straps are 2.2 um wide and alternate between ``VDD`` and ``VSS`` every
37.8 um, so each net has a pitch of 75.6 um (34 ``VDD`` and 35 ``VSS``
straps). West of the notch they run from the south edge to the north edge,
about 1,740 um, and below the notch from the south edge to the notch edge,
about 870 um. Each strap ends about 11 um inside the outline.

You must connect every strap to your grid at both of its ends, within 20 um
of each end: at the south edge, and at the north edge or the notch edge. The
block's IR drop is signed off with each strap fed at its two ends alone, so
the figures below hold wherever your TopMetal2 straps cross the block.
Further connections along a strap are allowed and can only lower the drop.

``make power-report`` gives the power of the final netlist with its extracted
parasitics and the testbench's activity. The figures are in mW, from the
build ``dev-1.6d``. Clock tree counts the clock buffers and the clock
gates, and SRAM the eight macros as their Liberty models estimate them.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Sequential
     - Combinational
     - Clock tree
     - SRAM
     - Total
   * - Workload
     - typical, 1.20 V, 25 C
     - 8.44
     - 5.02
     - 9.10
     - 10.89
     - 33.45
   * - Idle
     - typical
     - 0.12
     - 0.02
     - 1.18
     - 0.01
     - 1.33
   * - 25% bursts
     - typical
     - 2.52
     - 1.43
     - 3.52
     - 0.96
     - 8.42
   * - Workload
     - slow, 1.08 V, 125 C
     - 7.12
     - 4.21
     - 7.51
     - 8.84
     - 27.67
   * - Workload
     - fast, 1.32 V, -40 C
     - 10.10
     - 5.98
     - 10.83
     - 14.27
     - 41.17

The spare clock is gated off, so the spares row of the report, which holds
the spare cells, their clock gate, its enable flop and the subtree below the
gate, draws 0.007 mW at the typical corner in every run. In release 1.1 the
free-running spare subtree and flops drew 2.2 mW at every load.

Sign-off on the same build reads the workload at the typical
corner as 33.02 mW (22.19 mW in cells and 10.83 mW in the SRAMs). The difference comes
from the cell Liberty revision that each reads and from the activity window,
which is the whole run for sign-off and the steady frames for the report. Plan
for the fast corner's 41.2 mW. With the workload's 33.02 mW at the typical
corner, sign-off finds this static drop from the strap ends:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Where
   * - ``VDD``
     - 2.66 mV (0.221%)
     - about (1282, 937) um, at the root buffer of the gather's sampled clock
   * - ``VSS``
     - 2.65 mV (0.221%)
     - about (1289, 911) um, at a buffer of the bank arbiter's clock tree

Your grid's drop up to the strap ends adds to these figures, so budget the
two together.

Scan and test
-------------

The block has eight scan chains of scan flip-flops, stitched by location.
Chains 0 to 6 shift on ``clk`` and chain 7 on ``axil_clk``. ``scan_in[n]``
and ``scan_out[n]`` belong to chain n.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 5
     - ``clk``
     - 789 each
   * - 6
     - ``clk``
     - 788
   * - 7
     - ``axil_clk``
     - 424

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 8.6956 ns and 17.3912 ns
   * - ``shift``
     - 1
     - 1
     - 40 ns on both ports (25 MHz)

In ``shift`` every clock gate is open through its scan enable and both reset
synchronizers are bypassed, so each reset pin acts directly and must be held
high while you shift. Both clock ports must run in step, as in ``func``. The
chains do not invert, and ``make scan-flush`` shifts a pattern through every
one on the final netlist. Tie ``scan_en`` and ``test_mode`` to 0 in the chip
if you do not use scan, and note that the block's functional timing holds only
with both at 0.

The SRAMs' own test and timing pins are tied inside the block and are not
reachable from the chip. Each macro's BIST port is held off (``A_BIST_EN``
and its other BIST inputs at 0), ``A_DLY`` is tied to 1 as the macro's
datasheet requires, and the bit mask ``A_BM`` is all ones, so every write
stores a whole word. The SRAMs are therefore tested only through the block's
functions, not by a memory BIST.

Spare cells and metal-only changes
----------------------------------

The block holds 58 clusters of spare cells over the rows of both arms, so
that a fix after tape-out can be made in the metal layers alone. Every logic
cell outside the SRAM channels lies within about 150 um of a cluster. Each
cluster holds ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2``,
``sg13g2_inv_4``, ``sg13g2_a21oi_2``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1``,
``sg13g2_buf_4`` and two ``sg13g2_sdfrbpq_1`` scan flops, with tie cells of
its own. The 580 spares take 15,063 um2 with their tie cells.

Every input of a spare is tied: ``RESET_B`` high, every other input low.
Outputs are open. The spare flops belong to no scan chain, so their ``SCE``
stays tied low. Every spare is fixed in place from placement on, and the
gates and tie cells also carry dont_touch. The flops do not, because the tree
builder must connect them.

The spare flops take ``clk`` through their own clock gate,
``spare_clock_gate`` (``sg13g2_slgcp_1``, the cell of the unit gates), placed
near the middle of the clusters, and a subtree of their own below it. The
gate's enable comes from ``spare_clock_enable``, a ``sg13g2_sdfrbpq_1`` on the
free ``clk`` tree whose ``D``, ``SCD`` and ``SCE`` are tied low and whose
``RESET_B`` is tied high, so the enable goes low at the first ``clk`` edge and
stays low. The timer does not treat a flop's output as a constant, so the
spare flops are clocked, balanced and timed in both modes like every other
register, but they do not switch. The gate's ``SCE`` is tied low, so scan
shift does not open it either.

``views/ipm_spares.csv`` lists every spare with its cell, location,
orientation and state. ``make views`` writes it from the final layout and
fails when a spare was moved, resized or removed after placement. To make a
change, write a Tcl file of ``eco_connect INSTANCE PIN NET`` and
``eco_disconnect INSTANCE PIN`` calls and run::

   make eco-metal ECO_CHANGE=change.tcl ECO_BUILD=build/ipm-change

The stage reads ``build/ipm/6_final.odb``, applies the calls, clears and
routes only the touched nets, and writes the database, DEF, netlist and GDS
into ``ECO_BUILD``. It fails when a cell would be added, moved or resized,
or when the router leaves a marker or an antenna violation, since a diode
would change the base layers. Then judge the result against the signed-off
layout with::

   signoff run signoff/ipm_metal_eco.toml --only frozen,routing,antenna,drc,lvs \
     -D base=build/ipm -D layout=build/ipm-change --out build/signoff/change

whose ``[frozen]`` section holds the ports, pins, outline, placement, clock
tree and base layers to the signed-off layout. ``runs/metal-eco-trial.rst``
records one such change. Neither the router's check nor ``signoff`` sees
the SRAMs' own metal and gates, so check the changed GDS's antenna ratios
layer by layer too, with::

   make antenna-strict ANTENNA_GDS=build/ipm-change/6_final.gds ANTENNA_OUT=build/ipm-change/antenna

which fails on any gate over the kit's unprotected ratios. A change that
moves an SRAM net away from its diode or tie cell can fail it.

Time the changed layout in both modes at the slow, typical and fast corners
with::

   make eco-metal-timing ECO_BUILD=build/ipm-change ECO_NETS="net1 net2"

which reports the worst paths of each session and every path through the
nets named in ``ECO_NETS``, and fails on any negative slack.

To turn the spare clock on, move ``spare_clock_enable/D`` from the net
``spare_clock_low`` to ``spare_clock_high``, the high tie next to it::

   eco_connect spare_clock_enable D spare_clock_high

The enable flop has no reset, so the enable rises at the first ``clk`` edge
and the spare clock runs from the next one. ``make gated-flops`` and
``make final-floorplan`` then fail on purpose, since they hold a released
layout to an enable tied low. With the subtree switching, the typical corner draws about
2.2 mW more at every load (1.6 mW in the subtree's buffers and 0.6 mW in the
spare flops' clock pins, measured on release 1.1's layout), which takes idle
power from about 5% to about 14% of full load. After such a change, time
every path that ends on a spare flop's ``D`` or starts at its ``Q``, and
check hold in particular: the spare subtree is built apart from the unit
subtrees, so the spare flops' clock can lead or lag a nearby register's by a
few tenths of a nanosecond. On the release 1.3 layout it lags the projection
window's registers by 0.34 ns at the fast corner, and a wire straight from
``u_projection.u_window.levels_first`` into the nearest spare flop missed
hold by 0.140 ns there and 0.316 ns at the slow corner. The recorded trial
puts the cluster's buffer, exclusive-or, multiplexer and two inverters in
front of the flop, which leaves +0.093 ns at the fast corner.

``make eco-low ECO_CHANGE=change.tcl ECO_BUILD=build/ipm-change`` applies
the same calls but routes on Metal2 and Metal3 alone, with every other net
held, so that only the Metal1, Via1, Metal2, Via2 and Metal3 masks change.
``make mask-diff ECO_BUILD=build/ipm-change`` lists the layers that differ
from the base's GDS and fails when Via3 or a layer above differs. A tap on
an existing net loads its driver with a branch that it was not sized for,
so check the tapped net's slew against the 0.87 ns limit at the slow corner.

Views
-----

``make views`` writes the hand-off views of the final layout into the build
folder, and the LEF, Liberty and SDC views are also committed under
``views/``. Each committed view begins with a line naming ``make views``, and
sign-off compares it with the one just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Abstract
     - ``ipm.lef`` (committed)
     - placement and routing of the chip. L outline, pins, obstructions
   * - Timing models
     - ``ipm_<corner>.lib``, ``_min.lib``, ``_ocv.lib`` and ``_ocv_min.lib``
       for the slow, typ and fast corners (committed)
     - chip timing, one corner a session
   * - Constraints
     - ``ipm_func.sdc``, ``ipm_shift.sdc`` (committed)
     - the block's constraints as the timer read them on the final tree,
       with the window between the clocks
   * - Spare list
     - ``ipm_spares.csv`` (committed)
     - metal-only changes: each spare's cell, location and state
   * - Netlist
     - ``ipm.v`` (build only)
     - flat timing and gate-level simulation with the kit's cell models
   * - Parasitics
     - ``ipm_slow.spef``, ``ipm_typ.spef``, ``ipm_fast.spef`` (build only)
     - flat timing of the netlist at each corner
   * - Layout
     - ``6_final.gds`` (build only)
     - the chip's stream-out, DRC and LVS

Load one corner of the timing models per session. With several corners
loaded, the fast model picks up the slow corner's clock-to-output and hides
hold misses. Each corner has four models with the same pins and arcs. Read
``ipm_<corner>_ocv.lib`` with ``read_liberty -max`` and
``ipm_<corner>_ocv_min.lib`` with ``read_liberty -min`` when you time with
on-chip variation, and apply your usual derate. Their input check values
already hold the block's internal 5% derate, and your derate reaches the
clock-to-output arcs. Without on-chip variation, read ``ipm_<corner>.lib``
and ``ipm_<corner>_min.lib`` the same way. The ``_min`` models carry the
earliest clock-to-output, so output hold needs them.

The clock arcs start at the ``clk`` and ``axil_clk`` pins, which your clock
tree drives, and the block's insertion delay is folded into them. They
assume the edge that a ``sg13g2_buf_4`` gives the pins (about 0.13 ns rising
on ``clk`` at the slow corner), and they are scalar in the input transition.
Every data arc starts at the input of the ``sg13g2_buf_4`` that the port
budgets assume on each data input, so time the data pins with ideal edges
and no driving cell. Load the outputs with your own wire and pins. The input
pin capacitances include the 10 fF of wire that the port budgets assume. Bound
``rst_n`` and ``axil_rst_n`` with ``set_max_delay -ignore_clock_latency``
and no hold check, as the block's own constraints do.

Note that your timer drives the clock pins as a lumped capacitance (0.079 pF
on ``clk``, the port's wire to the clock root included), which is slower than
the same capacitance along the wire. Against the block's own timing behind a
``sg13g2_buf_4``, the models' outputs then come up to 20 ps late at the slow
corner, pessimistic for setup and optimistic for hold by that much.

``make views-check`` holds the views to the floorplan, to release 1.0 and to
the block's own timing. It reads the LEF in OpenROAD and checks the
six-corner outline, the pins' sides, and the obstructions on Metal1 to
TopMetal1 with none on TopMetal2 or over the notch. It fails when the
outline or any pin's name, layer, side or rectangle differs from release
1.0's LEF, whose abstract is kept in ``views/reference/ipm_abstract.txt``.
It then times each model in a wrapper with the specification's port budgets,
with ``sg13g2_buf_4`` driving the clock pins, and compares the worst setup
and hold slack of every port group with those of the block's netlist and
parasitics at the same corner, with and without the derate. All 144 checks
pass on the views of release 1.2, whose 132 slack pairs lie within 17 ps. Note that the input check values are set from the block's own port
slacks when the models are written, so for inputs the check confirms that
the values and the reference arrivals fit together rather than an
independent extraction. ``runs/views-1.1.rst`` records the views and the
check.
