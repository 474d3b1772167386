Release 1.5
===========

Release 1.5 mends three defects of release 1.4 in the RTL and lays the
block out again. ``STATUS.WITHDRAWN``, which release 1.4 added on spare
cells, is now part of the RTL. Runs are named as in ``runs/README.rst``.

The defects
-----------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
   * - Sources of 996 to 1023 rows: every cell that reads a row from about
       994 on takes the border value, and ``WINDOW`` sets
     - ``window_limit = window_low + 30`` in 10 bits wraps past row 1023,
       so ``window_high`` is cut to the wrapped value and the row issues at
       once
     - the limit is 11 bits wide (``ipm_projection_window``)
   * - After ``rst_n``, a frame can run with a set that was never committed
     - the frame set's gates open under the step reset and load the shadow
       set, which stays when the clear synchronizer releases one edge before
       the step synchronizer; ``s_axil_rdata`` keeps the last read value the
       same way after ``axil_rst_n``
     - both load zeros while the step reset is asserted (``ipm_regs``)
   * - ``s_axil_rvalid`` and ``s_axil_bvalid`` stay high after
       ``axil_rst_n`` falls
     - both were gated with the step reset alone, which asserts two
       ``axil_clk`` edges after the fall
     - both are gated with the clear reset too (``ipm_regs``)

These are the only registers that a clear reset clears and a step reset
loads: the frame set's ten groups and ``s_axil_rdata``. Every other flop
with an asynchronous clear has no gate that the step reset opens, and the
step resets are used only in ``ipm_regs``. The other row sums of the window
unit and the pixel input were read for the same wrap: a source row plus one
is guarded by a comparison with the last row, the global rows are 16 bits
wide and wrap with the ring on purpose, and the input's ``line + 2`` wraps
only after the last line of a 1023-row frame, where the comparison that it
feeds is false either way. The 2x2 mean's 10-bit total reaches 1022 at
most.

The flag's clock gate takes ``scan_en`` like every other gate, since its flop
now joins a scan chain.

Seen failing
------------

Each new test was run on release 1.4's RTL (release 1.3's sources with the
withdrawn patch) and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.4's RTL
     - Mended RTL
   * - ``+test=directed``, cases ``rows_996`` and ``rows_1001``
     - ``BENCH FAIL: rows_996 output frame 0 row 6 beat 0 (expect.hex entry
       13): expected ... 6f57db3e, got ... b1b1b1b1``, and the same at row 6
       of ``rows_1001``
     - both pass with ``STATUS`` 0x00010000 (``WINDOW`` clear)
   * - ``+test=resets``, seeds 1 and 2, AXI4-Lite reset with both responses
       waiting
     - ``BENCH FAIL: an AXI4-Lite response is valid just after axil_rst_n
       fell (bvalid 1 rvalid 1)``
     - pass, 19 resets checked
   * - ``make reset-order``
     - three misses: the frame set holds ``ENABLE`` 1, ``BORDER`` 0xaa and
       width 8; the frame without ``COMMIT`` gave 8 beats; ``s_axil_rdata``
       is 0x00010000 before the first read
     - ``RESET_ORDER PASS``

The tall cases take their expected beats from ``model/gen_tall_rows.py``
(``tb/tall_rows``), which ``make vectors-check`` compares with the model, and
build the noise frame in the bench with the generator's hash. The
directed run takes about 8.5 s more, and all twelve runs of the bench took
27.7 s together.

Not seen failing on its own: the ``STATUS`` check of the tall cases (the
beat comparison fails first on release 1.4's RTL) and the per-sample check
of the responses while ``axil_rst_n`` is low (the check just after the fall
fires first). ``make reset-order`` compares beat counts, not pixel values,
and reads the frame set inside the design, so it runs on the RTL alone.

The layout
----------

The flow is release 1.3's, with three changes that the runs below found. Each
run is a full build at 8 threads; ``dev-1.5c`` and ``dev-1.5d`` repeated the
placement and tree of the run before them byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - What happened
     - Change
   * - ``dev-1.5a``
     - stopped by hand in placement: the flag's clock gate had its scan
       enable tied low, as on the spare flop, and its flop now joins a chain
     - the gate takes ``scan_en`` (b0145cd)
   * - ``dev-1.5b``
     - global route -0.435 ns against the floor of -0.4 ns, on
       ``u_projection.u_scale.row_scale[62]``. One net of that path,
       ``_15528_``, has three pins within 7 um but 172 global-route guides up
       to Metal5 and back, read as 0.083 pF and 0.45 ns. No other net under
       30 um of span has over 60 guides.
     - the floor is -0.5 ns
   * - ``dev-1.5c``
     - routed with 0 markers at +0.049 ns on the extraction, +0.043 ns after
       both ECO rounds; but the die grew to 2654.40 by 1769.04 um, because
       the floorplan solved it from the larger netlist (234 row pairs)
     - ``DIE_HALF_ROWS`` = 233 holds release 1.0's outline (641b412)
   * - ``dev-1.5d``
     - 52.30% utilization, global route -0.165 ns, routed -0.001 ns, and
       both ECO rounds ended at -0.009 ns on ``row_scale[62]``, whose launch
       from ``u_scale.larger_sign`` is clocked 0.5 ns later (3.116 against
       2.619 ns at the slow corner). Sizing gains nothing there.
     - the ECO delays the capture clock of such an endpoint with an
       ``sg13g2_buf_1`` where the flop has 0.3 ns of hold at D and of setup
       behind Q (4a926ce)
   * - ``dev-1.5e``
     - ``row_scale[62]`` from -0.001 to +0.103 ns in the first ECO round,
       +0.048 ns after the second; the whole sign-off run failed ``clocks``
       alone: five register clock pins of ``u_projection.u_datapath`` at
       191.69 ps at the typical corner, over 150 ps, behind a leaf
       ``sg13g2_buf_4`` 250 um away
     - the ECO raises a buffer that drives a register clock pin over 0.2 ns
       at the slow corner to ``sg13g2_buf_8`` (c77d6e1)

The scale unit's RTL is unchanged, but its synthesis is not: on the path into
``row_scale[62]``, the netlist of the mended RTL has 0.577 ns of slack
without wires and with ideal clocks, and release 1.3's netlist 0.924 ns.
ABC maps the flat design as a whole, so logic added elsewhere moves it. This
is why the scale unit, and not the pyramid's copied gates, limits setup now.

The builds
----------

``dev-1.5f`` is the layout of c77d6e1, built in the development folder from
``dev-1.5e``'s routed database with both ECO rounds, the finish and the views
run again. Its views were committed as ca3d4bd. On that build, at 6 jobs
each and side by side:

* ``signoff run signoff/ipm.toml --record``: ``SIGNOFF PASS ipm: 30 passed`` (not applicable: ``frozen``, ``levels``, ``faults``, ``record``), with DRC over 862 KLayout rules, the kit's extra rules included, and 0 violations; its figures are the committed ``runs/signoff.csv`` and equal the ``--release`` run's.
* ``signoff run signoff/ipm.toml --release``: ``SIGNOFF PASS ipm: 31 passed`` (not applicable: ``frozen``, ``levels``, ``faults``). Its DRC ran 590 KLayout rules, without the kit's extra rules as it does above 10,000 cells, with 0 violations, and LVS compared 191,218 instances, 61,043 nets and 184 ports clean. It started beside
  the ``--record`` run, so its ``record`` check read ``runs/signoff.csv`` as
  it stood then, with ``dev-1.5e``'s figures or ``dev-1.5f``'s, which lie
  within 2% of each other.
* The own scripts of ``make signoff`` (``make -k OWN_STAGE=final
  grid-cycles x-check operand-check gated-flops power-ratio power-report
  scan-flush utilization final-floorplan ir-sources clock-budget
  views-check`` at 4 threads): every one passed.

``rebuild-1.5e`` is a fresh clone of 641b412 with an empty build folder,
brought to 4a926ce before its ECO stage, whose one flow change that is. Its
placement, tree, second ECO database and final database equal
``dev-1.5e``'s byte for byte, and its 16 views equal those committed from
``dev-1.5e`` (31ce937). No
fresh clone of c77d6e1 was built; ``dev-1.5f`` differs from ``dev-1.5e``
only from the first ECO round on.

.. list-table:: Release 1.4 (``rel-1.4``) against release 1.5 (``dev-1.5f``)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Setup, ``func``, slow corner
     - +0.124 ns
     - +0.048 ns
   * - Hold, worst
     - +0.049 ns (fast)
     - +0.037 ns (typical corner)
   * - Port skew
     - 0.286 ns
     - 0.337 ns
   * - Clock-pin slew, typical
     - 103.0 ps
     - 121.4 ps
   * - Power on the workload, sign-off
     - 33.06 mW
     - 32.95 mW
   * - Idle and 25% bursts, share of full load
     - 6.14% and 33.39%
     - 5.90% and 33.12%
   * - Placed cells
     - 60,152
     - 60,692
   * - Standard-cell area
     - 902,706 um2
     - 906,278 um2

Still open
----------

* Setup is +0.048 ns at the slow corner, against release 1.4's +0.124 ns.
  The paths into ``u_projection.u_scale.row_scale`` and the numerators
  launch later in the tree than they capture (0.5 ns on ``row_scale[62]``,
  1.3 ns on ``numerator_b[63]`` in ``dev-1.5c``), and the scale unit's
  synthesis lost 0.35 ns on its worst path to ABC's mapping of the flat
  netlist. Beyond the ECO's capture-clock step, which lifts only endpoints
  below 0 ns, neither cause was worked on.
* The bound of a 96x160 grid with every cell in the shared banks is 35,040
  cycles, above 33,000 (design review case 46). The testbench frames meet
  33,000; no frame of that kind is in the bench.
* The new checks not seen failing on their own, and the limits of ``make
  reset-order``, listed under Seen failing.
* The statement that a row of 16 cells or more adds only its two cycles is
  derived for cells of one cycle. For rows of two-cycle and mixed cells it
  rests on probe runs outside the project's bench.
* The ``commit_phase`` run accepts either outcome of a copy edge on the
  edge that asserts the AXI4-Lite step reset, which the interface now says
  copies, so that rule is not checked.
* The tall cases' expected beats live in ``tb/tall_rows``, because
  ``tests/cases`` is locked.
* Kept from release 1.3: mutants 23, 96 and 106 (caught only by ``make
  formal-rules``), the lumped clock-pin capacitance of the timing models,
  and the ``--release`` DRC without the kit's extra rules.
