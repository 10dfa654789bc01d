Runs
====

Each row is one run of the flow on the full design, in the order the runs
were made. Timing is at SS in the `func` mode, with ideal clocks up to
placement and propagated clocks from the clock tree on, and hold at FF. The
RTL column names the commit whose RTL the run synthesized; a run made from a
working tree names the last commit before it and says so. Records of the
runs that decided something are named in the last column.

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
   * - clock tree 1, N = 2
     - 8767c55 (flow of bb4f22f)
     - clock tree and repair; stage ended on its insertion targets
     - -280.0
     - -87.9
     - -20.3
     - not routed
     - not routed
     - not reported
     - *First clock tree*
   * - global route 1, N = 2
     - 8767c55 (flow of bb4f22f, no repair at global route)
     - global route
     - -348.4
     - -145.3
     - -74.2
     - 0
     - not routed
     - not reported
     - *First routing pass*
   * - detailed route 1, N = 2
     - 8767c55 (flow of bb4f22f)
     - detailed route, stopped by the kernel at 42.1 GB in the second pass
     - not timed
     - not timed
     - not timed
     - 0
     - 47,124 after the first pass
     - not reported
     - *First routing pass*
   * - detailed placement 4, N = 2
     - 82918f1 (flow of 6f6834c), RTL freeze
     - detailed placement with repair, legal
     - -50.0
     - -6.3
     - -14.1
     - 0 (estimate)
     - not routed
     - 17,420
     - *Clock tree at the RTL freeze*
   * - clock tree 2, N = 2
     - 82918f1 (flow of 6f6834c)
     - clock tree and repair
     - -113.5
     - -40.4
     - -20.9
     - not routed
     - not routed
     - not reported
     - *Clock tree at the RTL freeze*
   * - global route 2, N = 2
     - 82918f1 (flow of 6f6834c)
     - global route with repair
     - -147.5
     - -51.3
     - -40.9
     - 0
     - not routed
     - not reported
     - *Clock tree at the RTL freeze*
   * - detailed route 2, N = 2
     - 8767c55 (flow of 1790288, 5 threads)
     - detailed route, fill and GDS
     - -317.1 (extracted, flow)
     - -194.3
     - -69.9
     - 0
     - 0
     - not reported
     - *First routing pass*, *First whole sign-off run*, *Extraction
       correlation fit*
   * - power grid, RAM stacks of 8 rows
     - 223bd86 (flow of the working tree)
     - power grid
     - not reported
     - not reported
     - not reported
     - not routed
     - 0 of M6.W.2 on the RAM clips
     - not reported
     - *RAM grid via stacks*
   * - clock tree levels, N = 2
     - 82918f1 (flow of a7b35cd, setup repair off, 3 threads)
     - clock tree and hold repair, rebuilt from the freeze run's stitched database
     - -224.4 (not repaired)
     - not repaired
     - -52.5 (against unrepaired setup)
     - not routed
     - not routed
     - not reported
     - *Clock tree levels and stray registers*
   * - global placement 3, N = 2
     - 223bd86, 8 threads
     - global placement, egress region
     - -371.7
     - -458.1
     - not timed
     - 684 (estimate, 5.81% of tiles)
     - not routed
     - not reported
     - *Unit placement by data flow*
   * - global placement 4, N = 2
     - 223bd86 (working tree), 4 threads
     - global placement, held regions for four units
     - -600.5
     - -382.0
     - not timed
     - 9,447 (estimate, 34.35% of tiles)
     - not routed
     - not reported
     - *Unit placement by data flow*
   * - global placement 5, N = 2
     - 223bd86 (working tree), 4 threads
     - global placement, seeded units
     - -327.0
     - -107.2
     - not timed
     - 245 (estimate, 3.36% of tiles)
     - not routed
     - not reported
     - *Unit placement by data flow*
   * - r2, N = 2
     - eae0d7c (flow of e8a1d25, 8 threads)
     - clock tree, stopped in its hold repair
     - -95.2 (detailed placement); -148.3 after the tree, before repair
     - -18.0 (detailed placement)
     - -14.4 (detailed placement); -202.0 at SS after the tree
     - not routed
     - not routed
     - 17,788.5
     - *Crossbar beat paths*
   * - r3, N = 2
     - 5541789 (flow of b68fbff, 8 threads)
     - detailed placement
     - 0.0
     - 0.0
     - -14.5
     - not routed
     - not routed
     - 17,976.0
     - *Crossbar beat paths*
   * - floorplan before and after flow/tech, N = 2
     - 81271ce (second run on the working tree), 1 thread
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 15,006.8 (synthesized)
     - *Technology set-up in flow/tech*
   * - r3 tree, gated side in fewer stages, N = 2
     - 5541789 (flow of 81271ce with a working tree's tree stage, 2 threads)
     - clock tree; the stage runs stopped in or before repair, figures from a tree-only run
     - -95.4 (not repaired)
     - -40.9 (not repaired)
     - -172.2 (not repaired)
     - not routed
     - not routed
     - not reported
     - *Clock tree levels and stray registers*
   * - r3 tree, branch levels folded, N = 2
     - 5541789 (flow of 81271ce with a working tree's tree stage, 2 threads)
     - clock tree; the stage run stopped in repair_design (ORD-2018), figures from a tree-only run
     - -90.2 (not repaired)
     - -32.5 (not repaired)
     - -160.1 (not repaired)
     - not routed
     - not routed
     - not reported
     - *Clock tree levels and stray registers*
   * - r3 tree and global route, N = 2
     - 5541789 (flow of bfeaa28 on the placement of b68fbff, 8 threads)
     - global route with repair
     - -53.6 after the tree; -88.8 after global route
     - -8.1 after the tree; -27.9 after global route
     - -17.0 after the tree; -58.0 after global route
     - 0
     - not routed
     - not reported
     - *Crossbar beat paths*
   * - r4 tree, crossbar taps 35 ps early, N = 2
     - 5541789 (flow of 1dcb7b9 on run r3's stitched database, 8 threads)
     - clock tree, then global route
     - -25.5 after the tree; -66.0 after global route
     - -1.2 after the tree
     - -52.5 after the tree; -117.5 after global route
     - 0
     - not routed
     - not reported
     - *Crossbar beat paths*
   * - r5 tree, crossbar and beat taps early, N = 2
     - 5541789 (flow of 52561d9 on run r3's stitched database, 8 threads)
     - clock tree
     - -57.8 after the tree
     - -14.1 after the tree
     - -38.2 after the tree
     - not routed
     - not routed
     - not reported
     - *Crossbar beat paths*
   * - r6 tree, crossbar branch 35 ps early, N = 2
     - 5541789 (new build; flow of 5645628, 8 threads)
     - clock tree, then global route
     - -57.7 after the tree; -86.8 after global route
     - -6.3 after the tree; -17.3 after global route
     - -24.2 after the tree; -6.2 after global route
     - 0
     - not routed
     - not reported
     - *Crossbar branch*
   * - r6b tree, crossbar branch 45 ps early, N = 2
     - 5541789 (flow of 5645628 with the offset at -45, 8 threads)
     - clock tree; stopped after its reports, no database (script edited during the run)
     - -41.4 after the tree
     - not reported
     - -33.3 after the tree
     - not routed
     - not routed
     - not reported
     - *Crossbar branch*
   * - r6c tree, crossbar branch 65 ps early, N = 2
     - 5541789 (flow of 2f6d5fa, 8 threads)
     - clock tree, then global route
     - -25.2 after the tree; -64.6 after global route
     - -0.5 after the tree; -5.1 after global route
     - -4.4 after the tree; -0.2 after global route
     - 0
     - not routed
     - not reported
     - *Crossbar branch*
   * - r6d tree, crossbar branch 85 ps early, N = 2
     - 5541789 (flow of 2f6d5fa with the offset at -85, 8 threads)
     - clock tree, then global route (hold repair still running when this record was written)
     - -11.1 after the tree; -153.1 at global route before repair, -56.2 after its setup repair, before the nets were routed again
     - -0.1 after the tree; -0.9 after global route's setup repair
     - -59.7 after the tree; -90.4 at global route before repair
     - 0 before repair
     - not routed
     - not reported
     - *Crossbar branch*
   * - r7 tree, chains end on the branch, branch 85 ps early, N = 2
     - 5541789 (stitch of f6f56a5, tree of f6f56a5 with the offset at -85, global route of bef2c9f; 8 threads)
     - clock tree, then global route (stopped by hand in hold repair, no database)
     - -10.8 after the tree; -91.9 at global route before repair, -58.7 after its setup repair
     - -0.02 after the tree; -1.0 after global route's setup repair
     - -31.1 after the tree; -38.1 at global route before repair
     - 0 before repair
     - not routed
     - not reported
     - *Crossbar branch*
   * - r7b tree, crossbar registers at their pins, branch 85 ps early, N = 2
     - 5541789 (stitch of f6f56a5, tree and global route of bef2c9f; 8 threads)
     - clock tree, then global route; detailed route (52,257 violations after the first pass, 10,361 after the second, 8,276 after the third, 240 after the fourth, 0 at the end; 3 h 57 min, 48.0 GB; *Detailed route of run r7b*); fill and GDS; ECO in place (flow 88fc20e, 212 flavour swaps); whole sign-off run on the ECO database (*Sign-off of run r7b*)
     - -11.7 after the tree; -82.8 at global route before repair, 0.1 after two repair rounds; -28.1 extracted after routing (sign-off equal); 5.4 after the ECO (every slack item of sign-off passed)
     - -0.09 after the tree; 0 after global route; -2.27 after routing; 0 after the ECO
     - -18.0 after the tree; -49.4 at global route before repair, 3.8 after; 0.4 extracted after routing and after the ECO
     - 0 (M3 at 63.55%)
     - 0 (router); sign-off DRC passed
     - not reported
     - *Crossbar branch*, *Detailed route of run r7b*, *Sign-off of run r7b*
   * - r7c rebuild of r7b on a new machine, N = 2
     - 5541789 (flow of ba849d5, stages up to global route as bef2c9f; 8 threads)
     - clock tree; global route stopped twice with GRT-0228 at round 1's first setup move, with and without flavour swaps
     - 0.0 after placement; -11.7 after the tree; -84.0 at global route before repair
     - -0.09 after the tree
     - -14.5 after placement; -18.0 after the tree; -32.8 at global route before repair
     - 0 before repair
     - not routed
     - not reported
     - *Rebuild of run r7b on a new machine*
   * - r8 rebuild on another new machine, global route without a nested incremental session, N = 2
     - 5541789 (stages to the tree as run r7c; global route of 63478dc, ECO of 15c7210; 8 threads)
     - clock tree, global route, detailed route (51,933 violations after the first pass, 0 at the end; 1 h 55 min, 47.4 GB), fill and GDS, ECO in place; whole sign-off run on the ECO database (*Global route without a nested incremental session*)
     - -11.7 after the tree; -84.0 at global route before repair, -1.9 after; -37.0 extracted after routing; 5.1 after the ECO
     - -0.09 after the tree; -0.002 after global route; -4.6 extracted after routing; 0 after the ECO
     - -18.0 after the tree; -32.8 at global route before repair, -13.5 after; -7.1 extracted after routing; -6.1 after the ECO (two endpoints behind xb_beat_sent[13])
     - 0 (M3 at 63.9%)
     - 0 (router)
     - not reported
     - *Global route without a nested incremental session*
   * - r8 ECO with hold buffers, two attempts on run r8's fill database, N = 2
     - 5541789 (run r8's routed and filled database; ECO of this record's commit run from a working tree, 8 threads)
     - ECO: flavour swaps as run r8, then 30 and 8 hold buffers and a detailed route of their nets; both routes stopped in their third pass with DRT-1231 on a pin no buffer touches, so no database was written (*Hold buffers in the ECO on run r8*)
     - 5.1 after the swaps, unchanged by the buffers on the estimate
     - 0 after the swaps
     - -6.1 after the swaps; 5.0 and 2.2 with the buffers on the estimate, not routed
     - not run (global route incremental only)
     - 395, 321 (attempt 1); 349, 313 (attempt 2) after the router's first two passes
     - not reported
     - *Hold buffers in the ECO on run r8*
   * - r8e ECO with hold buffers routed, on run r8's fill database, N = 2
     - 5541789 (run r8's routed and filled database; ECO of this record's commit, 8 threads)
     - ECO: flavour swaps, 49 cells slowed for hold, 13 hold buffers, 21 nets routed again (379, 313, 312, 3 violations after the first four passes, 0 at the end; 66 min, 49.0 GB with swap); whole sign-off run on the result, SIGNOFF OPEN on the shift port rows and three faults only (*Hold buffers in the ECO on run r8*)
     - 3.3 by the flow's extraction and by sign-off
     - 0
     - -0.1 by the stage (port shift measured before the route), 1.3 read afresh; 1.8 by sign-off in both modes
     - not run (global route incremental only)
     - 0 (router); sign-off DRC passed
     - 19,202 (sign-off)
     - *Hold buffers in the ECO on run r8*
   * - r9 full run from a clean checkout, N = 2
     - 5541789 (flow of 037a4ac, 8 threads, empty build folder)
     - `make signoff`: synthesis to detailed route (0 violations; 2 h 19 min, 47.4 GB), fill and GDS; ECO (215 setup swaps, 11 slowed for hold, 35 hold buffers) routing again after DRT-1231 on a scan input when the session ended; the machine was replaced before the next session, so the ECO never ended and views, sign-off and own checks never ran (*Full run from a clean checkout*)
     - -11.1 after the tree, -23.0 at global route, -21.5 extracted before the ECO
     - -0.1 (tree), -0.1 (global route)
     - -18.2 after the tree, 9.9 at global route, -4.8 extracted before the ECO
     - 0
     - 0 (router)
     - not reported
     - *Full run from a clean checkout*
   * - r10 full run from a clean checkout on a new machine, N = 2
     - 5541789 (flow of d875ba4 to the placement, 5ecf344 after, 8 threads, empty build folder)
     - `make signoff`, stopped in global route's first hold repair after almost three hours (tree repair with a hold margin of 0); run r10b restarts from the scan stitch with 10 ps (3858075) (*Full run r10*)
     - -11.1 after the tree, -113.9 at global route before repair, -23.7 after the first setup repair
     - -0.1 (tree)
     - -36.5 after the tree (-36.9 with the shift paths), -49.4 at global route before repair
     - 0 before repair
     - not run
     - not reported
     - *Full run r10*
   * - r11 full run from a clean checkout on a new machine, N = 2
     - a543993 (flow of a543993, 8 threads, empty build folder)
     - `make signoff`, in detailed route's first pass when the session ended (*Full run r11*)
     - -0.3 after placement, -6.3 after the tree, 0.0 at global route (-75.7 before repair)
     - -0.03 (tree), 0.0 (global route)
     - 1.1 after the tree (0.7 with the shift paths), -8.7 at global route (TNS -56.5 ps)
     - 0
     - not routed
     - 17,778 (placed standard cells)
     - *Full run r11*
   * - r12 full run from a clean checkout on a new machine, 14 threads, N = 2
     - a543993 (flow of ea59720, and c52134c from detailed route on)
     - `make signoff`, detailed route ended (0 violations, every net routed); fill and the ECO after it (*Full run r12*)
     - -0.3 after placement, -6.3 after the tree, 0.0 at global route (-75.7 before repair)
     - -0.03 (tree), 0.0 (global route)
     - 1.1 after the tree (0.7 with the shift paths), -8.7 at global route (TNS -56.5 ps)
     - 0
     - 0 after detailed route
     - 17,778 (placed standard cells)
     - *Full run r12*
   * - r13 full run from a clean checkout on a new machine, 14 threads, N = 2
     - a543993 (flow of a76e06a, and the ECO of 7334e8b after the first ECO failed)
     - `make -j3 handoff`: every stage to the ECO's GDS; the first ECO failed its slew check (20 pins over the limit on two nets), the ECO of 7334e8b passed every check with 2 slew buffers and 195 hold buffers; the hand-off views were being built when the machine was shut down, so the run has no sign-off (*Full run r13*)
     - -0.3 after placement, -6.3 after the tree, 0.0 at global route, -42.0 extracted before the ECO, 1.9 by the ECO's extraction
     - -0.03 (tree), 0.0 (global route), -12.2 extracted before the ECO
     - 1.1 after the tree, -8.7 at global route, -7.8 extracted before the ECO, 1.3 by the ECO's extraction
     - 0
     - 0 after detailed route and after the ECO's route
     - not reported
     - *Full run r13*
   * - r14 full run from a clean checkout on a new machine, 14 threads, N = 2
     - a543993 (flow of 43a58ef, the same as 7334e8b)
     - `make build/flow/7_eco.gds`: every stage to fill and GDS; the ECO's route of the whole die stopped three times with DRT-1231 on scan flip-flop pins it had not touched, and its fourth route ended with 1,209 violations (900 of them on clock nets), so the ECO failed and the run has no sign-off (*Full run r14*)
     - -0.3 after placement, -6.3 after the tree, 0.0 at global route, -42.3 extracted before the ECO
     - -0.03 (tree), 0.0 (global route), -10.6 extracted before the ECO
     - 1.1 after the tree, -8.7 at global route, -8.6 extracted before the ECO
     - 0
     - 0 after detailed route (six passes)
     - not reported
     - *Full run r14*
   * - r14e the ECO of 4fbc10e on run r14's filled database, 14 threads, N = 2
     - a543993 (stages of 43a58ef, ECO of 4fbc10e)
     - `make build/flow/7_eco.gds`: only the ECO ran; its route of every net ended with 0 violations and no DRT-1231 stop; hand-off views built, sign-off run stopped after its first groups for the ECO of a483361 (*Full run r14*)
     - -11.4 by the ECO's extraction
     - -0.09 by the ECO's extraction
     - -1.6 by the ECO's extraction
     - 0
     - 0 after the ECO's route
     - not reported
     - *Full run r14*
   * - r14f the ECO of a483361 on run r14's filled database, 14 threads, N = 2
     - a543993 (stages of 43a58ef, ECO of a483361)
     - `make build/flow/7_eco.gds` (only the ECO ran; its route of every net ended with 0 violations, then 46 flavour swaps on its extraction), `make -j3 handoff`, `make handoff-install`, the whole `signoff run --record`: SIGNOFF OPEN, 28 passed; open: sdc (the crossbar ports in `shift`) and faults (*Full run r14*)
     - -11.4 after the ECO's route, 5.1 by the ECO's extraction and by sign-off
     - 0.0 by the ECO's extraction
     - 0.2 by the ECO's extraction, 0.4 by sign-off
     - 0
     - 0 after the ECO's route; DRC and LVS pass in sign-off
     - 18,947 (standard cells, by sign-off)
     - *Full run r14*
   * - r15 full run to fill from an empty build folder on a new machine without swap, 14 threads, N = 2
     - a543993 (flow of the commit that lands *Full run r15*)
     - `make grt`, `make drt`, `make finish`, then `make eco`, which stopped with a segmentation fault on jemalloc in its fourth round of swaps: the router's process on jemalloc, peak 43.7 GB against run r14's 48.9 GB, the same passes and the same extracted figures as run r14's; no views or sign-off (*Full run r15*)
     - -0.3 after placement, -6.3 after the tree, 0.0 at global route, -42.3 extracted before the ECO
     - -0.03 (tree), 0.0 (global route), -10.6 extracted before the ECO
     - 1.1 after the tree, -8.7 at global route, -8.6 extracted before the ECO
     - 0
     - 0 after detailed route
     - not reported
     - *Full run r15*
   * - r16 the ECO of the commit that lands *Full run r16* on run r15's filled database, 14 threads, N = 2
     - a543993 (stages of run r15's flow, ECO in three sessions)
     - `make eco` (first and last sessions on the C library's allocator at 7.4 and 6.5 GiB, the route of every net on jemalloc at 43.1 GiB, 0 violations), `make -j3 handoff`, `make handoff-install`, `make signoff`: SIGNOFF OPEN, 28 passed; open: sdc (the crossbar ports in `shift`) and faults, the same 19 figures as run r14f (*Full run r16*)
     - -11.4 after the ECO's route, 5.1 by the ECO's extraction and by sign-off
     - 0.0 by the ECO's extraction
     - 0.2 by the ECO's extraction, 0.4 by sign-off
     - 0
     - 0 after the ECO's route; DRC and LVS pass in sign-off
     - 18,947 (standard cells, by sign-off)
     - *Full run r16*
