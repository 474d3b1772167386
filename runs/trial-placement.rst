Trial placement
===============

These runs took the full design through synthesis, the L floorplan, scan
replacement, the power grid and detailed placement, with four threads. Timing
is at the slow corner in the ``func`` mode with ideal clocks, scan flops,
clock gates, 5% derates and the 0.26 ns setup uncertainty. The bar for going
on is a WNS no worse than -0.43 ns.

The first run (``place-r18``) used ``RECIP_WIDTH`` = 18 and met the bar with
room to spare. It also showed that the design is larger than planned:

.. code-block:: text

   logic           36871     330485.7
   flop             5971     292512.1
   clock_gate        156       4811.8
   cells           42998     627809.6

Synthesis at 16 and 20 gave 41,323 and 45,460 cells, so ``RECIP_WIDTH`` was
set to 16 (``doc/plan.rst``, Units). The early global route of the floorplan,
with the SRAMs, the pins and one stand-in sink per SRAM net at the inner
corner, had no overflow on either width:

.. code-block:: text

   Early route: 737 SRAM nets to the inner corner
   Early route: overflow 0 (horizontal 0, vertical 0)

At 16 (``place-r16-a``) one endpoint failed, the builder's ``behind`` flag:

.. code-block:: text

   u_gather.g0_two$_DFF_P_ -> u_pyramid.u_derive.behind$_DFFE_PN0P_   -0.174

The path runs from G0 through the arbiter's bank compare and grant into the
derivation sequencer, where the granted pop selected the next ``band_done``
and a 16-bit compare followed. The fix compares every candidate before the
select (commit bcaa2d2). ``place-r16-b`` then failed by -0.117 ns on the same
flag, now from the level 0 queue's head pointer through the arbiter, which is
within the bar and is left to timing repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization of the L core
     - WNS (ns)
     - TNS (ns)
   * - ``place-r18``
     - 43,164
     - 51.90%
     - +0.500
     - 0
   * - ``place-r16-a``
     - 41,163
     - 52.08%
     - -0.174
     - -0.174
   * - ``place-r16-b``
     - 40,868
     - 52.08%
     - -0.117
     - -0.117

The die of ``place-r16-b`` is 2642.40 by 1761.48 um with a notch of 1056.96 by
880.74 um. The placement run of ``place-r18`` gave +0.235 ns once and +0.500
ns once on the same netlist, so placement is not exactly repeatable here even
with the thread count pinned. Hold is not judged at placement.
