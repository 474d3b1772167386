Metal-only change on a scratch layout
=====================================

``make eco-metal`` was tried once with the change in
``runs/metal-eco-trial.tcl``, which puts the spare inverter nearest to the
register of bit 0 of the AXI4-Lite read data in front of that register's
``D`` pin, so the bit reads back inverted. The change exercises the stage
and is part of no release.

The base was a development layout with spares, ``build/dev-eco2``: the flow
of commit 576712c through the first ECO round, then the second ECO round and
the finishing stage of commit b87ad02 (``6_final.odb``, SHA-256 beginning
``14bcc1d6b723``). It holds the same 58 clusters as the release layout. The
command was::

   make eco-metal IPM_BUILD=build/dev-eco2 ECO_BUILD=build/dev-eco2-metal \
     ECO_CHANGE=runs/metal-eco-trial.tcl ROUTE_THREADS=4

.. code-block:: text

   ECO: spare_12_inverter lies 163.5 um from the register
   ECO: connected spare_12_inverter/A to u_regs.read_value\[0\]
   ECO: connected u_regs.s_axil_rdata\[0\]$_DFF_PN0_/D to eco_rdata0_inverted
   ECO: connected spare_12_inverter/Y to eco_rdata0_inverted
   ECO: wires of 3 nets cleared
   ECO: 0 router markers, 0 antenna violations, 0 nets unrouted
   Report: setup_wns_slow_ns                0.081
   Report: hold_wns_fast_ns                 0.050

The three cleared nets are the register's old data net, the inverter's tie
net and the new net. The stage wrote ``6_final.odb``, ``.def``, ``.v`` and
``.gds`` into ``build/dev-eco2-metal`` and held every cell to its base
master, place and orientation.

Sign-off
--------

``signoff run signoff/ipm_metal_eco.toml --only
frozen,routing,antenna,drc,lvs -D base=build/dev-eco2 -D
layout=build/dev-eco2-metal -j 4 --out build/dev-eco2-metal/signoff``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 40 s
   PASS  frozen       7 of 7 items passed, 103 s
   PASS  routing      6 of 6 items passed, 257 s
   PASS  lvs          10 of 10 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 1957 s
   SIGNOFF PARTIAL ipm_metal_eco (not signed off): 5 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets rerouted (``frozen``)
     - 4
   * - Ports, clock tree, placement, base layers, pins, pin order, outline
     - 0 changes each
   * - DRC
     - 0 violations of 862 KLayout rules (density not checked)
   * - LVS
     - clean, 189,591 instances, 59,823 nets, 184 ports

``[frozen]`` counts one net more than the stage cleared. The extra one was
not identified. Timing, the bench and equivalence were not run on the
changed layout, because the change alters the function on purpose.
