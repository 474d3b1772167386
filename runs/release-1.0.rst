Release 1.0
===========

Release 1.0 is commit 82ff3c4. Its layout is the one of ``ipm-c8`` (RTL
ec2a9e0, flow of 531a251), rebuilt from a clean checkout, and it adds the
outline goal, the committed views, the tests of the last surviving mutants,
the power report and the integration notes.

The release run
---------------

The run, named ``rel-1.0`` in ``runs/README.rst``, was made on a fresh clone
of 82ff3c4 with an empty build folder, on this machine with the IHP SG13G2
kit and the open flow as installed:

.. code-block:: text

   make signoff SIGNOFF_JOBS=8
   signoff run signoff/ipm.toml --release -j 6 --out build/signoff/release-early

``make signoff`` rebuilt the layout from synthesis, wrote the views, ran the
whole sign-off run into ``build/signoff/ipm`` and then the own scripts. The
``--release`` run read the same build. It was started once the views and the
final database were written, while the whole run was still in its DRC, and
finished first. A second ``--release`` run, started by the same script after
``make signoff`` had ended, into ``build/signoff/release``, gave the same
verdict. The final DEF, netlist and database are byte-identical to
those of ``ipm-c8``, and the rebuilt views equal the committed ones.

.. code-block:: text

   SIGNOFF PASS ipm: 31 passed; not applicable: frozen, levels, faults
   PASS  rebuilt      15 of 15 items passed, 2 s
   goals die_area_um2 | 4.6545e+06 (at most 4.655e+06)
   goals bench_frame_cycles | 30157 (at most 33000)
   mutants all | 96.667 % (at least 85), 29 of 30 caught
   mutants control | 90 % (at least 70), 18 of 20 caught

The whole run of ``make signoff`` gave the same verdict and the same
figures, with the kit's extra DRC rules in (862 rules, 0 violations, in
1,880 s):

.. code-block:: text

   SIGNOFF PASS ipm: 31 passed; not applicable: frozen, levels, faults

Figures
-------

Setup and hold slack in ns, from the ``--release`` run. TNS is 0 in every
mode and corner, since no endpoint misses.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Output setup
     - Hold
     - Output hold
   * - ``func``
     - slow
     - +0.122
     - +2.790
     - +0.054
     - +0.067
   * - ``func``
     - typical
     - +2.011
     - +3.326
     - +0.057
     - +0.037
   * - ``func``
     - fast
     - +2.812
     - +3.621
     - +0.049
     - +0.022
   * - ``shift``
     - slow
     - +16.031
     - +1.878
     - +0.054
     - +0.068
   * - ``shift``
     - typical
     - +19.199
     - +4.291
     - +0.057
     - +0.037
   * - ``shift``
     - fast
     - +20.938
     - +5.622
     - +0.049
     - +0.022

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die area
     - 4,654,535 um2 (2642.4 by 1761.48 um), goal at most 4,655,000
   * - Port skew
     - 0.383 ns on ``clk`` and 0.290 ns on ``axil_clk`` (slow corner)
   * - Clock-pin slew
     - 104.4 ps at the typical corner
   * - Power on the workload
     - 33.06 mW at the typical corner (22.24 mW cells, 10.82 mW SRAMs)
   * - Static IR drop
     - 0.219% on ``VDD``, 0.217% on ``VSS``
   * - DRC
     - 0 violations of 590 KLayout rules (``--release``) and of 862 (whole
       run)
   * - LVS
     - clean, 189,488 instances, 58,872 nets and 184 ports
   * - Cells
     - 41,061 logic cells, 58,570 placed, 879,812 um2
   * - Coverage
     - 99.2% of lines, 98.9% of branches
   * - Mutants
     - 29 of 30 caught, 18 of 20 in control
   * - Views
     - 15 committed views equal the rebuilt ones

The figures lie within 2% of ``runs/signoff.csv``, so the file was not
written again.

Own scripts
-----------

``make signoff`` ran the own scripts on the same final layout after the
whole run. Every one passed, in 131 minutes for the whole target:

.. code-block:: text

   tb: grid-cycles PASS                  (260,023 cycles for 384x640)
   x_check: PASS
   tb: operand-check PASS
   gated-flops: 5918 of 5945 flops behind sg13g2_slgcp_1 (99.5%, limit 90%)
   power-ratio: idle 5.6% of full load, limit 15%
   power-ratio: burst25 33.0% of full load, limit 40%
   power-report: PASS
   scan-flush: PASS (8 chains, longest 789 flops)
   PASS: utilization                     (52.20% at the floorplan)
   PASS: floorplan and scan
   Feed points: signoff/ipm.toml matches build/ipm/6_final.odb
   clock-budget: axil_clk may arrive up to 0.052 ns after and 0.352 ns before clk at the pins
   views-check: PASS

``make power-report`` gave the same tables as its first run on ``ipm-c8``
(``runs/power-report.rst``): 33.49 mW on the workload at the typical corner,
27.69 mW slow and 41.24 mW fast, 1.28 mW idle and 8.43 mW in 25% bursts.
``make formal-rules`` is not part of ``make signoff``; it ran in CI on the
release commit and passed.

Surviving mutants
-----------------

Mutant 12 (bit 2 of ``level0_age`` stuck at 1) is now caught by the
sign-off bench: the directed run's ``level0_wait`` case holds the builder to
the arbiter's wait rule of the plan (Gather and arbiter), and on the mutant
the builder took 1,999 beats in 2,000 cycles against a limit of 1,624.

Mutants 23, 96 and 106 change nothing at the ports, so the bench cannot
catch them, and they remain survivors of the sign-off run. Each breaks a
rule that the plan now states, and ``make formal-rules`` proves those rules
on the RTL with SymbiYosys:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule (plan section)
     - Task
   * - 23, the setup program ends at step 42
     - the setup program has exactly 41 steps (Level of detail)
     - ``program``, ``bank``
   * - 96, ``active_bank`` not reset
     - a core reset clears the bank select (Order of work)
     - ``bank``
   * - 106, ``ready_quiet`` inverted
     - a unit's enable is 1 only for the conditions in its row (Clocks,
       resets and modes)
     - ``rest``

Each task failed on a copy of the RTL with its mutant applied and passes on
the frozen RTL in about 7 s. CI runs the target. The proofs model the clock
gates as always open, and only the pixel input's part of the enable rule is
proved. Mutants 23 and 106 cost a little power, so no equivalence proof was
kept for them, and ``make power-ratio`` was not run on a mutated netlist.

What was not run or stays open
------------------------------

* The ``--release`` DRC ran the kit's main deck alone. The tool notes that
  the kit's extra rules were not run for a release of over 10,000 cells,
  and that density was not checked. The whole run of ``make signoff`` ran
  the extra rules.
* The SRAMs are black boxes to DRC and LVS, which read the kit's own macro.
* Scan chains are checked by ``make scan-flush`` alone, and equivalence
  with ``scan_en`` and ``test_mode`` at 0.
* ``axil_clk`` may arrive at most 0.052 ns after ``clk`` at the pins (fast
  corner, hold into the AXI4-Lite read data registers). The chip's clock
  tree must hold that window.
* The timing models' input check values are set from the block's own port
  slacks when they are written, so ``make views-check`` confirms them only
  against the same timing. Output tables are moved by a shift of about
  24 ps whose cause in the writer was not found.
* The ``level0_wait`` limit of 1,624 beats leaves room, so a small change
  in the level 0 write rate could still pass.
