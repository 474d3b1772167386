First whole sign-off run
========================

The whole ``signoff`` run was made on the ``route-r16`` layout (RTL of commit
4b64de4, flow scripts of f39c610) with ``-D layout=build/ipm-r16``, ten
cores, both modes and every corner, into ``build/signoff/ipm-r16``. These
lines are the tool's own, as far as the run had come when the session's
records were written:

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   10 of 19 items passed
   FAIL  slack        38 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  rtl          5 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          10 of 10 items passed

The only slack miss is setup in ``func`` at the slow corner, which agrees
with the flow's own extraction:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.3158 ns (at least 0),
     u_pyramid.u_derive.read_data[25]$_DFF_P_/Q to u_pyramid.u_derive.g_low[0].half[13]$_DFF_P_/D;
     3 of 12584 endpoints miss, by 0.8947 ns in all

Hold passes in both modes at every corner. The static drop is 0.07% on
``VDD`` and 0.11% on ``VSS`` against 3%, with the rails fed over all 34 and
35 TopMetal1 pin shapes; that is the block's own share and says little until
the chip's feed points are known.

The misses and what follows from each:

* ``structure``: the AXI4-Lite response codes are tied to OKAY and the
  protection inputs are unread, as the interface document specifies. They are
  now listed under ``[[allow]]`` with their reasons.
* ``electrical``: 29 slew and 27 capacitance misses on nets that timing
  repair left unbuffered (worst 3.598 ns against 2.507 ns, 387.9 fF against
  300 fF), and 88 ports with no buffer between the pin and the logic. The
  flow must buffer the ports and repair these nets.
* ``slack``: the same unbuffered kind of net ends the three failing paths.
* ``rtl``: 189 of 6,140 registers have no partner in the netlist, mostly
  carry-save registers of the projection's multipliers that synthesis merged
  or removed, and six filter output bits were undecided. The equivalence of
  the final netlist with the synthesized one passes, so the next step is to
  keep those registers' names through synthesis or list them as retimed.

Each miss stands in ``signoff/pending``. The DRC check had not finished
when the records were written. Its decks for the front end, the back end and
the extra rules had written reports with no marker, and the wells deck had
written 776 markers of one rule:

.. code-block:: text

   5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um
   polygon: (790.97,1261.08;790.97,1262.52;792.12,1262.52;792.12,1261.08)

All of them lie between x = 10 and 794 um and y = 1115 and 1263 um, which is
the channel of the level 0 strip's lower pair. The standard-cell rows in that
channel come within 1.8 um of an SRAM's N-well, which is on another net, so
the rows must stop further from the macro edges. This count was read from
the deck's own report before the check ended, and is not signoff's verdict.
