Hand-off views of ipm-c8
========================

This record covers the views of release 1.0. Those of release 1.1, written
without a driver on the clock ports, are recorded in ``runs/views-1.1.rst``.

The views in ``views/`` were written by ``make views`` from the final
database of ``ipm-c8`` (``6_final.odb``, SHA-256 beginning ``c1dac5692f23``)
with the checkout at cca9fdc and the ``views.tcl`` of this record. They were
built twice, in ``build/viewsmodel/ipm`` and ``build/viewsmodel/ipm2``, each
holding links to copies of the signed-off database, netlist and SPEF in
``build/viewsck/layout``. The second build ran after a comment in
``views.tcl`` was reworded, and the committed views are those of the first.
The LEF, the twelve Liberty files and the two SDC files came out byte for
byte the same, and none of them holds a date or an absolute path. The GDS, netlist and SPEF stay in the build folder. The LEF
and the SDC files are unchanged from the previous views.

Timing models
-------------

Each corner has four Liberty files with the same cell, pins and arcs. They
differ in their values only.

.. list-table::
   :header-rows: 1

   * - File
     - Read with
     - Check values on inputs
     - Clock-to-output
   * - ``ipm_<corner>.lib``
     - ``read_liberty -max``
     - nominal
     - latest arrival
   * - ``ipm_<corner>_min.lib``
     - ``read_liberty -min``
     - nominal
     - earliest arrival
   * - ``ipm_<corner>_ocv.lib``
     - ``read_liberty -max``
     - with the 5% derate
     - latest arrival
   * - ``ipm_<corner>_ocv_min.lib``
     - ``read_liberty -min``
     - with the 5% derate
     - earliest arrival

Every arc starts at the input of the ``sg13g2_buf_4`` that the constraints
put on each input port, so you time the model with ideal edges at its pins
and no driving cell. Outputs carry tables over the load, and the
specification's load is 10 fF. With on-chip variation, read the two
``_ocv`` files and apply your own derate as usual. The derate then reaches
the clock-to-output arcs, as it reached the block's own cells, while the
check values already hold the block's internal variation. Without it, read
the two nominal files. The resets keep the specification's bound, so
constrain them as ``constraints/ipm_func.sdc`` does, with ``set_max_delay
-ignore_clock_latency`` and no hold check. Timed as an ordinary recovery
check against the clock pin, their values are pessimistic by the clock
latency at the synchronizer, never optimistic.

Causes and fixes
----------------

Before this run, ``make views-check`` failed with 100 of 144 slack pairs
outside 20 ps. Each cause below was tested on models written into
``build/viewsmodel`` and timed by the same check.

Port drivers. ``views.tcl`` dropped the SDC's driving cells while it wrote
the model, and the check put ``sg13g2_buf_4`` on the model's pins instead.
The model's arcs are scalar in the input slew, so the slow edge that the
driver gives the clock root buffer was lost, and the driver in the check saw
only the pin capacitance. With the driving cells kept in the model and the
check's drivers removed, the least ``clk`` tree path in ``ipm_slow.lib``
went from 1.173 to 1.326 ns (block, 1.347 ns), and every nominal input pair
came within 20 ps. The outputs at the slow corner were then still 21 ps
optimistic. In a session of its own, setting the input and output loads to zero
changed no arrival, so the 10 fF port load is not the reason. The session
reports the same output arrivals as the model once ``write_timing_model``
has run, and 24 ps later before it (``m_axis_bev_tlast`` rise, 3.835 against
3.860 ns). The cause inside the tool was not found. ``views.tcl`` now
measures every output before and after the write and moves the tables by
the difference.

Reset bound. ``set_max_delay -ignore_clock_latency`` on ``rst_n`` and
``axil_rst_n`` became an ordinary setup value, less the clock latency at the
synchronizer, so the model was 1.35 ns (``rst_n``) and 2.76 ns
(``axil_rst_n``) optimistic at the slow corner. The arcs of both resets are
now taken from a second model written with ideal clocks, which holds the
path and the recovery time alone. The two nominal reset pairs at the slow
corner moved to +0.040 and +0.021 ns, the rest of the gap being the derate.

Derate. ``write_timing_model`` sets the derate aside while it writes, as
the OpenSTA source shows (``MakeTimingModel::saveSdc`` moves the derating
factors away). Its clock-to-output arcs are cell delays, which the check's
derate reaches, and those pairs agreed with the derate as well as without
it. Its setup and hold values on inputs are timing checks, which no derate
in the chip reaches, so every input was optimistic by up to 0.34 ns at the
slow corner. A single value can't hold both conditions, because the derated
value is the late data less the early clock and the nominal one is their
plain difference. ``views.tcl`` therefore measures each input check's worst
slack in the block with and without the derate, corrected for the arrival
at the reference register, and writes the ``_ocv`` models with the values
moved by the change. The check times each condition in a session of its own
with the matching models.

Output hold. ``write_timing_model`` writes one clock-to-output arc per
output from the latest arrival, and the hold check used it too, so the
AXI4-Lite output hold was up to 0.21 ns optimistic. The ``_min`` models
carry the earliest arrival of each output, and the check reads them with
``read_liberty -min``, which OpenSTA uses for the hold analysis.

.. list-table:: Pairs outside 20 ps, of 48 per corner, and the largest difference
   :header-rows: 1

   * - Models
     - slow
     - typ
     - fast
   * - Previous views
     - 44, 2.670 ns
     - 40, 1.649 ns
     - 16, 1.106 ns
   * - Driving cells in the model
     - 34, 2.775 ns
     - 16, 1.708 ns
     - 16, 1.138 ns
   * - and reset arcs with ideal clocks
     - 32, 0.342 ns
     - 13, 0.208 ns
     - 12, 0.131 ns
   * - and ``_ocv`` check values
     - 20, 0.212 ns
     - 2, 0.134 ns
     - 2, 0.083 ns
   * - and ``_min`` models, outputs moved
     - 0, 0.018 ns
     - 0, 0.011 ns
     - 0, 0.007 ns

Rebuilt check
-------------

``signoff run signoff/ipm.toml -D layout=build/viewsmodel/ipm2 --only
lock,design,rebuilt --out build/viewsmodel/rebuilt`` compared the committed
views with ``build/viewsmodel/ipm2/views``, now 15 files:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      15 of 15 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   SIGNOFF PARTIAL ipm (not signed off): 3 passed; not run: ...

Views check
-----------

``make views-check IPM_BUILD=build/viewsck/layout
VIEWS_WORK=build/viewsmodel/check`` was run on the committed views. The
abstract passed as before, and every pair agreed within 20 ps:

.. code-block:: text

   views-check: ok   slow pixel_in      setup ocv     block    0.218 model    0.218 difference  +0.000 ns
   views-check: ok   slow axil_out      hold  ocv     block    0.291 model    0.302 difference  +0.011 ns
   views-check: ok   slow scan_out      setup ocv     block    2.865 model    2.847 difference  -0.018 ns
   views-check: ok   slow axil_reset_in setup nominal block   10.042 model   10.031 difference  -0.011 ns
   views-check: PASS

Note that the input check values are now taken from the block's own slacks,
the same slacks that the check compares with. For the inputs the check shows
that the values, the reference arrivals and the wrapper fit together, not
that ``write_timing_model`` found them. The outputs keep the tool's tables,
moved by one measured step per output, and their pairs still differ by up to
18 ps at the slow corner (pessimistic on setup, 11 to 13 ps pessimistic on
hold). That leaves 2 ps of the tolerance.

Bad inputs
~~~~~~~~~~

A copy of the views in ``build/viewsmodel/bad`` had every clock-to-output
table of ``ipm_slow_ocv_min.lib`` lowered by 50 ps. The check reported the
output hold pairs of the slow corner with the derate and passed the rest:

.. code-block:: text

   views-check: MISS slow pixel_out     hold  ocv     block    0.898 model    0.863 difference  -0.035 ns
   views-check: MISS slow bev_out       hold  ocv     block    0.070 model    0.033 difference  -0.037 ns
   views-check: MISS slow axil_out      hold  ocv     block    0.291 model    0.254 difference  -0.037 ns
   views-check: MISS slow scan_out      hold  ocv     block    1.092 model    1.055 difference  -0.037 ns
   views-check: MISS slow scan_axil_out hold  ocv     block    0.849 model    0.813 difference  -0.036 ns
   views-check: FAIL (5 misses)

A copy without ``ipm_fast_min.lib`` stopped it at once with
``views-check: FAIL (build/viewsmodel/nomin/ipm_fast_min.lib is missing or
empty)``.

Clock insertion delay
---------------------

The block sessions of the check measured the clock arrival at every
edge-triggered register (5,529 on ``clk``, 424 on ``axil_clk``) and at the
clock pins of the eight SRAMs, which are on ``clk``. Clocks are propagated
with the SPEF of each corner and ``sg13g2_buf_4`` on the clock ports, and
without the OCV derate. The mean is over the registers alone, as the port
budgets count it.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``clk`` mean
     - ``axil_clk`` min
     - ``axil_clk`` max
     - ``axil_clk`` mean
     - Means, ``clk`` less ``axil_clk``
   * - slow
     - 1.347 ns
     - 4.578 ns
     - 3.433 ns
     - 2.755 ns
     - 3.417 ns
     - 3.292 ns
     - +0.142 ns
   * - typ
     - 0.825 ns
     - 2.776 ns
     - 2.101 ns
     - 1.696 ns
     - 2.107 ns
     - 2.029 ns
     - +0.072 ns
   * - fast
     - 0.528 ns
     - 1.766 ns
     - 1.348 ns
     - 1.130 ns
     - 1.394 ns
     - 1.348 ns
     - +0.000 ns

The models carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, now counted from the input of the clock port's
driver. ``views.tcl`` does not move them. The least ``clk`` arc in
``ipm_slow.lib`` is 1.347 ns, as in the table, where the model written
first in the session gave 1.326 ns.

Not checked
-----------

The check does not time the ``shift`` mode, whose SDC view is committed but
has no model of its own, and it does not read the SPEF or GDS views. The
LEF check does not compare pin positions with the DEF, only their sides.
The Liberty views carry no power data. The pin capacitances are those that
``write_timing_model`` reports. On the inputs of the final models they
include the 10 fF port load of the constraints (``clk`` 0.0793 pF, 0.0693 pF
in the previous views), so a driver in the chip sees 10 fF more than the
block presents. The check times the models only in
OpenSTA, so another timer's reading of ``-min`` libraries was not tried.

The models and the check find the register that the constraints take as
each clock's reference through the variable in which the constraints'
``at_mean_arrival`` procedure keeps its choice. A change in that procedure
stops both with an error rather than a wrong value.

This record was written on ``ipm-c8``. The release run ``rel-1.0`` rebuilt
the same 15 views from a clean checkout, sign-off found them equal to the
committed ones, and ``make views-check`` passed on them again
(``runs/release-1.0.rst``).
