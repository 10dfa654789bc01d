Runs
====

Each row is one run of the flow on the full design, in the order the runs
were made. Timing is at SS in the `func` mode with ideal clocks (no clock
tree yet), hold at FF. The RTL column names the commit whose RTL the run
synthesized; a run made from a working tree names the last commit before
it and says so. Records of the runs that decided something are in the files
named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS ps
     - TNS ns
     - Hold ps
     - Overflow
     - DRC
     - Cell area um2
     - Record
   * - first synthesis, N = 3
     - working tree before 8609062
     - synthesis (unplaced)
     - -293.2
     - -215
     - -16.7
     - not routed
     - not routed
     - 13,921
     - *First synthesis count*
   * - global placement 1, N = 3
     - 8609062
     - global placement
     - -286.7
     - -194.8
     - not timed
     - not routed
     - not routed
     - 13,035 (synthesized)
     - *Placement of the first netlists*
   * - global placement 2, N = 2
     - f08ea9b
     - global placement
     - -622.5
     - -339.4
     - not timed
     - not routed
     - not routed
     - 13,733 (synthesized)
     - *Placement of the first netlists*
   * - detailed placement 1, N = 2
     - f08ea9b
     - detailed placement with repair
     - -227.5
     - -156.0
     - -14.6
     - 0 (estimate)
     - not routed
     - 16,777
     - *Placement of the first netlists*
   * - detailed placement 2, N = 2
     - 72cbeb2 (flow of b22e9fc but macro script of 88b9a37)
     - detailed placement with repair, legality check failed
     - -118.0
     - -53.0
     - -14.3
     - 0 (estimate)
     - not routed
     - 16,921
     - *Placement of the first netlists*
   * - detailed placement 3, N = 2
     - 8767c55 (flow of b0d533e)
     - detailed placement with repair, legal
     - -46.3
     - -4.9
     - -14.6
     - 0 (estimate)
     - not routed
     - 16,964
     - *Placement of the first netlists*
