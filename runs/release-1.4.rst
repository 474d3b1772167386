Release 1.4
===========

Release 1.4 adds one register flag, ``STATUS.WITHDRAWN``, as a change after
tape-out would be made: on the release 1.3 layout, in the metal layers alone,
with spare cells. Runs are named as in ``runs/README.rst``.

The reason
----------

The register interface gave no record of a withdrawn commit. A shadow write
while ``COMMIT_PENDING`` is set clears the mark (``doc/interface.rst``, Frame
parameters), so the next frame runs with the previous frame set, and nothing
says so afterwards. A driver could only avoid it by reading
``COMMIT_PENDING`` before every write. The vision DSP writes a
pitch-corrected matrix every frame, so one late frame start or one slow
interrupt gives the lane detector a frame projected with the old pitch and no
sign of it.

The function
------------

``STATUS`` bit 7, ``WITHDRAWN``, is sticky. It sets on the ``clk`` edge where
a shadow write without ``COMMIT`` clears a set pending mark and no frame
copies the shadow set on that edge: the row "Shadow write, mark set, +1" of
the table of requests that meet in ``doc/interface.rst``, and any such write
with no copy edge near it. A write that sets ``COMMIT``, a write that enables
no field byte, writes to ``STATUS`` or to unmapped addresses, and a copy on
the edge before or on the write's landing edge do not set it. ``CTRL.CLEAR``
and a core reset clear it, and an event in the ``clk`` cycle that ends on the
clearing edge is kept, as for the other sticky flags. Ports, every other
field and its cycle timing, the frame set and the throughput are unchanged.
``doc/integration.rst`` (Programming) says how a driver uses the flag.

The patch
---------

``rtl/``, ``tb/``, ``tests/``, ``model/`` and the flow stay as they were at
release 1.3, so that ``make`` still rebuilds release 1.3's database byte for
byte. The register unit, the reference model with its self-checks and the
testbench with its notes change in one patch, ``eco/withdrawn.patch``, which
``make eco-source`` applies to a copy in ``build/eco/src``. In
``ipm_regs``::

   withdraw_event = shadow_strobe & pending & ~commit_strobe & ~frame_start
   withdrawn_load = withdraw_event | clear_strobe | ~core_step_n
   withdrawn     <= withdraw_event & core_step_n    (on the gated clock)

The frame start stands for the copy there, because a shadow strobe comes only
while the AXI4-Lite step reset is released. The flag's clock gate has its
scan enable tied low, since its flop joins no scan chain.

The bench keeps its own record of the mark and the flag from the writes that
it makes, and compares bit 7 on every ``STATUS`` read that it checks. The
flag's cases are in the existing runs ``regs``, ``resets`` and
``commit_phase``, since the bench already has the twelve runs that a bench
may have: a withdrawing write with the copy edge one ``clk`` edge before, on
and after its landing edge, ``COMMIT`` and ``CLEAR`` in the same write, a
write with no field byte enabled, writes to ``STATUS`` and to an unmapped
address, ``CLEAR`` against a withdrawal on the clearing edge and by the write
before it, and the core and AXI4-Lite resets. The vectors keep their
0xFFFF0070 mask on ``STATUS``, so ``tests/cases`` is unchanged.

Seen failing:

* The patched bench on the release 1.3 RTL fails four runs: ``regs``
  ("after writing register 00 with a commit pending: STATUS.WITHDRAWN is 0,
  expected 1"), ``resets`` with both seeds ("before the AXI4-Lite reset:
  STATUS.WITHDRAWN is 0, expected 1") and ``commit_phase`` ("shadow write
  with the mark set, copy edge at 1: STATUS.WITHDRAWN is 0, expected 1").
* The locked bench on the patched RTL fails ``regs`` alone, as expected:
  "STATUS after CLEAR: register 04 reads 00060000, expected 00060080". Its
  ``withdraw_each`` task withdraws commits, and that check expects every bit
  outside 0x70 to survive ``CLEAR``. The locked bench stays as it is and
  passes on the base configuration; the change's configuration runs the
  patched copy.

Eleven mutants of the new logic, made by hand outside sign-off, were run
against the patched bench; it caught ten. The survivor drops
``& core_step_n`` from the flop's input: it differs only at the first edge
of the step reset, and the next edge clears the flag before any read can see
it.

The netlist change
------------------

The flow's own synthesis of the patched RTL (``make eco-synth``) is the
change's ``files.synth``. Against release 1.3's synthesis it adds two cells
with names, ``u_regs.u_withdrawn_gate.u_cell`` and
``u_regs.withdrawn$_DFF_P_``; every other register keeps its name. The
flag's logic reads nets of the release 1.3 final netlist that already carry
the terms it needs:

.. list-table::
   :header-rows: 1

   * - Net
     - Signal
   * - ``u_regs.pending``
     - the pending mark
   * - ``_41839_``
     - low while a ``COMMIT`` write lands
   * - ``_41836_``
     - low while a shadow write lands or a frame starts
   * - ``net14587``
     - ``frame_start``, buffered for the pending mark
   * - ``net14198``
     - the core step reset, active high (a buffer of its tree with six loads)
   * - ``net11179``
     - low while a ``CLEAR`` write lands
   * - ``net11910``
     - high while the read address selects ``STATUS``
   * - ``u_regs.read_value[7]``
     - read data bit 7 ahead of its buffer to ``s_axil_rdata[7]``

Since ``_41836_`` is low for a shadow write or a frame start, a shadow write
without a frame start is ``~_41836_ & ~frame_start``. ``eco/withdrawn.tcl``
wires the spares; ``equiv`` proves the changed netlist equal to the patched
synthesis and ``rtl`` to the patched RTL, register by register.

Spare mapping
-------------

Distances are from the spare to the nearest release 1.3 pin of the net it
joins, in um. Clusters 12 and 13 are the nearest to the pending mark and to
the read data buffer; cluster 8 is the nearest one with room for the delay.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Role
     - Joins, distance
   * - ``spare_12_nor``
     - 12
     - ``~_41836_ & ~frame_start``
     - ``_41836_`` 127, ``net14587`` 119
   * - ``spare_12_nand``
     - 12
     - ``~(pending & _41839_)``
     - ``u_regs.pending`` 71, ``_41839_`` 129
   * - ``spare_12_mux``
     - 12
     - the event, selected by the NAND; its other input stays on the low tie
     - within the cluster
   * - ``spare_12_inverter``
     - 12
     - the event inverted
     - within the cluster
   * - ``spare_12_and_or_invert``
     - 12
     - next flag, the event and not the step reset
     - ``net14198`` 84
   * - ``spare_12_strong_inverter``
     - 12
     - ``core_step_n`` for the gate enable
     - ``net14198`` 87
   * - ``spare_12_xor``, ``spare_12_buffer``
     - 12
     - delay ahead of the flag's flop
     - within the cluster, then 190 to cluster 8
   * - ``spare_8_xor``, ``spare_8_mux``, ``spare_8_buffer``,
       ``spare_8_nor``, ``spare_8_nand``, ``spare_8_inverter``,
       ``spare_8_strong_inverter``
     - 8
     - delay ahead of the flag's flop; the NOR and NAND take both inputs on
       one net, four inversions keep the sense
     - within the cluster, then 390 to cluster 13
   * - ``spare_13_xor``
     - 13
     - last delay stage, drives the flag's ``D`` 200 um away
     - to cluster 12
   * - ``spare_12_flop_1``
     - 12
     - the flag (``u_regs.withdrawn`` of the synthesis); on the spare subtree
     - its cluster's second flop, since a held Metal2 clock wire covers the
       first flop's ``Q``
   * - ``spare_13_nand``
     - 13
     - ``CLEAR`` or step reset
     - ``net11179`` 317
   * - ``spare_13_mux``
     - 13
     - gate enable: the event on its own select, else the NAND
     - within the cluster
   * - ``spare_13_buffer``
     - 13
     - drives ``spare_clock_gate/GATE`` (``eco_withdrawn_gate``)
     - 925 to the spare clock gate
   * - ``spare_13_and_or_invert``
     - 13
     - ``~((STATUS selected & flag) | read_value[7])``
     - ``net11910`` 47, ``u_regs.read_value[7]`` 78
   * - ``spare_13_strong_inverter``
     - 13
     - read data bit 7 with the flag, into ``place11178/A``
     - 81 to ``place11178``

The spare clock gate's enable now comes from the flag's update condition, so
the spare subtree switches only on a withdrawal, a ``CLEAR`` and under the
core reset. ``spare_clock_enable`` keeps its tied ``D`` and drives nothing.
Through that flop the gate would open one ``clk`` edge after the landing
edge, when the strobe has gone.

The first mapping (``dev-1.4a``) fed the flag's flop straight from the event.
The spare subtree clocks its flops 2.54 ns after the pending mark's flop at
the slow corner (3.89 against 1.35 ns), so that path missed hold by 1.218 ns
at the slow corner and 0.491 ns at the fast one. Eight gates of clusters 12
and 8 (``dev-1.4b``) left -0.148 and -0.057 ns; the exclusive-or of cluster
13 driving the wire back closes it.

Nets rerouted
-------------

``make eco-low`` names each touched net with its kind, and ``[frozen]``
counted the same 39 rerouted nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Kind
     - Reason
   * - ``eco_withdraw_quiet``, ``eco_withdraw_kept_n``,
       ``eco_withdraw_event``, ``eco_withdraw_event_n``,
       ``eco_withdrawn_next``, ``eco_withdrawn_delay_0`` to ``_8``,
       ``eco_withdrawn_d``, ``eco_withdrawn``, ``eco_withdrawn_step_n``,
       ``eco_withdrawn_clear``, ``eco_withdrawn_load``,
       ``eco_withdrawn_gate``, ``eco_read_value_7_n``,
       ``eco_read_value_7`` (22)
     - new
     - the flag's logic, delay, gate enable and read path
   * - ``u_regs.pending``, ``_41839_``, ``_41836_``, ``net14198``
     - tapped
     - gain the spares' inputs; wired on Metal1 to Metal3, branch added
   * - ``net14587``, ``net11179``, ``net11910``
     - tapped
     - gain one input each; their Via3 and higher wiring is kept and the
       branch lands on their own Metal2 or Metal3 segments
   * - ``u_regs.read_value[7]``
     - rerouted
     - loses ``place11178/A`` and gains ``spare_13_and_or_invert/B1``; wired
       on Metal1 to Metal3 alone
   * - ``spare_12_low_0``, ``spare_12_low_2``, ``spare_13_low_1``,
       ``spare_13_low_2``, ``spare_8_low_1``, ``spare_8_low_2``
     - rerouted
     - low ties that lose the inputs of the spares in use
   * - ``spare_12_low_1``, ``spare_clock_gate_enable``
     - cleared
     - left with their driver alone
   * - ``u_regs.g_h[34].value[2]``
     - moved
     - wired on Metal1 to Metal3 alone; the first scratch round left a
       short between it and ``eco_withdrawn_delay_3`` at cluster 8, so the
       second round routed it again

No other net's routing changed.

Masks
-----

``make mask-diff`` compares the release 1.3 and changed GDS layer by layer
(``scripts/mask_diff.py``, an XOR of each layer and datatype):

.. list-table:: Layers that differ, ``dev-1.4`` against ``rel-1.3``
   :header-rows: 1

   * - Layer
     - GDS layer
     - Polygons that differ
   * - Metal1
     - 8/0
     - 15
   * - Via1
     - 19/0
     - 45
   * - Metal2
     - 10/0
     - 203
   * - Via2
     - 29/0
     - 277
   * - Metal3
     - 30/0
     - 130
   * - the other 29 layers, Via3 to TopMetal2 among them
     -
     - 0

The change makes five masks again: Metal1, Via1, Metal2, Via2 and Metal3.
Via3 and every layer above are identical, which ``[frozen]`` ``layers``
also holds. The stage routes new and rerouted nets on Metal2 and Metal3 in a
scratch session from the patched DEF, with every other net held as special
wiring, and splices their wiring back; ``make eco-metal``, which let the
router use Metal2 to Metal5, left the gate enable with an antenna ratio of
506.8 against 200 on Metal3 (``dev-1.4a``) and changed Via3 to Metal5.

Timing
------

The whole sign-off run of ``dev-1.4`` gives the changed layout the figures
of release 1.3 to within a picosecond: setup +0.124 ns in ``func`` and
+2.522 ns in ``shift`` at the slow corner, TNS 0 in both modes, hold
+0.049 ns at worst (fast corner, a path of release 1.3). ``make eco-timing``
times every path through the flag's nets in each mode and corner, one
session each on the stage's extraction (typical from the slow one at unit
scale); slacks in ns:

.. list-table:: New paths on ``dev-1.4``
   :header-rows: 1

   * - Mode, corner
     - Into the flag (``eco_withdrawn_next``), setup / hold
     - Flag to ``s_axil_rdata[7]``, setup / hold
     - Gate enable (``eco_withdrawn_gate``), setup / hold
   * - ``func``, slow
     - +2.089 / +0.494
     - +5.279 / +1.279
     - +1.593 / +1.507
   * - ``func``, typical
     - +4.497 / +0.286
     - +6.356 / +0.594
     - +4.186 / +0.881
   * - ``func``, fast
     - +5.824 / +0.165
     - +6.955 / +0.204
     - +5.617 / +0.541
   * - ``shift``, slow
     - +32.454 / +0.494
     - +35.905 / +1.279
     - +31.958 / +1.507
   * - ``shift``, typical
     - +34.863 / +0.286
     - +36.982 / +0.594
     - +34.552 / +0.881
   * - ``shift``, fast
     - +36.189 / +0.165
     - +37.581 / +0.204
     - +35.982 / +0.541

Each worst path into the flag starts at the pending mark; each from it ends
at ``s_axil_rdata[7]``. ``make clock-budget`` on the changed layout leaves
0.694 / 0.793 ns (slow), 0.311 / 0.362 ns (typical) and 0.110 / 0.091 ns
(fast) beyond the 0.3 ns window, early and late, as on release 1.3: on
``dev-1.4a``, without the delay, the paths from ``axil_clk`` into the flag
left only 0.098 ns at the fast corner.

Slew on the tapped nets
~~~~~~~~~~~~~~~~~~~~~~~

A tap adds its branch's wire and a spare's input to a driver that release
1.3 sized without them, and the stage does not look at the driver's
strength. On ``rel-1.4``'s changed layout, sign-off's ``electrical`` check
reads ``spare_12_nand/B`` at 0.85 ns against the 0.87 ns limit at the slow
corner, in both modes: the least slew margin of the layout, where release
1.3's was ``u_l0_bank[0].u_macro/A_DIN[51]`` at 0.5425 of 0.5952 ns. An
OpenROAD session on each layout's slow extraction (``func``, slow Liberty,
the stage's ``parasitics/6_final/slow.spef``) gives the tapped nets' slew,
in ns:

.. list-table::
   :header-rows: 1

   * - Net, driver
     - Release 1.3
     - Release 1.4
   * - ``_41839_``, ``sg13g2_nand4_1`` (branch to ``spare_12_nand/B``)
     - 0.301
     - 0.866
   * - ``_41836_``, ``sg13g2_a21oi_1`` (to ``spare_12_nor/A``)
     - 0.133
     - 0.601
   * - ``net11910``, ``sg13g2_buf_1`` (to ``spare_13_and_or_invert/A1``)
     - 0.292
     - 0.684

The check passes, and the paths through these nets keep their slack (the
layout's worst setup and hold paths are release 1.3's), but the margin on
``_41839_`` is 4 to 20 ps. A later change should tap a net whose driver is
strong enough or whose spare is close, and the stage should report each
tapped net's slew before and after; neither was done for this release.

Power
-----

Sign-off's power on the workload, typical corner, in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - ``rel-1.3``
     - ``dev-1.4``
   * - Total
     - 33.057
     - 33.059
   * - Internal
     - 24.706
     - 24.706
   * - Switching
     - 8.336
     - 8.338
   * - Leakage
     - 0.0154
     - 0.0154
   * - Clock
     - 8.927
     - 8.928
   * - Sequential
     - 8.447
     - 8.447
   * - Combinational
     - 4.860
     - 4.860
   * - SRAMs
     - 10.823
     - 10.823

The spare subtree switches only while the gate's enable is high, which the
bench's runs reach under the core reset, so ``make power-report`` gives the
unused spares with their clock subtree 0.0070 mW on the workload, 0.0071 mW
idle and 0.0070 mW in bursts at the typical corner (0.0064 slow, 0.0085
fast), as on release 1.3. The spares in use count with ``u_regs``, whose
logic they serve. ``make power-ratio``: idle 6.14%, bursts 33.39% of full
load (22.587 mW of standard cells); ``make power-report``: 33.48 mW.
``make gated-flops``: 5,919 of 5,946 flops behind clock gates (99.5%), the
flag's flop counted.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel-1.3``
     - ``dev-1.4``
   * - Setup, ``func`` / ``shift``, slow corner
     - +0.124 / +2.522 ns
     - +0.124 / +2.522 ns
   * - Hold, slow / typical / fast
     - +0.063 / +0.057 / +0.049 ns
     - +0.063 / +0.057 / +0.049 ns
   * - Port skew, clock-pin slew at typical
     - 0.286 ns, 103.0 ps
     - 0.286 ns, 103.0 ps
   * - Power on the workload (sign-off / report)
     - 33.06 / 33.48 mW
     - 33.06 / 33.48 mW
   * - Idle, bursts
     - 6.14%, 33.39%
     - 6.14%, 33.39%
   * - Static IR drop, VDD / VSS
     - 0.260 / 0.254%
     - 0.260 / 0.254%
   * - Cells, standard-cell area
     - 60,152, 902,706 um2
     - 60,152, 902,706 um2
   * - Signal wire, vias
     - 3,514,059 um, 376,381
     - 3,518,196 um, 376,592
   * - Metal2 / Metal3 / Metal4 / Metal5 wire
     - 978,825 / 1,549,626 / 488,661 / 496,946 um
     - 981,404 / 1,551,185 / 488,661 / 496,946 um
   * - Synthesised cells, registers
     - 52,123, 5,945
     - 52,220, 5,946
   * - Frame cycles, 384x640 grid
     - 30,157, 260,023
     - 30,157, 260,023
   * - Lines, branches, mutants (all / control)
     - 99.2%, 98.9%, 96.7% / 90%
     - 99.2%, 98.9%, 96.7% / 90%
   * - DRC, LVS
     - 0 of 862 rules, 190,864 instances
     - 0, clean
   * - LEF
     -
     - byte for byte release 1.3's

The ABC mapping of the patched RTL differs from release 1.3's by 97
synthesised cells; the final netlist is release 1.3's with the spares rewired,
and ``equiv`` proves it equal to the patched synthesis.

Sign-off of the change
----------------------

``signoff/ipm_eco.toml`` includes the locked limits and the settings shared
with release 1.3 (``signoff/ipm.common.toml``), not ``signoff/ipm.toml``,
whose design file and ``[[rebuilt]]`` name the unpatched sources and release
1.3's views. It names ``eco/design.json`` (the patched copy), the patched
synthesis as ``files.synth``, ``[frozen]`` against release 1.3's final
database with ports, clock tree, placement, base layers, pins, pin order and
outline kept and Via3 to TopMetal2 held as ``layers``, and the changed
layout's views under ``eco/views/`` as ``[[rebuilt]]``.

The development pass ``dev-1.4`` ran ``make eco-signoff`` on a copy of
``rel-1.3``'s final database (``ECO_BASE`` a folder holding copies of its
``6_final``, ``3_place`` and ``2_floorplan`` files), from the synthesis of
the patch through the stage, the views, the whole run, ``make eco-own`` and
``make eco-masks``, with 4 threads for the stage. The whole run gave 30
passed and failed only ``rebuilt`` ("there is no file eco/views/ipm.lef")
and ``record`` ("runs/signoff.csv has no row for ipm_eco"), since the
change's views and figures were not committed yet. Every own script passed
on the changed layout (``make eco-own``: grid cycles 260,023, x-check,
operand check, gated flops, power ratio, power report, scan flush with 8
chains of at most 789 flops, final floorplan at 57.97%, feed points, clock
budget, views check with 144 of 144 model timings within tolerance, starting
utilization 52.20%), and ``make eco-masks`` passed with the five layers
above. Its final database and DEF equal those of the stage's earlier run on
the same change (``dev-1.4d``) byte for byte.

Development runs
----------------

* ``dev-1.4a``: the first mapping, the event straight into
  ``spare_12_flop_0``, routed by ``make eco-metal`` on Metal2 to Metal5.
  ``equiv``, ``rtl``, ``gatesim``, ``power`` and ``ir`` passed; hold missed by
  1.218 ns into the flag, the gate enable broke the antenna rule (506.8
  against 200 on Metal3), two taps took buffers over the fanout limit of 8
  (``net14197`` 10, ``net11912`` 9), and ``[frozen]`` found Via3 to Metal5
  changed.
* ``dev-1.4b``: eight delay gates in clusters 12 and 8, taps moved to
  ``net14198`` and ``net11910``: hold -0.148 ns (slow) and -0.057 ns (fast),
  fanout met, antenna as before.
* ``dev-1.4c``: the ninth delay gate, through an early form of ``make
  eco-low``; the scratch route left seven markers, among them a short at
  ``spare_12_flop_0/Q`` under a held Metal2 clock wire.
* ``dev-1.4d``: the flag moved to ``spare_12_flop_1``: the stage's scratch
  route clean after moving one Metal1-to-Metal3 net, and every check of the
  whole run but ``rebuilt``, ``record``, ``coverage`` and ``mutants`` (not
  asked for) passed, DRC and LVS included.
* ``dev-1.4``: the development pass above.

Release 1.0 rebuilt
-------------------

``rebuild-1.0`` is a fresh clone of 82ff3c4 with a new, empty build folder
and one ``make signoff`` at the 4 threads that its configuration pins. It
gave ``SIGNOFF PASS ipm: 31 passed`` with ``record`` 18 of 18 and
``rebuilt`` 15 of 15, and every own script of that commit passed. All 15
committed views of release 1.0 equal the rebuilt ones byte for byte, and all
16 figures of its ``runs/signoff.csv`` equal the rebuild's exactly: setup
+0.122 ns, hold +0.022 ns (fast), 58,570 placed cells, 879,812 um2, 33.06 mW,
IR 0.219%. ``rel-1.0``'s own build folder is not kept on this machine, so its
databases could not be compared; where ``rebuild-1.1`` could, only the
checkout path in the synthesised netlist's source attributes and the dates
inside the GDS differed.

The release builds
------------------

``rel-1.4a`` is a fresh clone of 8943c57 with a new, empty build folder:
``make views eco-synth eco-views`` at the 8 threads that the configuration
pins. Its release 1.3 placement and final database equal ``rel-1.3``'s byte
for byte (MD5 beginning ``067dc3c90974`` for ``6_final.odb``), and the
committed views of release 1.3 equal its rebuilt ones. Its changed layout
and views equal ``dev-1.4``'s, built with 4 threads, byte for byte (MD5
beginning ``f4e847f7835b`` for ``6_final.odb``). The changed layout's views
were committed as b8df44c; then, on that build:

* ``signoff run signoff/ipm.toml --record``: SIGNOFF PASS ipm, 30 passed;
  the ipm rows of ``runs/signoff.csv`` came out unchanged.
* ``signoff run signoff/ipm_eco.toml --record``: SIGNOFF PASS ipm_eco, 31
  passed, ``rebuilt`` 16 of 16, ``frozen`` 15 of 15, DRC and LVS passed; its
  16 figures were committed as 5daf13b.
* ``signoff run signoff/ipm_eco.toml --release`` (started before 5daf13b):
  31 passed, and ``record`` failed because ``runs/signoff.csv`` had no
  ipm_eco rows yet. The ``--release`` DRC left out the kit's extra rules, as
  it does above 10,000 cells; the whole runs ran them.

``rel-1.4``, the release build, is a second fresh clone with another empty
build folder, of e090e0b: 5daf13b with the README, ``doc/integration.rst``
and this record brought up to date, and no other file changed. It ran one
``make signoff`` at the 8 threads that the configuration pins (2 h 50 min,
with other runs beside it) and then ``signoff run signoff/ipm_eco.toml
--release``:

* ``make signoff`` exited 0. The whole ``ipm`` run gave ``SIGNOFF PASS ipm:
  31 passed`` with ``record`` 18 of 18 and ``rebuilt`` 16 of 16, and every
  own script passed on release 1.3's layout. Its final database equals
  ``rel-1.3``'s byte for byte (MD5 beginning ``067dc3c90974``).
* The change then ran in the same ``make signoff``: the whole ``ipm_eco``
  run gave ``SIGNOFF PASS ipm_eco: 32 passed`` (not applicable: ``levels``,
  ``faults``) with ``rebuilt`` 16 of 16, ``frozen`` 15 of 15 and ``record``
  18 of 18; ``make eco-own`` passed every own script on the changed layout,
  and ``make eco-masks`` found 5 of 34 layers changed, none of them held.
  The changed layout's database, DEF and netlist equal ``rel-1.4a``'s and
  ``dev-1.4``'s byte for byte (MD5 beginning ``f4e847f7835b`` for
  ``6_final.odb``).
* ``signoff run signoff/ipm_eco.toml --release``: ``SIGNOFF PASS ipm_eco:
  32 passed``. Its DRC left out the kit's extra rules, as it does above
  10,000 cells; the whole run ran them.

Every figure of both whole runs equals the ``--record`` runs on
``rel-1.4a``; only the bench's wall-clock time and the build paths in the
reports differ. Release 1.4 is e090e0b, signed off by ``rel-1.4``.

Afterwards, on the same build: ``make eco-timing`` passed, and every slack
of its six sessions, the paths through the flag's nets included, equals
``dev-1.4``'s in the table of new paths above; ``signoff run signoff/ipm.toml
--release`` on release 1.3's layout gave ``SIGNOFF PASS ipm: 31 passed``.

After the release, 7bb04e5 moved the loading, the editing procedures and
the cell check that ``flow/scripts/eco_metal.tcl`` and
``flow/scripts/eco_low.tcl`` both repeated into ``flow/scripts/eco_edit.tcl``,
and made ``make eco-layout`` follow the content of its inputs. On
``rel-1.4a``'s release 1.3 database (``share-1.4``), ``make eco-layout`` at
4 threads wrote a database, DEF and netlist equal byte for byte to
``rel-1.4``'s, and ``make eco-metal`` with ``runs/metal-eco-trial.tcl``
at 3 threads wrote the same files with the scripts before and after the
move. A change file that resizes a spare and one that changes no connection
each stopped the stage.

Not run
-------

* A spare flop's ``Q`` under a held clock wire (``spare_12_flop_0``) can only
  be reached by moving that wire, which the stage refuses; no trial was made.
* No change to the mapping for the slew on the tapped nets (above); the
  stage does not report a tapped net's slew.
