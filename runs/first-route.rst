First clock trees and routes
============================

The back-end stages ran first on the placement of ``RECIP_WIDTH`` = 18
(``route-r18``) and then on ``RECIP_WIDTH`` = 16 (``route-r16``). Both build
the clock trees with clusters of at most eight sinks, hang each SRAM on the
branch of its capture registers, read the SDC again once the tree is built,
repair setup at the slow corner and hold at both corners, and route with
Metal2 to Metal5.

``route-r18`` reached detailed routing with no overflow and routed clean:

.. code-block:: text

   Route: global overflow 0 (horizontal 0, vertical 0)
   Route: 0 router markers and 0 antenna violations after 3 antenna rounds

Its RTL predates the current one, so it served to prove the stages and was
not signed off.

At ``RECIP_WIDTH`` = 16 the first global route failed on the projection's
row scale (-0.66 ns), where the area mapping had made the 64-bit increment of
``max(|Na|, |Nb|)`` into one ripple chain. The increment became a
carry-select of two halves (commit 4b64de4), which moved placed WNS from
-0.117 to +0.191 ns. The clock tree then met setup and hold:

.. code-block:: text

   setup_wns_slow_ns                0.133
   hold_wns_fast_ns                 0.006
   sram_clock_lead_ns               0.323

The SRAM clock arrives 0.32 ns before its capture registers' clock, as the
read path needs. The global route after repair failed by -0.218 ns at the
slow corner on the end-cell W registers of the projection
(``u_projection.right_w``, ``origin_w``). The worst path passes a string of
about twenty ``rebuffer`` cells that timing repair left on it, which is a
known trait of the repair step on this kit. The route was let go on to
detailed routing with the setup floor of its stage lowered to -0.3 ns, so
that the layout reaches GDS. Removing the chain and repairing again is the
next step.

.. list-table::
   :header-rows: 1

   * - Stage (``route-r16``)
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Clock-pin slew, slow (ps)
   * - Clock tree
     - +0.133
     - 0
     - +0.006
     - 107
   * - Global route
     - -0.218
     - -1.431
     - +0.050
     - 223

Detailed routing of ``route-r16`` ended with no router marker and no
antenna violation after one antenna round:

.. code-block:: text

   Completing 100% with 0 violations.
   Route: 0 router markers and 0 antenna violations after 1 antenna rounds

With extracted parasitics the slow corner then missed setup by 0.233 ns, and
after the scripted ECO by 0.316 ns (TNS -0.895 ns) on three endpoints in the
builder's averaging registers. Their path ends in an ``o21ai_1`` that drives
0.24 pF of wire (2.8 ns), a net that the repair did not buffer; the same kind
of net gives the 29 slew and 27 capacitance misses. On the ``RECIP_WIDTH`` =
18 layout the ECO ended at -2.67 ns, mostly on read-bus paths, because gather
select logic had been placed inside the shared strip's channel and its nets
detoured around the SRAMs.

.. list-table::
   :header-rows: 1

   * - Stage (``route-r16``)
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS, fast (ns)
     - Slew / capacitance misses
   * - Detailed route, extracted
     - -0.233
     - -1.296
     - -0.025
     - 33 / 37
   * - ECO and final
     - -0.316
     - -0.895
     - +0.050
     - 29 / 27

The final layout has 55,982 cells (894,445 um2) and 128,750 fill cells at
57.7% utilization of the L core. Its GDS was streamed with 184 port labels,
and the whole sign-off run was started on it (``build/signoff/ipm-r16``).

The next fixes follow from these paths: keep everything but the capture
registers out of the SRAM channels (hard blockages, or a fence for the
gather at the inner corner), set the fanout limit of eight in placement so
that ``scan_en`` and the resets are buffered there, remove the rebuffer
chains, and buffer the long nets that repair left unbuffered. The output
hold of ``m_axis_bev_tdata`` at the fast corner, timed one corner at a time,
misses by 0.07 ns on the ``RECIP_WIDTH`` = 18 layout and must be checked on
this one.
