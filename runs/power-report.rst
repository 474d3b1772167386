Power report of ipm-c8 from testbench activity
==============================================

``make power-report`` splits the power of the routed layout by corner, class
and unit. This record is of its first whole run, on the working tree at
693b1a3 plus the power-report scripts, on the layout ``ipm-c8`` (RTL
ec2a9e0, flow of 531a251), with four threads:

.. code-block:: text

   make power-report OWN_STAGE=final IPM_BUILD=build/ipm-c8 OWN_BUILD=build/pwr

The target first runs ``make power-ratio``, which verilates the final netlist
(``6_final.v``), runs the testbench's ``workload``, ``idle`` and ``burst25``
tests on it once untraced to find each steady window and once traced into a
SAIF file, and checks the ratios. The report then places every cell in a unit
in one OpenSTA session and runs one session for each corner and run (typical
for all three runs, slow and fast for the workload), four at a time. Every
session reads the same SAIF files. The whole target took 5 min 16 s from a
clean build folder, of which 130 s went to building the bench and 48 s to
the report's own sessions. The text report is
``build/pwr/power_report/power_report.txt``.

The typical corner reads the flow's extraction with its slow scale removed
(``*C_UNIT 1.12 PF`` set back to 1 PF), as ``make power-ratio`` does. The
slow and fast corners read the flow's ``slow.spef`` and ``fast.spef``. Cells
and the SRAM macro are read from the kit's Liberty at each corner, and the
kit characterizes the macro's fast corner at -55 C against -40 C for the
cells. SRAM figures are estimates from the macro's Liberty model.

Results
-------

Every session annotated all 180,152 pins from its SAIF file and found 8 of
58,773 driver pins without parasitics. The classes are those of
``report_power``. Clock tree means every cell whose outputs all carry a
clock, which includes the clock gates. The cells column is the total without
the SRAM macros, which is the figure that ``make power-ratio`` compares.

======== ======= ========== ============= ========== ====== ====== ======
Run      Corner  Sequential Combinational Clock tree SRAM   Cells  Total
======== ======= ========== ============= ========== ====== ====== ======
workload typ      8.548      4.977         9.075     10.894 22.600 33.494
idle     typ      0.117      0.021         1.134      0.006  1.273  1.279
burst25  typ      2.548      1.418         3.499      0.961  7.465  8.426
workload slow     7.204      4.174         7.473      8.835 18.852 27.687
workload fast    10.204      5.938        10.835     14.266 26.976 41.242
======== ======= ========== ============= ========== ====== ====== ======

All figures are in mW. A cell with a ``u_`` prefix counts with that unit,
and a unit's own clock gate (``u_pyramid_gate``) with the unit. The netlist
names 34,954 logic cells only by number (``_44295_``). Each of these counts
with the unit that most of the cells it drives belong to, so that logic counts
with the registers it serves. SRAM macros take no part in that vote, and 754
cells that drive no unit take their drivers' unit. Clock buffers and repair
buffers without a unit prefix keep rows of their own.

=============== ============= ======== =========== ============= =============
Row             workload typ  idle typ burst25 typ workload slow workload fast
=============== ============= ======== =========== ============= =============
u_pyramid        1.585        0.004    0.486        1.375         1.896
u_bank_arbiter   0.265        0.002    0.076        0.227         0.317
u_projection     5.437        0.011    1.576        4.506         6.519
u_gather         1.743        0.003    0.499        1.467         2.088
u_filter         0.918        0.002    0.262        0.745         1.133
u_output         0.269        0.002    0.076        0.233         0.324
u_regs           0.110        0.110    0.110        0.089         0.128
u_l0_bank        2.701        0.030    0.404        2.181         3.739
u_mip_bank       9.244        0.030    0.873        7.527        11.770
resets           0.031        0.031    0.031        0.025         0.036
clock_tree       8.684        1.048    3.315        7.170        10.371
buffers          2.508        0.008    0.718        2.142         2.922
=============== ============= ======== =========== ============= =============

``resets`` holds ``u_core_reset`` and ``u_axil_reset``. ``clock_tree`` holds
2,270 clock buffers and clock delay cells without a unit prefix, and
``buffers`` holds 8,340 repair and port buffers and antenna diodes. No cell
was left at top level. The SRAM rows hold the macros and their read capture
registers. The workload at the typical corner splits as follows.

=============== ========== ============= ========== ====== ======
Row             Sequential Combinational Clock tree SRAM   Total
=============== ========== ============= ========== ====== ======
u_pyramid       1.127      0.381         0.077      0      1.585
u_bank_arbiter  0.132      0.119         0.014      0      0.265
u_projection    4.433      0.885         0.119      0      5.437
u_gather        1.262      0.444         0.037      0      1.743
u_filter        0.309      0.586         0.022      0      0.918
u_output        0.215      0.023         0.032      0      0.269
u_regs          0.043      0.004         0.062      0      0.110
u_l0_bank       0.289      0.007         0.011      2.394  2.701
u_mip_bank      0.707      0.020         0.017      8.500  9.244
resets          0.031      0             0          0      0.031
clock_tree      0          0             8.684      0      8.684
buffers         0          2.508         0          0      2.508
=============== ========== ============= ========== ====== ======

The report's other tables give the same split for the idle, burst and corner
sessions. The unit sums add per-cell power in double precision and come to
33.495 mW against ``report_power``'s 33.494 mW.

Comparison with sign-off
------------------------

The typical workload's cells part, 22.600 mW, equals that of
``make power-ratio`` to the last digit, since both read the same netlist,
parasitics and SAIF file. The report checks this on every run. The total of
33.494 mW is 0.43 mW above sign-off's 33.06 mW, because sign-off reads the
flow platform's cell Liberty (revision 0.1.3) where the report reads the
kit's (revision 0.1.4), and traces the whole workload run where the report
traces only its steady frames.

A one-off check, not part of the target, confirmed this. Sign-off's typical
SPEF matches the report's below its header, and its SRAM Liberty differs
from the kit's only in one arc's timing type and in the format of one value.
OpenSTA was run again with the platform's Liberty and with a SAIF file of
the whole workload run (0 to 2354.9 us, traced with the same bench):

================== ============ ====== ====== ======
Cell Liberty       Window       Cells  SRAM   Total
================== ============ ====== ====== ======
kit, 0.1.4         steady       22.600 10.894 33.494
kit, 0.1.4         whole run    22.521 10.813 33.334
platform, 0.1.3    steady       22.338 10.894 33.232
platform, 0.1.3    whole run    22.260 10.813 33.073
sign-off                        22.24  10.82  33.06
================== ============ ====== ====== ======

The platform's Liberty lowers the workload by 0.26 mW, nearly all of it
switching power, and the whole run lowers it by 0.16 mW because it takes in
the first frame's fill. Together they come within 0.01 mW of sign-off.

Failure on a bad input
----------------------

The report was run with the workload's SAIF file cut to its first
10,000,000 bytes (of 21,332,944), and the other files unchanged. Every
session that reads it stopped, and the target failed:

.. code-block:: text

   power-report: typ workload: FAIL (build/pwr/bad/power/workload.saif does not read: Error: 169 build/pwr/bad/power/workload.saif line 194226, )
   power-report: slow workload: FAIL (build/pwr/bad/power/workload.saif does not read: Error: 169 build/pwr/bad/power/workload.saif line 194226, )
   power-report: fast workload: FAIL (build/pwr/bad/power/workload.saif does not read: Error: 169 build/pwr/bad/power/workload.saif line 194226, )
   power-report: FAIL (a session gave no power, see the logs in build/pwr/bad/power_report)

An idle SAIF file whose ``dut`` scope was renamed annotated no pin and
failed with ``FAIL (only 0.0% of pins annotated ...)``, and a layout folder
without ``fast.spef`` failed before any session started. The report also
fails when a SAIF file is older than the netlist, when over 1% of driver
pins lack parasitics, when the classes do not add up to ``report_power``'s
groups within 0.01% of the total, and when the typical cells part differs
from ``make power-ratio`` by over 0.1%.

What was not covered
--------------------

* The activity comes from a zero-delay simulation, so glitch power is left
  out. The slow and fast corners reuse the typical run's activity, which is
  exact for the clock but leaves out any change in glitching.
* Idle and burst power were reported at the typical corner only, and scan
  shift was not reported.
* The units of the numbered logic cells rest on connectivity, not on the
  RTL hierarchy, which synthesis flattened. Logic between two units counts
  with the unit that it feeds. The 8.68 mW of unprefixed clock tree and
  2.51 mW of repair buffers are not shared out among the units.
* The report runs only after ``make power-ratio`` passes. A ratio over its
  limit therefore stops the report too.
* The working tree also held another uncommitted change to the testbench (a
  new directed case), which the bench compiled. The workload, idle and burst
  figures equal those of ``make power-ratio`` on ``build/own-c8``.
