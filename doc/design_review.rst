Design review
=============

Before design work started, the plan was reviewed against the requirements alone. A fault was recorded only when a
concrete failing case showed it. A second review of the plan added R5-1 and R5-2.
DR-15 was found after release 1.1 by simulations of core resets around APB accesses, and changed the RTL (see the
specification's section on the RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 11 22 8 22 25 12

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
     - State at run R2 (commit 77fa321)
   * - DR-1 Probe latency miscounted
     - The fourth key of a beat taken at edge 0 reached the output register at edge 9 and left at edge 10. The two
       crossing stages then made L = 12, over the limit of 11.
     - Serious
     - L is counted from handshake to handshake, and key 0 takes its directory address straight from the hash logic. This
       gives 6 + k with two spare stages. The outward crossing register now takes one, so L = 7 + k, at most 10.
     - The workload run's ``probe_latency_cycles`` on RTL and on both revisions' final netlists, and a directed run with
       full probe beats right after the second build pass.
     - Passes on the RTL, where the workload run measures L = 10 and the latency run checks 7 + k for each key, and on
       the synthesized netlist and both revisions' final netlists (gate-level simulation of run R2, four starts
       each; ``make bench-figures`` gives the same figures for all three)
   * - DR-2 Registered port handshakes
     - Seen only through a port flop, a one-cycle drop of ``m_axis_tready`` let the next result overwrite an unsent one,
       and waiting for the flop halved the rate. ``s_axis_tready`` could not see ``s_axis_tlast``, so the first probe
       beat was taken right after the second pass and waited through DRAIN, giving L of about 15.
     - Serious
     - Handshake inputs may reach their own interface's handshake flops through a few gates. ``m_axis`` has a two-entry
       output stage, and ``s_axis_tready`` falls right after the last beat of a pass.
     - A run with random one-cycle drops of ``m_axis_tready`` that checks each result exactly once and full rate while
       ready is high, and the directed run of DR-1.
     - RTL, synthesized and both final netlists (run R2): pass (drops run). On the RTL it failed with an 8-entry result queue and passes with 12
   * - DR-3 Result queue reserved per key
     - With ``m_axis_tready`` low, issue took all Q credits. The first key matched two build tuples, and select wrote
       Q + 1 beats into Q entries, losing one.
     - Serious
     - Each further beat of a key, a second match or a further fetch, takes its own credit at select and holds the
       compare stage and the keys behind it.
     - A run with duplicate build keys and long buckets under long gaps of ``m_axis_tready``, with the scoreboard
       checking each match exactly once.
     - RTL, synthesized and both final netlists (run R2): pass (gaps run, duplicate keys up to twelve times and buckets of 17 and 37 entries)
   * - DR-4 Too few scan chains
     - 39 ``clk`` chains held 19,500 flip-flops, while ``WQ_DEPTH`` at 6 needs 19,200 to 21,100. The chains were over
       500 flip-flops or too full to balance, and the south pins cannot change after revision A.
     - Serious
     - 50 chains, 49 on ``clk`` and 1 on ``pclk`` (``scan_in[49:0]``, ``scan_out[49:0]``).
     - The chain-length check in CI, and the scan shift simulation through each chain on both revisions.
     - The chain check passes in CI, and the shift simulation through all 50 chains passes on both revisions' final
       databases (run R2)
   * - DR-5 Revision B does not hold the floorplan
     - One column of four count memories is 134.4 um tall in revision B's 135 um, leaving 0.6 um for both core margins.
       At depth 6 the 115 x 135 um bank field holds 7,100 to 7,500 um2 of queue cells in 9,907 um2 of free area, 72 to
       76% before the clock tree and repair.
     - Serious
     - The count memories stand in two staggered columns, each centred on its lane band. The bank field's width is set
       from the queue area at the chosen depth for a local density below 70% in revision B, and the field may grow west.
     - Revision B's placement run, with its density map and congestion report in a run record.
     - Revision B is routed with the count memories inside the core, 54.9% placed and 58.7% routed, and ends SIGNOFF
       PASS (run R2, with its congestion map). No density map is recorded
   * - DR-6 45% and 55% on one definition
     - (9,000 + 7,444) / (240 x 150) = 45.7% in revision A gives 16,444 / (240 x 135) = 50.8% in revision B, not 55%. A
       CI check at one stage fails one of the revisions.
     - Serious
     - The 45% is taken on the synthesized netlist, as ``CORE_UTILIZATION`` takes it. Scan flops and taps add about 4
       points at placement, which gives about 55% in revision B. The floorplan script reports synthesis, placement and
       route figures for both revisions.
     - The floorplan check in CI on the synthesized netlist with a stated tolerance, and the placed figures in the run
       records.
     - The floorplan check passes on both final databases of run R2: A 45.0% synthesized, 49.2% placed, 52.6%
       routed; B 50.2%, 54.9% and 58.7%
   * - DR-7 One feed point a bump uses the whole IR budget
     - 50 to 55 mW over 0.036 mm2 puts about 6 to 8 mA on a bump. Scaled from a measured grid (2.7% at 5.7 mA a
       bump), one feed point a bump gives 3.0 to 3.7% against the limit of 3%, and a sparse M7 makes it worse. This is
       an estimate.
     - Serious
     - Each 16 um pad feeds all M9 straps of its rail under it. A regular M7 mesh and wide M8 and M9 straps carry the
       current. The grid script fixes pitches and widths.
     - Sign-off's ``ir`` check on both revisions, with the drop of each rail in a run record.
     - Fails in run A2R: 7.1% on VDD and 4.8% on VSS at 100.5 mW, twice the estimate. With M8 and M9 at 8 um per
       rail and feed points along each strap under a pad, run A4 gives 2.29% on VDD and 3.29% on VSS, worst at a
       count memory. With M5 straps at 1.08 um over the count memories, run A5 passes with 1.99% on VDD and 2.70%
       on VSS. Runs R1 and R2 pass in both revisions: A 1.88% on VDD and 2.70% on VSS, B 1.61% and 2.87%
   * - DR-8 Second-pass check misses a changed bucket mix
     - Lane 0 carries buckets {10, 12} in the first pass and {11, 11} in the second, with equal count and equal bucket
       sum. Its tuples overwrite lane 1's slot in bucket 11 and the first slot of bucket 12, with no error.
     - Serious
     - The check compares each lane's tuple count and key sum modulo 2^32. On a mismatch ``ERROR`` is raised and the
       probe side is dropped. The key sum was later replaced by a CRC-32 (R5-2).
     - A run with exactly this case, expecting ``ERROR`` and no result beat but the closing beat.
     - RTL, synthesized and both final netlists (run R2): pass (errors run, partition 0)
   * - DR-9 H3 write between a beat's acceptance and its hash
     - In IDLE with ``CTRL.ENABLE`` still 1, an H3 write reached the registers in the cycle the first beat was taken.
       The matrix changed after that beat was hashed, so the two passes put it in different buckets.
     - Serious
     - H3 writes are taken only while ``CTRL.ENABLE`` is 0 (INIT included), and others end with ``PSLVERR``. The rule
       was later narrowed to INIT and IDLE (R5-1).
     - A run writing H3 with ``CTRL.ENABLE`` at 1 (``PSLVERR``, matrix unchanged) and during INIT (taken).
     - RTL, synthesized and both final netlists (run R2): pass (registers run)
   * - DR-10 Handshakes at the edges of a reset
     - ``rst_n`` falls 0.3 ns after edge n with a beat offered. A synchronously cleared ``s_axis_tready`` is still 1 at
       edge n+1, so a core in reset takes the beat, and ``pready`` behaves the same way. After ``presetn`` rises, an
       access that starts at the next edge is already in its access phase, and a completer waiting for a setup phase
       hangs.
     - Serious
     - The synchronized reset clears ``s_axis_tready``, ``m_axis_tvalid`` and ``pready`` through asynchronous reset
       pins. The completer starts on ``psel`` and ``penable``.
     - Runs that reset each domain alone in mid-traffic, and an access on each port in the first cycle after each reset
       ends.
     - RTL, synthesized and both final netlists (run R2): pass (core_reset and apb_reset runs)
   * - DR-11 Read during write of the count memory
     - Buckets 4 and 5 share a count word and are not forwarded, so the result of a read next to a masked write of the
       same word must be defined.
     - Minor
     - The memory model returns the stored word, old data inside the mask and stored data outside it. The forwarding
       depth of the bump unit follows from the edge of its write.
     - A run with buckets 4, 5, 4, 5 back to back in one lane.
     - RTL, synthesized and both final netlists (run R2): pass (banks run, partition 0)
   * - DR-12 Control outputs unknown after reset
     - ``m_axis_tlast``, ``m_axis_tkeep`` and ``pslverr`` came from data-path registers without reset.
     - Minor
     - They reset.
     - The four-state simulation after reset.
     - Passes (tests/xprop/run.sh, Icarus). Netlists not yet run
   * - DR-13 Unread inputs
     - ``pstrb`` and 28 of the 32 ``s_axis_tkeep`` bits were read by nothing, which sign-off's structure check rejects.
     - Minor
     - ``pstrb`` gives byte enables. A lane needs all eight of its ``tkeep`` bits, and a partly set group is an error
       cause.
     - A run with a partly set ``tkeep`` group and a write with partial strobes.
     - RTL, synthesized and both final netlists (run R2): pass (errors and registers runs)
   * - DR-14 Clock and APB pins over the banks
     - The middles of the south and north edges lay under the first bank of each row.
     - Minor
     - ``clk`` and the APB pins sit at x about 75, over the center region.
     - The pin-side check in CI.
     - The pin-side check passes on both final databases of run R2
   * - R5-1 H3 rewritten mid-partition after ENABLE is cleared
     - Software clears ``CTRL.ENABLE`` during PROBE, which does not stop the partition, and then writes an H3 column.
       The write is taken, the keys hashed after it look in other buckets, and their matches are lost with no error.
     - Serious
     - H3 writes are taken only while ``CTRL.ENABLE`` is 0 and the phase is INIT or IDLE. Any other H3 write ends with
       ``PSLVERR`` and changes nothing.
     - A run that clears ``CTRL.ENABLE`` in mid-partition and writes H3 in each later phase (``PSLVERR``, results
       unchanged), and the same write in IDLE (taken).
     - RTL, synthesized and both final netlists (run R2): pass (registers run). Seen to fail on the RTL with the former rule
   * - R5-2 Key sum misses a changed key mix
     - A lane carries keys {13, 10, 12} in the first pass and {13, 11, 11} in the second, with equal count (3) and equal
       key sum (35). The second pass writes more tuples into the bucket of key 11 than the first counted, and they
       overwrite a neighbour's slots with no error.
     - Serious
     - The check compares each lane's tuple count and a CRC-32 of its valid keys in arrival order.
     - A run with exactly this case, expecting ``ERROR`` with cause MISMATCH and no result beat but the closing beat.
     - RTL, synthesized and both final netlists (run R2): pass (errors run, partition 2). Seen to fail on the RTL with a key sum in place of the CRC
   * - DR-15 Core reset around an APB access
     - ``rst_n`` falls 0.2 ns after the completer forwards a write of ``H3_COL`` and rises 8.7 ns later. The completer's
       copy of the core reset state ends the write with ``PSLVERR``, while the register block, whose handshake the
       reset cleared, takes the request still raised at the release and performs the write. Such a request could
       also be performed twice.
     - Serious
     - The completer ends a forwarded access only on the acknowledge and refuses at once only an access that starts
       while its copy shows the core in reset. The register block's handshake flip-flops take no core reset, and a
       flip-flop captured with the request records whether the core is in reset, which alone decides the outcome
       (commit a2969bd).
     - Bench runs ``reset_window`` (core resets ending near the start of an ``H3_COL`` or CTRL write, and 500 ns
       resets from the start of an ``H3_COL`` write) and ``reset_pulses`` (pulses of 0.3 to 8.5 ns across two back
       to back accesses, and releases near the start of an access)
     - Present in the RTL of run R2. Both runs fail on that RTL and pass on the RTL of commit a2969bd
