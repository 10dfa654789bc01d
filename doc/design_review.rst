Design review
=============

Each row below is a fault shown by a worked case, with the change that fixed
it and the bench run, assertion or flow run that covers it. Run names are
those of the testbench (`+test=NAME`). The script that builds the design at
`ITERATIONS` 2, 3 and 4 and runs `contention` and `rematch` at each is called the
iterations script here.


Review of the architecture
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A round formed before another round committed a 1-beat packet to
       output 5 still saw output 5 free with credits at the threshold. Once
       that packet ended, the round committed a second match to output 5,
       which drove the credit counter below zero or granted one descriptor
       twice.
     - high
     - Ports are held from commit. The commit check rejects a match whose
       input or output was committed at one of the last N edges, from a
       per-port commit history.
     - `contention` run and the iterations script, with the assertions that
       no credit counter goes below zero and that each descriptor is granted
       once
   * - DR-02
     - At N = 3 and distance 8, the next packet's length was loaded at N+3
       into the only remaining-beat counter while the previous packet had two
       beats to go. The new select fell two beats early and the output was
       released a second time.
     - high
     - A pending length register, moved into the counter when the pending
       match becomes active. The release is decided from the active packet
       only.
     - `long_distance` run, with the assertion that each select stays valid
       for exactly its packet's beats
   * - DR-03
     - At distance 20, 1-beat packets were released while still pending.
       Input 0 gathered pending matches to outputs 7, 9 and 11, which all
       selected it in one cycle, and a second match to output 7 could
       overwrite a pending one and lose a granted TLP.
     - high
     - Only the active match can release its ports, so each port has at most
       one pending match.
     - `long_distance` run, with the assertions that no two outputs select
       one input and that every grant's packet is sent
   * - DR-04
     - When younger rounds masked the ports that an older round had accepted
       tentatively, a dropped accept left an input masked for N-1 more
       rounds. At N = 4 a freed, uncontended output was selected again after
       11 cycles against a bound of 10.
     - medium
     - Rounds in flight do not mask each other. Overlaps are resolved by the
       commit check alone.
     - `rematch` run and the iterations script
   * - DR-05
     - A descriptor to a full VOQ held `ing_ready` low and blocked every class
       of its port. A completion or posted write that the ordering rules let
       pass could not be presented, which can deadlock the switch.
     - high
     - The slot rule gives each ingress port two slots per VOQ, regained with
       each grant of that queue, so a conforming port does not send to a full
       VOQ. A violation still stalls the port and sets `ERR_VOQ_FULL`.
     - `voq_full` run, and in every other run the assertion that no
       descriptor targets a full VOQ
   * - DR-06
     - With synchronously reset port registers, `ing_ready` was still high at
       the first edge after `rst_n` fell. The source counted a descriptor as
       taken while the skid buffer was being cleared, and it was lost.
     - medium
     - `ing_ready`, `ing_gnt_valid`, `xb_sel_valid` and `ring_out_valid` are
       gated by a copy of their domain's reset that is cleared
       asynchronously.
     - `core_reset` and `ring_reset` runs, with the assertion that no
       transfer completes on an edge at which its domain is in reset
   * - DR-07
     - A core reset just after the core half of the ring handshake raised
       its acknowledge cleared the acknowledge and the read data within one
       core cycle. The ring side could take the cleared value, and the access
       was repeated after the reset.
     - medium
     - The core half of the handshake is reset only by the ring reset,
       synchronized to `clk`. It leaves a request unanswered while `rst_n` is
       asserted and completes it once afterwards.
     - `core_reset` run, with a core reset at each handshake phase of a ring
       access
   * - DR-08
     - An `SDFHx1` (97 ps) and a `BUFx4` (71 ps) leave at most 172 ps of
       clock insertion for the crossbar outputs. The plan allowed a 200 ps
       mean with port registers up to 55 ps later, which misses by about
       86 ps.
     - high
     - Strong scan flip-flops at the pins drive their own output buffers. The
       mean insertion is at most 200 ps, and the crossbar registers hang on
       the earliest branches at 150 to 190 ps.
     - placed and post-CTS timing of the `xb_sel` paths at SS, and the
       project's insertion and skew report
   * - DR-09
     - The size table summed to 58,000 cells at N = 3 before the hold buffers
       on the RAM inputs, so the sizing rule would have chosen N = 2.
     - medium
     - The credit arithmetic is shared per egress port and the hold buffers
       are counted. N is set from the count of the first synthesis.
     - first synthesis cell count by unit, in the run records
   * - DR-10
     - The floorplan named sites for 8 RAMs, while 16 need two columns per
       side. A horizontal net can cross a RAM only on M6, and two ports' pin
       bands through one RAM row used up to 97% of the usable tracks.
     - medium
     - Two columns of four RAMs per side, each RAM facing its own ingress
       unit in a channel sized from that unit's area. Nets that cross RAM
       rows are budgeted against the M6 tracks.
     - floorplan and global-route congestion map, with overflow by layer


Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 12 25 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-01
     - Inputs 0 and 1 send 20-beat packets, 0 to output 0 and 1 to output 1,
       staggered by 10 cycles. Whenever one pair is released, the other
       still holds its ports, so the pairs 0 to 1 and 1 to 0 never appear in
       a request matrix and their queues wait forever.
     - high, because a legal steady load starves a queue without end
     - The waiting limit, with one reservation at a time
       (*Sousel-SCHED interface*, Waiting limit).
     - `waiting` run
   * - PR-02
     - Software clears a class enable or raises a threshold after the
       request. In cycle N+3 no class qualifies, and the committed match
       holds its two ports for good.
     - high, because a legal register write hangs two ports until a reset
     - The match is cancelled and both ports are freed
       (*Sousel-SCHED interface*, Class choice and cancel).
     - `waiting` run
   * - PR-03
     - After `rst_n` alone, the neighbours' slot and credit counts no longer
       agree with the block. Slots are lost and credits are counted twice.
     - high, because lost slots stall a port and doubled credits can overrun
       an egress buffer
     - The neighbours' restart rules (*Sousel-SCHED interface*, Neighbours
       after a core reset).
     - `core_reset` run, whose ingress and egress models follow those rules
   * - PR-04
     - A grant can come before its crossbar select, and the interface did
       not say when the ingress port may send.
     - medium, because the fault needs a port that takes the grant as leave
       to send, and the fix changes no logic
     - A grant only queues a packet. Beats move only while the port is
       selected, and each port stores one grant beyond the packet it is
       sending (*Sousel-SCHED interface*, Grant interface).
     - `long_distance` and `workload` runs, whose ingress model sends only
       when selected
   * - PR-05
     - Credits and ring bytes sent just after a reset was released were
       lost, because the reset synchronizer holds the logic in reset for two
       more edges.
     - high, because lost credits leave an egress port short until the next
       reset
     - `core_ready` and `ring_ready` mark the end of each reset, and senders
       wait for them (*Sousel-SCHED interface*, Resets).
     - `core_reset` and `ring_reset` runs, with an access in the first ready
       cycle


Review of the registered release
--------------------------------

This is a review of the RTL change after the freeze that keeps
`xb_beat_sent` inside its own egress tracker. Each tracker now registers its
free mask before the matcher sees it, and a pending match waits only for the
registered matches of the other trackers. The change was checked against the
rules that hold across units (*Sousel-SCHED block plan*, Pipeline and rematch
latency, and *Sousel-SCHED interface*, Scheduling), by working the cases
below through the changed RTL.

These rules still hold without a further change. A port is held from its
commit until its active match releases it, and the registered release
only holds it one cycle longer. A release and a commit still cannot meet on
one port, because the port stays busy until the registered release reaches
the matcher. The debit is now one cycle ahead of the first request matrix
in which its output can be free. Two egress ports still never select one
ingress port, because an input has at most one pending match, and that match
becomes active only after every other tracker's registered match of the same
input has cleared.

.. list-table::
   :header-rows: 1
   :widths: 7 33 12 25 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-01
     - At N = 2 the rematch latency becomes 8 cycles against a bound of 8,
       and at N = 3 and 4 it also equals the bound. Any further register
       between the release and the select, such as one more on the RAM read
       data, breaks the specification's bound.
     - medium, because the bound is met but no cycle of margin is left
     - None in the RTL. The plan states that no spare cycle remains.
     - `rematch` run (`FIGURE rematch_cycles`, goal on the rematch slack)
       and the iterations script at N = 2, 3 and 4
   * - RR-02
     - An uncontended flow at release distance N+4 with packets of N+5
       beats, which ran back to back before the change, now leaves one idle
       cycle between packets.
     - low, because the plan's workload uses distance N+5 and packets of N+6
       beats or more, which is exactly enough
     - The specification now requires distance N+5 and packets of N+6
       beats or more for back-to-back packets.
     - `workload` run (utilization goal of 100%)
   * - RR-03
     - Ingress port 3 ends its packet on egress port 1 in cycle t and has a
       pending match on egress port 6. Port 6 now selects it from cycle t+2
       instead of t+1, so the input idles for one cycle.
     - low, because the specification's no-idle rule covers an uncontended
       output only
     - None. The specification states the idle cycle of an input that
       moves between egress ports.
     - model comparison of every select in the `random` and
       `long_distance` runs
   * - RR-04
     - The `waiting` run's class-change case let the held last beat go in
       the cycle in which the ring request reached `clk`. With the release
       one cycle later, the new `CLASS_ENABLE` was in force before the
       request matrix, so no match was made and no cancel was tested.
     - medium, because the run failed and a cancel would otherwise go
       untested
     - The bench lets the last beat go 1.5 cycles before the ring node
       raises its request, which puts the release one or two cycles ahead
       of the request's arrival and inside the window at every N.
     - `waiting` run, which fails if no cancel occurs
