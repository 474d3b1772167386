Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup
slack at the slow corner in ns, hold is the worst hold slack in ns, overflow
is the global-route overflow, and area is the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
