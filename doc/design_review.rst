Design review
=============

The plan was reviewed against the requirements by reading alone, for
failures in ordinary operation, at limits, on errors and at mode changes, and
against its budgets. A second reading added cases 11 to 15, the work
on release 1.1 added cases 16 and 17, the reading of release 1.1 and of
the plan for release 1.2 added cases 18 to 26, and the reading of release
1.2 and of the plan for release 1.3 added cases 27 to 35, the plan for
release 1.4 added cases 36 to 41, and its release build case 42. Cases 36
to 42 concern release 1.4's metal-only change, whose files run at 3c74896.
Cases 43
to 46 come from the reading of release 1.4's function and its plan, and
their fixes are in the RTL of release 1.5. Case 47 comes from a layer-by-layer
antenna check of release 1.5's GDS, and its fix is in the flow of release 1.6. Each row gives the
failing case, its severity, the fix now in :doc:`plan`, and the test or run
that covers it. Bench runs are named by their plusargs and test vectors by
their folder under ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A registered stall took effect one edge late, so the cell that lost
       its bank to a full builder queue was dropped.
     - high
     - One-entry replay register drives the lost access two edges later,
       with G0 and the projection held for exactly one cycle.
     - ``test=workload`` and ``test=backpressure`` (input at full rate
       against reads, so builder queues fill and force banks); Murphi model
       of the gather
   * - 2
     - The throughput budget left out pitch and the input rate. At +3
       degrees a fixed source region needed 144 rows and 36,864 cycles.
     - high
     - Frames stream back to back through one ring, row turnaround is two
       cycles from 16 cells a row, and the source region is cropped to at
       most 120 rows.
     - ``test=workload`` prints ``FIGURE frame_cycles`` over -3, 0 and +3
       degrees
   * - 3
     - Needs were published only after a row's wait ended, so a first row
       that needs rows beyond 32 waited forever.
     - high
     - The first row's end cells are evaluated before its cells, and
       ``band_keep`` follows the oldest row in flight.
     - ``test=directed`` (``r3_first_rows``)
   * - 4
     - An AXI4-Lite reset alone, or a mid-frame write of a frame parameter,
       changed the running frame.
     - high
     - Every frame parameter has a shadow and a per-frame copy; an
       AXI4-Lite reset clears only the shadow set and the pending mark.
     - ``test=regs``, ``test=resets``
   * - 5
     - A short input frame left the last output rows waiting for rows that
       never came.
     - high
     - ``tuser`` ends the frame's input; missing rows count as outside and
       set ``STATUS.FRAME_ERROR``; bad lines are padded or cut.
     - ``test=malformed``
   * - 6
     - A window that fitted each level's ring still deadlocked across
       levels (level 0 rows 100 to 111 with level 3 row 16).
     - high
     - The window is measured in level 0 rows over every level and cut to
       the ring.
     - ``test=directed`` (``r6_cross_level``); Murphi model of the band
   * - 7
     - End cells did not bound the rows when W changed sign inside a row.
     - high
     - An end cell with W not positive widens the window to the whole
       frame, and every cell is checked against its row's window.
     - ``test=directed`` (``r7_sign_change``)
   * - 8
     - The 2:1 crossing lost single-cycle events, and an asynchronous reset
       could tear the copy.
     - medium
     - Pending mark, counts and flags live on ``clk``; writes reach the
       core as a one-cycle strobe; crossing flops use the step reset.
     - ``test=commit_phase``, ``test=resets``
   * - 9
     - SRAM pin channels and the shared strip's gap were too narrow for the
       216 nets at each mouth.
     - high
     - 100 um channels, a 120 um gap, soft blockages over the mouths.
     - Early global route of the floorplan (``runs/``)
   * - 10
     - The die was sized without scan flops and the 512 capture flops.
     - medium
     - Core sized at 52% after scan replacement; capture registers gated.
     - ``make utilization`` on the first floorplan
   * - 11
     - Coarse quads at the bottom of a frame whose height is not a multiple
       of 8 needed rows that the frame never completes.
     - high
     - Level L of a frame has ``SRC_ROWS >> L`` rows, and quad rows are
       clamped to the last one; frames start on multiples of 8.
     - ``test=directed`` (``src_rows_116``)
   * - 12
     - Writing the next matrix while a commit was pending gave the next
       frame a mixed matrix.
     - high
     - Any shadow write withdraws the pending mark on the edge that changes
       the register.
     - ``test=regs``
   * - 13
     - Crossing flops reset synchronously from a reset that asserts
       asynchronously could be cleared in part during a copy.
     - medium
     - Each domain's step reset passes through two flops without clear and
       resets the crossing flops and their logic.
     - ``test=resets``
   * - 14
     - Rounded coordinates are not monotonic along a row, so end cells
       could miss a row that an inner cell needs, and the result depended
       on input timing.
     - high
     - The end cells' y range is widened by half a pixel and their levels
       by one sixteenth; every cell is checked against its row's window,
       not against the rows present.
     - ``test=directed`` (``roll``); sampled bound in ``model/test_model.py``
   * - 15
     - A short frame let a third frame's parameters overwrite the waiting
       frame's set.
     - high
     - A frame's first beat is accepted only when the waiting set is free;
       the held beat's ``tuser`` still ends the frame before it.
     - ``test=directed`` (``third_frame``)
   * - 16
     - The chip makes ``axil_clk`` by dividing ``clk`` in a flop, whose
       clock-to-output alone moves by more than the 0.052 ns that release
       1.0 allowed ``axil_clk`` to lag ``clk``, so no chip tree could hold
       the read data's hold at every corner.
     - high
     - The constraints give every transfer between the two clocks 0.3 ns
       more uncertainty for setup and hold, and hold repair puts delay on
       the short transfers, so ``axil_clk`` may arrive from 0.3 ns before
       to 0.3 ns after ``clk``.
     - ``signoff`` (slack in both modes at every corner);
       ``make clock-budget`` (window left at each corner)
   * - 17
     - A fix after tape-out needed new cells, so it could not be made in
       metal alone.
     - medium
     - 58 clusters of spare gates and scan flops, inputs tied, fixed in
       place before global placement within about 150 um of every logic
       cell, listed in ``views/ipm_spares.csv``.
     - ``signoff`` (every check, the list as a rebuilt view);
       ``make final-floorplan`` (spare flops off the chains);
       ``make eco-metal`` and ``signoff/ipm_metal_eco.toml`` (trial
       change)
   * - 18
     - The 116 spare flops took ``clk`` through a free-running buffer and
       subtree, which switched at every edge and drew 2.2 mW at every load,
       so idle power reached 13.8% and 25% bursts 38.9% of full load.
     - medium
     - The spare flops take ``clk`` through ``spare_clock_gate``, a
       ``sg13g2_slgcp_1`` whose enable comes from a flop on the free clock
       with its D tied low. A metal-only change moves that tie to turn the
       spare clock on.
     - ``make power-report`` (spares row at most 0.05 mW);
       ``make gated-flops`` and ``make final-floorplan`` (spare gate, each
       seen failing on a bypassing flop and on an enable held high)
   * - 19
     - Setup margin fell to +0.064 ns on clock-gate enables. The constraints
       stated no slew limit, so a ``sg13g2_a221oi_1`` drove 71 fF at
       1.43 ns; the flow's wire estimate was 0.38 ns optimistic; and the
       tree builder moved unit gates up to 470 um away from their enable
       logic.
     - medium
     - A 0.87 ns slew limit in both modes, and wire and layer RC calibrated
       on the routed extraction. Holding the gates in place and a wider
       repair margin before routing were tried and left out. The +0.10 ns
       asked of release 1.2 was not reached (+0.002 ns) and stays open in
       ``signoff/pending``.
     - ``signoff`` (setup and electrical); ``make rc-calibrate``; the
       attempts in ``runs/release-1.2.rst``
   * - 20
     - The metal-only trial ran on a development layout with one inverter
       and no spare flop, and ``[frozen]`` counted one rerouted net that
       was never named.
     - low
     - The trial runs on the release layout, uses a spare flop inside
       ``clk`` and turns the spare clock on, and every net that
       ``[frozen]`` counts is named.
     - ``runs/metal-eco-trial.rst`` (``make eco-metal``,
       ``make eco-metal-timing``, ``signoff/ipm_metal_eco.toml``)
   * - 21
     - No single ``make signoff`` built release 1.1 from an empty folder,
       because a flow script changed while the build ran.
     - low
     - Release 1.2 is built twice from empty folders, the second time from
       the release commit itself.
     - the second clean build (``rel-1.2`` in ``runs/README.rst``)
   * - 22
     - A tie cell on the spare gate's enable is a constant to the timer,
       which then leaves the 116 spare flops unclocked in both modes.
     - high
     - The enable comes from a flop whose D is tied low, which the timer
       does not treat as a constant.
     - the flow's ``check_setup`` at every stage; ``signoff``
       (``constrained``, ``clocks``)
   * - 23
     - The first clean build of a release carries the previous release's
       views and records, so it cannot pass ``rebuilt`` and ``record``.
     - low
     - The views and records of the first build are committed, and a
       second clean build of that commit is the release build.
     - the second clean build (``rel-1.2``)
   * - 24
     - A slew limit on clock paths alone would not be checked by sign-off.
     - low
     - The limit is set on the whole design, so clock pins are held to the
       same 0.87 ns as data pins, and the clock tree is further held to
       sign-off's own clock-pin slew limit.
     - ``signoff`` (``electrical``, ``clocks``)
   * - 25
     - The power targets of release 1.2 rested on the spare subtree's share
       of the 1.1 clock power, which had been assigned by reasoning.
     - low
     - The subtree was measured on the 1.1 layout before the release
       build: 1.616 mW in its buffers and 0.583 mW in the spare flops' clock
       pins at every load, which leaves idle at 5.5% of full load.
     - the measurement in ``runs/release-1.2.rst``
   * - 26
     - A trial change that retimes a bit through a ``clk`` spare flop into
       an ``axil_clk`` register or port has about 0.07 ns of budget.
     - low
     - The trial stays inside ``clk``, between two ``clk`` registers.
     - ``make eco-metal-timing`` on the trial (both modes, every corner)
   * - 27
     - A unit gate's clock pin sits near the root while the registers that
       launch its enable sit behind its subtree and a stage gate, so every
       unit-gate enable lost about 2 ns of the period (``u_pyramid_gate``
       +0.002 ns on release 1.2).
     - high
     - A unit gate whose sinks span over 1000 um is copied for each
       cluster of its sinks and each copy hangs on the free tree at its
       cluster (seven copies).
     - ``make gate-table`` on ``rel-1.2`` and ``dev-1.3c`` (enables of the
       projection copies from 2.9 ns to 0.7 to 0.9 ns after their gates);
       ``signoff`` on ``dev-1.3c`` (+0.124 ns)
   * - 28
     - The ECO stopped as soon as slack was positive, and the long wire from
       ``u_pyramid_gate``'s enable driver to the moved gate was left
       unbuffered.
     - medium
     - The ECO exits only above its 0.15 ns setup and 0.05 ns hold margins,
       and far gate enables take a ``sg13g2_buf_8`` beside their driver.
     - ``dev-1.3c``: routed -0.098 ns, +0.125 ns after the first ECO round
   * - 29
     - Detailed routing lost setup that nobody had read, such as the 0.1 ns
       of ``dev-1.2c``.
     - medium
     - ``make route-loss`` splits the loss by net. Coupling on long channel
       wires leads it, double spacing on enable nets stopped the global
       router (GRT-0183), and the ECO on the extraction repairs it.
     - ``make route-loss`` on ``rel-1.2`` and ``dev-1.3c``; ``dev-1.3d``
   * - 30
     - Release 1.1 was never rebuilt from its commit, and the parasitics
       calibration was checked for setup at the slow corner only.
     - low
     - Release 1.1 was rebuilt from an empty folder, and ``make
       rc-calibrate RC_CHECK=hold`` compares hold at the fast corner.
     - ``rebuild-1.1`` (byte for byte ``rel-1.1``); the hold comparison on
       ``rel-1.2`` and ``dev-1.3c`` in ``runs/release-1.3.rst``
   * - 31
     - A remedy first routed and signed off in the release build can fail
       there, as ``dev-1.2b`` failed port skew only in sign-off, and a flow
       fix found then restarts both release builds.
     - medium
     - The chosen flow is taken through routing, both ECO rounds, a whole
       sign-off run and every own script on a development build first.
     - ``dev-1.3c`` (every check but the release records passed)
   * - 32
     - A copy hung late in the tree captures enable changes from registers
       behind earlier copies, and hold repair with a setup margin of 0 hands
       the setup back.
     - medium
     - Hold repair at the tree and in the ECO keeps setup above 0.1 ns, and
       the per-gate table reads hold at the fast corner for every copy.
     - ``make gate-table`` on ``dev-1.3c`` (unit gates and copies hold by
       0.595 ns or more)
   * - 33
     - Copies put gates and buffers on the free clock, and ``make
       power-ratio`` failed only above 15% and 40%.
     - medium
     - ``make power-ratio`` fails above 7% and 35%, ``make power-report``
       above 34.0 mW, and clusters under 128 registers are not copied.
     - ``dev-1.3``: 21 copies failed at 8.13% idle; ``dev-1.3c``: 6.14%,
       33.39% and 33.48 mW; the limits seen failing on ``rel-1.1``
   * - 34
     - Copies named after their gate (``u_projection_gate_1``) are no unit
       to the power report's rule, which stops it.
     - low
     - Copies are named inside the unit, ``u_<unit>_gate.u_clone_<n>``.
     - ``make power-report`` on ``dev-1.3``, the first build with copies,
       and on ``dev-1.3c``
   * - 35
     - The metal-only trial run without ``-D base=`` and ``-D layout=``
       compares the release layout with itself.
     - low
     - The trial's run names the release build as base and the trial's own
       folder as layout.
     - ``trial-1.3``: ``-D base=`` ``rel-1.3a``'s build and ``-D layout=``
       the trial's folder, 12 rerouted nets equal to the 12 that the stage
       cleared, each named in ``runs/metal-eco-trial.rst``
   * - 36
     - The locked bench fails on the patched RTL: ``regs`` withdraws commits
       in ``withdraw_each``, which sets bit 7, and "STATUS after CLEAR"
       expects every bit outside 0x70 to survive ``CLEAR``.
     - high
     - The change's configuration runs the patched bench, whose ``STATUS``
       compare covers bit 7; the locked bench stays and runs on the base
       configuration.
     - the locked bench on the patched RTL, seen failing ``regs`` once; the
       base and change bench runs of ``dev-1.4`` and of the release build
       ``rel-1.4``, and CI (``bench`` and ``eco-bench``)
   * - 37
     - The bench already lists twelve runs, the most a bench may have, so a
       thirteenth run for the flag fails ``design``.
     - medium
     - The flag's cases go into ``regs``, ``commit_phase`` and ``resets`` of
       the patched bench.
     - ``design`` and ``bench`` on ``signoff/ipm_eco.toml`` (12 runs); the
       patched bench seen failing four runs on the release 1.3 RTL
   * - 38
     - ``make gated-flops`` and ``make final-floorplan`` require the spare
       gate's enable from a spare flop with its ``D`` tied low, and an
       enable through that flop opens the gate one edge late.
     - medium
     - Both take a named enable (``SPARE_GATE_ENABLE``); the change drives
       the gate from the flag's update condition directly.
     - the named check seen failing on the base, on a tie-high and on the
       enable flop; ``make eco-own`` and gate simulation on ``dev-1.4``
   * - 39
     - Two configurations would share ``views/`` and ``design.json``:
       including ``ipm.toml`` inherits the unpatched sources and release
       1.3's views, whose spare list has every spare free.
     - medium
     - ``ipm_eco.toml`` includes the locked limits and
       ``ipm.common.toml``, with ``eco/design.json`` and ``eco/views/``.
     - the whole ``ipm_eco`` run of ``dev-1.4`` (30 passed; ``rebuilt`` and
       ``record`` awaited the committed views and figures); both whole runs
       of the release build ``rel-1.4`` (``ipm`` 31 passed, ``ipm_eco`` 32
       passed with ``rebuilt`` 16 of 16 and ``record`` 18 of 18)
   * - 40
     - The stage rerouted touched nets on Metal2 to Metal5, so ``[frozen]``
       ``layers`` on Via3 and above would fail.
     - high
     - ``make eco-low`` routes on Metal2 and Metal3 from the DEF with every
       other net held, and taps nets on their own low segments.
     - ``[frozen]`` 15 of 15 and ``make mask-diff`` (five layers) on
       ``dev-1.4`` and ``rel-1.4``, and ``[frozen]`` in ``--release`` on
       ``rel-1.4``; Via3 to Metal5 changed on ``dev-1.4a``
   * - 41
     - The spare subtree clocks its flops 2.5 ns after the register unit at
       the slow corner, so the flag's input misses hold.
     - high
     - Nine spare gates in clusters 12, 8 and 13 delay the flag's input.
     - ``dev-1.4a`` (-1.218 ns), ``dev-1.4b`` (-0.148 ns); ``dev-1.4``
       +0.165 ns at the fast corner, +0.494 ns at the slow one
   * - 42
     - A tap loads a driver of release 1.3 with a branch and a spare's input
       that it was not sized for: ``_41839_``, driven by a
       ``sg13g2_nand4_1``, goes from 0.301 to 0.866 ns of slew at the slow
       corner in a session on the stage's extraction, and sign-off reads
       ``spare_12_nand/B`` at 0.85 ns against the 0.87 ns limit.
     - medium
     - None in release 1.4, whose layout passes. A later change taps a net
       with a strong driver or a close spare, and the stage should report
       each tapped net's slew before and after.
     - sign-off's ``electrical`` check on ``rel-1.4`` (passing, 20 ps left)
       and the slew table in ``runs/release-1.4.rst``; release 1.5's layout
       has no tapped net
   * - 43
     - A source of 996 to 1023 rows whose grid reads rows from about 994 on:
       the window limit ``lo + 30`` wraps in 10 bits, so ``hi`` is cut to
       the wrapped value, the row issues at once and each of its cells takes
       the border value and raises ``WINDOW``.
     - high
     - The limit is formed one bit wider.
     - the bench's directed cases with ``SRC_ROWS`` 996 and 1001, seen
       failing on release 1.4's RTL
   * - 44
     - An asynchronous rise of ``rst_n`` releases the clear synchronizer one
       edge before the step synchronizer. The frame set, whose gates open
       under the step reset, then loads the shadow set, and the next frame
       runs with a set that was never committed. ``s_axil_rdata`` does the
       same after ``axil_rst_n``.
     - high
     - Both load zeros while the step reset is asserted, so they are 0
       whichever synchronizer releases first.
     - ``make reset-order``, which holds each first-stage flop for one
       edge in both domains and both orders, seen failing on release 1.4's
       RTL
   * - 45
     - ``s_axil_rvalid`` and ``s_axil_bvalid`` stay high after
       ``axil_rst_n`` falls until the step reset asserts, two ``axil_clk``
       edges later, against AXI4's rule for a slave in reset.
     - medium
     - Both are gated with the clear reset as well.
     - the bench's AXI4-Lite reset with both responses waiting, seen failing
       on release 1.4's RTL
   * - 46
     - A 96x160 grid with every cell in the shared banks meets each of the
       builder's derived-level accesses to those banks, 41 a source row,
       not the 154 conflicts that the budget allowed. Its bound is 35,040
       cycles a frame, above 33,000.
     - medium
     - None in the RTL. The Throughput section gives the bound, and the
       33,000-cycle figure holds for the testbench frames.
     - ``test=workload`` (``FIGURE frame_cycles``)
   * - 47
     - A gate inside an SRAM, or one that an SRAM output drives, is
       protected only by a diffusion that the metal etched so far joins it
       to. On release 1.5's layout the router joined one SRAM input's driver
       to the pin only through Metal5, so the pin's gates carried the
       macro's own wire and the route up to Metal4 unprotected: a ratio of
       226.3 against 200.
       ``check_antennas`` and ``signoff``'s antenna check read the SRAMs'
       abstracts and passed it.
     - high
     - Before global routing each SRAM input and each gate on an SRAM
       output keeps a diffusion on its net within 30 um, its tie cell or
       driver or else an added diode, through every later legalization.
     - ``make antenna-strict`` on the final GDS, seen failing on release
       1.5's layout (``rebuild-1.5f``); ``make antenna-cases``
