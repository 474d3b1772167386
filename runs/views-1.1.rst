Hand-off views of release 1.1
=============================

The views in ``views/`` were written by ``make views`` from the final
database of the release build, a clean clone of commit b87ad02 continued at
c996640 in ``/var/cache/rigadoon-ipm/rel11/main/build/ipm`` (see
``runs/release-1.1.rst``), and committed at 10eed44. The LEF is byte for byte
the LEF of release 1.0, so the outline and every pin are unchanged. The SDC
views carry the clock window, and ``views/ipm_spares.csv`` is new. The views
of release 1.0 and the causes behind their model writer are recorded in
``runs/views.rst``.

``make views-check`` on the committed views and the release build:

.. code-block:: text

   views-check: outline and 184 pins (251 shapes) match release 1.0
   views-check: ok   slow bev_out       setup nominal block    3.444 model    3.429 difference  -0.015 ns
   views-check: PASS

.. list-table:: Model port slacks against the block's, 48 pairs per corner
   :header-rows: 1

   * - Corner
     - Pairs within 20 ps
     - Largest difference
   * - slow
     - 48
     - 0.018 ns
   * - typ
     - 48
     - 0.011 ns
   * - fast
     - 48
     - 0.008 ns

Timing models without a clock driver
------------------------------------

The release 1.0 models were written with the constraints' ``sg13g2_buf_4``
on every input, the clock ports included, so every clock arc held the
driver's delay. A chip whose clock tree drives the pins counts that delay a
second time. The release 1.1 models are written from the constraints with
``set_driving_cell`` on ``[all_inputs -no_clocks]``, so the clock arcs start
at the pins. The data ports keep their drivers, for the reason given in
``runs/views.rst`` (their arcs are scalar in the input slew).

Each variant below was written by ``views.tcl`` from the signed-off
``ipm-c8`` database (a copy in ``build/views-h1/layout``) and checked by
``make views-check`` on the same layout. The check's wrapper now drives the
models' clock pins with ``sg13g2_buf_4`` in place of the chip's last clock
buffer, and leaves the data pins ideal.

.. list-table:: Pairs within 20 ps, of 48 per corner, and the largest difference
   :header-rows: 1

   * - Clock pins of the model
     - slow
     - typ
     - fast
   * - Ideal edge
     - 8, 0.078 ns
     - 8, 0.042 ns
     - 48, 0.019 ns
   * - Edge of ``sg13g2_buf_4`` at the pin
     - 34, 0.027 ns
     - 48, 0.018 ns
     - 48, 0.013 ns
   * - Edge that gives the clock's loads their driven slew
     - 48, 0.020 ns
     - 48, 0.012 ns
     - 48, 0.008 ns

The clock arcs are scalar in the input transition. With an ideal edge at
the pin, the clock root buffer saw a faster edge than behind the driver, and
the model's clock arrived up to 78 ps early at the slow corner. With the
driver's own slew at the pin (0.146 ns rising at the slow corner), the port's
wire slowed the edge further, to 0.160 ns at the root buffer against 0.147
ns behind the driver, and the registers' clock arrived 7 ps late. Fourteen
output pairs at the slow corner then missed by 20 to 27 ps. ``views.tcl``
now records, in a session with the driver, the slew at every load of each
clock port, and in the model's session sets the transition at the pin so
that those loads see the same slew (0.133 ns rising on ``clk`` at the slow
corner). All 144 pairs then agree within 20 ps.

The remaining difference at the slow corner comes from the clock pin's
capacitance. The model gives ``clk`` one lumped pin capacitance (0.079 pF,
the port's wire included), and a driver into a lumped load is slower than
into the same capacitance spread along a resistive wire. Your timer does the
same, so the block's outputs appear up to 20 ps later at the slow corner than
the block's own timing gives them.

Output correction
~~~~~~~~~~~~~~~~~

``views.tcl`` used to time every port before and after
``write_timing_model`` and move each arc by the change, which had been 24 ps
at the slow corner in one earlier arrangement of the session. In the
arrangement of release 1.0 and in every variant above, the change was 0.0000
ns on every port at every corner, so the models carry no correction. The
move is gone: the models keep the tool's clock-to-output tables, the ``_min``
models move each table to the port's earliest arrival, and the ``_ocv``
models move the check values by the derate. With the correction removed,
all 12 models came out byte for byte as before.

Clock window
~~~~~~~~~~~~

The constraints now state a window of 0.3 ns between ``clk`` and
``axil_clk`` as uncertainty between the two clocks. It reaches no arc of the
models. The SDC views keep it, because they are the constraints the block
was signed off with, and you apply the window once, in your own constraints.
A first form of the window, source latency on ``axil_clk``, moved the
``_min`` models' AXI4-Lite outputs by 0.6 ns through ``views.tcl``'s own
measurements. ``views.tcl`` and the check therefore remove any source
latency after reading the constraints.

LEF against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

``views/reference/ipm_abstract.txt`` holds the outline and every pin shape
of release 1.0's LEF, extracted by ``make views-reference`` (the only step
that reads git, at commit 82ff3c4). ``make views-check`` compares the built
or committed LEF with it exactly: size, the six outline corners, and each
pin's name, layer, side and rectangle. On release 1.0's LEF it reported
``outline and 184 pins (251 shapes) match release 1.0``. A copy with
``s_axil_wdata[3]`` moved 0.48 um east on the south edge, still on Metal2,
passed the side check and failed the compare:

.. code-block:: text

   views-check: MISS pin s_axil_wdata[3] has Metal2 south 338.920 0.000 339.320 1.000 where release 1.0 has Metal2 south 338.440 0.000 338.840 1.000
   views-check: FAIL (1 misses)

A copy without ``scan_en`` and with a notch corner moved failed with three
misses, a damaged reference row and a missing reference file stopped the
check.
