Whole sign-off runs of the frozen RTL
=====================================

Every run here is of the RTL frozen at ec2a9e0 (unit clock gates), with
``signoff run signoff/ipm.toml -D layout=build/ipm-cN --record``, both
modes and every corner, into ``build/signoff/ipm-cN``. The lines in the
code blocks are the tool's own.

``ipm-c6e``: the routing of ``ipm-c6`` with a new ECO
------------------------------------------------------

The ECO of ``ipm-c6`` left setup at -0.200 ns. Its log showed that the
repair timed every net that it created or changed without wire:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

A hold delay cell that the repair put on ``u_regs.frame_misc[312]`` then
drove 0.073 pF (1.262 ns) into the worst path. The ECO now makes a
placement estimate before it reads the routing's SPEF, which overwrites it
on every routed net (the report before the repair was unchanged to the
last digit), and finds violating pins in the database by name, since
``get_pins`` read SRAM pins such as ``A_DIN[34]`` as patterns. The same
routing with this ECO, ``ipm-c6e`` (commit 48ed99a), gave -0.012 ns by the
flow's extraction. Its whole run, with seven cores:

.. code-block:: text

   SIGNOFF OPEN ipm (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C -0.01181 ns (at least 0), u_pyramid.u_input.flag_frame_error$_DFF_PN0_/Q to u_pyramid_gate.u_cell/GATE; 1 of 12660 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk 1.2362 ns (at most 0.5), u_output.out_space[4]$_DFF_PN1_/CLK at 2.081, mean 3.317; 67 of 200 port registers over
   fail slew/func/typ_1p20V_25C 219.79 ps (at most 150), u_pyramid.u_derive.partial[32]$_DFF_P_/CLK; 14 of 5945 pins over
   fail port_skew/func/typ_1p20V_25C/clk 0.75337 ns (at most 0.5), u_output.out_space[4]$_DFF_PN1_/CLK at 1.28, mean 2.033; 18 of 200 port registers over
   fail port_skew/shift/slow_1p08V_125C/clk 1.2362 ns (at most 1.2), u_output.out_space[4]$_DFF_PN1_/CLK at 2.081, mean 3.317; 8 of 200 port registers over

Setup and the clocks were open under pending rows; every other check
passed: hold +0.00076 ns (fast corner), DRC 0 from 862 KLayout rules, LVS,
IR drop 0.218% (VDD) and 0.215% (VSS), power 32.71 mW on the workload.
The own power script (``make power-ratio``, build/own-c6e) measured
22.24 mW of standard-cell power on the workload, 1.25 mW at idle (5.6%,
limit 15%) and 7.34 mW in 25% bursts (33.0%, limit 40%): the unit clock
gates of ec2a9e0 brought idle from 16.8% on ``ipm-c3`` to 5.6%.

Causes of the clock misses
--------------------------

*Port skew.* Sign-off holds the registers on port paths within 0.5 ns of
the mean clock arrival of all registers. The tree is not balanced between
gated and free branches, for idle power, so most registers arrive behind a
unit gate and its subtree while the stream interfaces' control registers,
on the free trunk, arrive up to 1.24 ns earlier.

*Clock-pin slew.* One leaf buffer of ``u_pyramid.u_derive.partial_clk``
stood 150 um from its five registers; the split of wide leaf nets did not
count the driver's position.

Fixes (commit 531a251): after the tree, the flow finds the registers that
take data from an input or drive an output through logic alone (clock,
reset, scan-enable and test-mode ports left out; 200 on ``clk`` and 92 on
``axil_clk`` on ``ipm-c6e``, the counts that sign-off gave), gives each
early group on a leaf net a ``sg13g2_buf_2`` of its own and delay cells
ahead of it, and moves each late group up its branch, until all lie within
0.3 ns of the mean at the slow corner. The leaf split counts the driver in
the span.

``ipm-c7``: early port registers only
-------------------------------------

``ipm-c7`` (placement of ``ipm-c6``) was built with the first version of
that step, which left out the scan ports and moved no late group. 99 delay
cells went on the clocks of 182 early registers. Its whole run, with twelve
cores:

.. code-block:: text

   SIGNOFF FAIL ipm (not signed off): 27 passed; failed: clocks; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -0.013258 ns (at least 0), m_axis_bev_tready to u_output_gate.u_cell/GATE; 1 of 12660 endpoints miss
   fail pending/slew/*: nothing fails under the pending row ipm:clocks:slew/*: remove the row
   fail port_skew/func/slow_1p08V_125C/clk: 0.80386 ns (at most 0.5), u_l0_bank[0].rdata[0]$_DFF_P_/CLK at 2.504, mean 3.308; 4 of 200 port registers over

The clock-pin slew passed (102.84 ps at most) and port skew passed at the
typical (0.476 ns) and fast (0.295 ns) corners. The four registers still
early at the slow corner start scan chains, and the worst late ones
(``u_projection.origin_w[8]`` and five more chain ends) were 0.54 to 0.57 ns
late by the flow's measure. The setup miss is an input path: sign-off timed
``m_axis_bev_tready`` from a reference register whose clock arrives
0.183 ns after the one that the flow's two-corner sessions take, so the
flow saw +0.170 ns where sign-off saw -0.013 ns. Hold was +0.023 ns, DRC
0, LVS clean, IR drop 0.219%, power 33.00 mW. The own power script gave
5.6% at idle and 33.0% in bursts, so the 99 delay cells cost nothing
measurable there. ``make views`` wrote the LEF with the L outline, the
Liberty and SPEF of each corner in a session of its own, the netlist and
both SDCs for this layout (build/ipm-c7/views).

Fixes (commit 531a251): the scan ports count, late groups move up their
branch, the ECO adds 0.2 ns to the inputs' ``-max`` delays
(``FLOW_INPUT_MARGIN``, which sign-off leaves at 0) and repairs setup to
0.1 ns.

``ipm-c8``
----------

``ipm-c8`` (placement of ``ipm-c6``, flow of 531a251) put 133 cells on the
clocks of port registers and moved four late chain ends up to their gates'
outputs. Moving those registers earlier left hold at -0.372 ns on the scan
inputs of their chain neighbours after detailed routing; the ECO repaired
it with delay cells, and ended at setup +0.122 ns (with the input margin)
and hold +0.049 ns, with no slew or capacitance miss, 58,570 cells and
879,812 um2 of cell area (57.3% of the core).

Its first whole run, with eleven cores, passed slack and clocks item by
item; it failed only on the pending rows for setup, port skew and slew,
which no longer failed:

.. code-block:: text

   FAIL  slack        39 of 40 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ipm:slack:setup/func/slow_1p08V_125C: remove the row
   FAIL  clocks       16 of 18 items passed
           fail pending/port_skew/*: nothing fails under the pending row ipm:clocks:port_skew/*: remove the row
           fail pending/slew/*: nothing fails under the pending row ipm:clocks:slew/*: remove the row

That run was stopped before its DRC, the rows were removed (commit
fdf3d0a), and the whole run was made again with twelve cores:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 97 s
   PASS  clocks       16 of 16 items passed, 155 s
   PASS  ir           2 of 2 items passed, 375 s
   PASS  lvs          10 of 10 items passed, 468 s
   PASS  drc          3 of 3 items passed, 1559 s
   SIGNOFF PASS ipm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack in ns, worst of each check (setup covers register and gate-enable
endpoints, output setup and hold the ports):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Output setup
     - Hold
     - Output hold
   * - ``func``, slow
     - +0.122
     - +2.790
     - +0.054
     - +0.067
   * - ``func``, typical
     - +2.011
     - +3.326
     - +0.057
     - +0.037
   * - ``func``, fast
     - +2.812
     - +3.621
     - +0.049
     - +0.022
   * - ``shift``, slow
     - +16.031
     - +1.878
     - +0.054
     - +0.068
   * - ``shift``, typical
     - +19.199
     - +4.291
     - +0.057
     - +0.037
   * - ``shift``, fast
     - +20.938
     - +5.622
     - +0.049
     - +0.022

TNS is 0 everywhere. The worst setup path at the slow corner runs from
``u_pyramid.u_derive.head[0]`` to ``u_mip_bank[2].read_last``. Port skew was
0.383 ns at worst (``clk``, slow corner, ``u_projection.origin_w[10]`` late)
and 0.290 ns on ``axil_clk``; clock-pin slew 104.4 ps at the typical corner.
IR drop 0.219% (VDD) and 0.217% (VSS), power 33.06 mW on the workload
(10.82 mW of it in the SRAMs), DRC 0 from 862 rules, LVS clean on 189,488
instances and 58,872 nets, coverage 99.2% of lines and 98.9% of branches,
mutants 28 of 30 and 18 of 20 in control.

The own scripts, run with ``OWN_STAGE=final`` on this layout at the same
commit (``build/own-c8``), all passed:

.. code-block:: text

   FIGURE grid_cycles 260023
   x_check: PASS
   tb: operand-check PASS
   gated-flops: 5918 of 5945 flops behind sg13g2_slgcp_1 (99.5%, limit 90%)
   power-ratio: idle 5.6% of full load, limit 15%
   power-ratio: burst25 33.0% of full load, limit 40%
   scan-flush: PASS (8 chains, longest 789 flops)
   Utilization: 52.20% against 52% +- 0.5
   Floorplan: utilization 57.34% of the L-shaped core
   PASS: floorplan and scan
   Feed points: signoff/ipm.toml matches build/ipm-c8/6_final.odb

``make views`` wrote the LEF with the L outline, the Liberty and SPEF of each
corner in a session of its own (setup +0.122, +2.151 and +2.895 ns, hold
+0.054, +0.057 and +0.044 ns by the flow's extraction), the netlist and both
SDCs (``build/ipm-c8/views``). ``make final-image`` drew
``runs/ipm_final.png`` from the final database.

Surviving mutants
-----------------

Four mutants of the run's draw survive, the same four as on the earlier
runs of this RTL. None has a better test yet, and none was proved
equivalent:

* 12 (all): bit 2 of ``level0_age`` stuck at 1 in ``ipm_bank_arbiter``.
  The age then reaches its limit early; as far as the RTL was read (not
  proved), that changes only the order of the arbiter's grants, and no test
  checks that order cycle by cycle.
* 23 (all): ``program_step[1]`` inverted in the end-of-program compare of
  ``ipm_projection_scale``. With ``STEPS`` = 41 the program then ends at
  step 42 instead of 40, so two more right-end steps (``right_step`` 9 and
  10) are decoded after the last one. The tests see no change; whether
  those steps can alter a stored result was not analysed further.
* 96 (control): ``u_projection.active_bank`` never reset. The projection's
  two coefficient banks are used in turn, so a wrong first bank after a
  reset in the middle of a frame may give the same output; no test resets
  the block while the bank bit is 1 and then checks which bank is read.
* 106 (control): ``ready_quiet`` inverted in the pixel input's wake term
  ``s_axis_pix_tready != ready_quiet``. As the RTL reads, the inverted term
  is true whenever ``tready`` has settled, so the unit stays clocked at
  rest, which costs idle power that the bench cannot see. When
  ``ready_quiet`` changes, the term turns false, and ``tready`` follows
  only if another wake term holds. The tests see no change; whether a case
  exists where ``tready`` then waits is not proved, and ``make power-ratio``
  was not run on a mutated netlist.

Release 1.0 settled each of these behaviours as a rule in the plan. The
sign-off bench now catches mutant 12, and ``make formal-rules`` proves the
rules that 23, 96 and 106 break (``runs/release-1.0.rst``).

Clean rebuild
-------------

``make signoff SIGNOFF_JOBS=12`` on a fresh clone of commit 3ec2475, with an
empty build folder, rebuilt the layout from synthesis in about 90 minutes.
Its final DEF and netlist were identical to those of ``ipm-c8``, and its
flow figures matched to the last digit (setup +0.122 ns, hold +0.049 ns at
the fast corner, 58,570 cells). Its whole run and own scripts gave:

.. code-block:: text

   SIGNOFF PASS ipm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   power-ratio: idle 5.6% of full load, limit 15%
   power-ratio: burst25 33.0% of full load, limit 40%
   gated-flops: 5918 of 5945 flops behind sg13g2_slgcp_1 (99.5%, limit 90%)
   scan-flush: PASS (8 chains, longest 789 flops)
   Feed points: signoff/ipm.toml matches build/ipm/6_final.odb

This run was made without ``--record``; the tool then listed the record
check among the passed ones, where the run with ``--record`` listed it as not
applicable, hence 30 against 29. The GDS differed from ``ipm-c8``'s in its
header, which holds the time of writing; the rest of it was not compared.
