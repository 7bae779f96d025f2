Specification
=============

Salinas-HJE is a hash-join engine for one build partition of up to 2,048 tuples. It is built flat in ASAP7 for a 1.0 GHz
core clock from about 50,000 standard cells and 13 SRAM macros. The build side arrives twice on a 256-bit AXI4-Stream
with four tuples a beat, and the probe side follows on the same stream. Each match leaves as one beat on a 128-bit
AXI4-Stream with the key and both payloads. Software loads the H3 hash matrix and reads status over APB4.

The ports, the registers and the behaviour seen at them are given in :doc:`interface`. This document describes how the
engine is built, clocked, tested, placed and powered.

Operation
---------

A partition runs through the phases below. The sequencer (``hje_seq``) moves on at the last beat of each pass
(``s_axis_tlast``) and when the internal work of a phase is finished.

.. list-table::
   :header-rows: 1
   :widths: 12 66 22

   * - Phase
     - Work
     - Rate
   * - INIT
     - After a core reset the four count memories are written to zero, one word of each per cycle. The stream input is
       not ready.
     - 128 cycles
   * - IDLE
     - The engine waits for ``CTRL.ENABLE`` and the first beat, which starts the partition.
     -
   * - HIST
     - First build pass. Each lane hashes its key to a bucket and increments that bucket's count in the lane's count
       memory.
     - 4 tuples/cycle
   * - PREFIX
     - The counts are turned into per-lane write pointers in place, one bucket per cycle, and the offset and length of
       each bucket are written to the directory.
     - about 520 cycles
   * - SCATTER
     - Second build pass. Each lane increments its bucket's pointer. The value before the increment is the tuple's
       address in the data banks.
     - 3 or more tuples/cycle on uniform keys
   * - DRAIN
     - The engine waits until all write queues are empty and the last bank write is done.
     -
   * - PROBE
     - Each key reads the directory, fetches up to eight candidates from all banks in one access and compares them in
       parallel. The count memories are cleared in the background.
     - 1 key/cycle
   * - END
     - When the clear has finished, the closing beat ends the partition's result stream and ``DONE`` is set.
     -

Three faults stop the work on a partition: more than 2,048 tuples in the first pass, a second pass that differs from the
first, and a ``s_axis_tkeep`` group that is only partly set. After a fault the engine still takes beats at full rate up
to the end of the probe side, does no further bucket work and closes the result stream normally. The exact outcome is
given in :doc:`interface`.

The second pass is checked lane by lane. During each pass the sequencer keeps, for each lane, the tuple count and a
CRC-32 over the lane's valid keys in arrival order, and it compares the two passes when the second one ends. A CRC-32
always finds a change of a single key. Any other change escapes with a probability of about 2^-32. Because the mismatch
is known only after the second pass, the probe side of that partition is taken and dropped.

Data layout
-----------

The build tuples are stored as one array of 2,048 entries in radix order. Bucket b owns the entries from ``offset(b)``
to ``offset(b) + length(b) - 1``. Inside a bucket the tuples of lane 0 come first, then those of lanes 1, 2 and 3. Entry
a is held in bank ``a[2:0]`` at row ``a[10:3]``, so any eight consecutive entries lie in eight different banks and one
read of all banks reaches a whole bucket of up to eight entries.

With ``count(l, b)`` the number of first-pass tuples of lane l in bucket b, the prefix sum gives:

* ``length(b) = count(0, b) + count(1, b) + count(2, b) + count(3, b)``
* ``offset(b) = length(0) + ... + length(b - 1)``
* ``pointer(l, b) = offset(b) + count(0, b) + ... + count(l - 1, b)``

Each 64-bit word of a count memory holds four 16-bit fields, and bucket b is field ``b[1:0]`` of word ``b[8:2]``. A
count or pointer never exceeds 2,048, so the low 12 bits of a field are used.

Word w of the directory holds bucket 2w in bits 31:0 and bucket 2w+1 in bits 63:32. Each half holds the offset in bits
10:0 and the length in bits 22:11, and bits 31:23 are zero. Note that each empty bucket after the last tuple of a full
partition has offset 2,048, which wraps to 0 in 11 bits. This is harmless because its length is 0.

Units
-----

Each module is in its own file. SRAMs, clock gates and synchronizers are instantiated only through wrappers
(``hje_ram_256x64``, ``hje_regfile_128x64``, ``hje_clock_gate``, ``hje_sync`` and ``hje_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Module
     - Instances
     - Job
   * - ``hje_top``
     - top level
     - Ports, reset synchronizers, wiring of the units, scan ports
   * - ``hje_ingress``
     - ``u_ingress``
     - Port register of ``s_axis``, lane valid, ``s_axis_tready`` by phase, pacing of probe beats
   * - ``hje_hash``
     - ``u_hash0`` to ``u_hash3``
     - H3 hash of one key, nine bucket bits, bit i the parity of ``key & H3_COLi``
   * - ``hje_bump``
     - ``u_bump0`` to ``u_bump3``
     - Read, forward, increment and write of one lane's count or pointer field. Holds the lane's count memory
       (``u_count``)
   * - ``hje_prefix``
     - ``u_prefix``
     - Prefix sum over 512 buckets and four lanes, pointer write-back, directory writes
   * - ``hje_scatter``
     - ``u_scatter``
     - Staging of bumped beats, 32 credit counters, the common stall, lane buses to the bank field
   * - ``hje_bank_tile``
     - ``u_bank_tile0`` to ``u_bank_tile7``
     - Four write queues of ``WQ_DEPTH`` entries, the bank write arbiter, the data bank (``u_bank``), the probe
       row register and comparator
   * - ``hje_probe``
     - ``u_probe``
     - Key issue, the directory (``u_directory``), bank rows and candidate mask, long-bucket fetches, match select
   * - ``hje_egress``
     - ``u_egress``
     - Result queue, two-entry ``m_axis`` output stage, credits back to probe and select
   * - ``hje_seq``
     - ``u_seq``
     - Phase sequencer, tuple counters, error detection with the per-lane counts and CRCs
   * - ``hje_regs``
     - ``u_regs``
     - Core-side registers, among them the H3 matrix, control, status and interrupt
   * - ``hje_apb``
     - ``u_apb``
     - APB4 completer on ``pclk``, request and acknowledge handshake to ``hje_regs``, ``irq``

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 22 28

   * - Memory
     - Macro
     - Size (um)
     - Instances
     - Use
   * - Count and pointer
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4, ``u_bump0/u_count`` to ``u_bump3/u_count``
     - One read and one write port, ``rclk`` and ``wclk`` tied to ``clk``, bit write mask
   * - Directory
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1, ``u_probe/u_directory``
     - Single port, two buckets a word
   * - Data bank
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8, ``u_bank_tile0/u_bank`` to ``u_bank_tile7/u_bank``
     - Single port, one tuple a row

Both macros come with one typical Liberty view only (218 ps clock to output, 50 ps setup and hold), so sign-off derates
them by 10%, and timing figures through a macro are estimates. All their signal pins lie on the left edge on M4. A macro
is therefore placed R0 or MY with that edge facing its logic.

The single-port RAM takes a read or a write at each edge and presents read data after that edge. A read with the write
enable set returns the old word.

The kit has no usable model of ``fakeregfile_128x64``, so the project's own model defines its behaviour. The read
address is captured at a clock edge and the data appears after that edge. A write changes only the bits whose mask bit
is set. When a read and a write of the same word fall on one edge, the read returns the word as stored before that edge
in all bits. Inside the write mask that is the old data. Outside the mask it is the stored data, which the write leaves
unchanged.

Count and pointer bump
----------------------

The bump is the tightest loop of the design, so it is built and timed first. For each tuple the lane reads the word of
its bucket, selects the bucket's field, increments it and writes the field back through the bit mask. In HIST the value
is a count. In SCATTER it is a pointer, and the value before the increment goes out as the tuple's address.

A tuple whose read is captured at edge e has its incremented field registered at edge e+1. The next tuple of the same
bucket is read at edge e+1, before that value is in the memory, so it must take the value by forwarding. Forwarding
compares bucket numbers held in registers only, and the newest matching value wins. The number of sources follows from
the edge at which the write reaches the memory.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Write data taken from
     - Memory write at
     - Stale reads behind it
     - Forwarding sources
   * - the increment logic, unregistered
     - edge e+1
     - one tuple
     - the increment register
   * - the increment register
     - edge e+2
     - two tuples
     - the increment register and a copy of it one cycle older

``hje_bump`` writes from the increment register, so it forwards from both sources. The second source covers a tuple two
behind with a different bucket in between (buckets 7, 9, 7), whose read falls on the edge of the first write and
therefore returns the old field.

At the slow corner the loop has the 1.0 ns cycle less 30 ps of uncertainty and the macro's 240 ps derated clock to
output. That leaves about 0.7 ns for the field select, the forwarding mux, the 12-bit increment and the register setup.

Neighbouring buckets in one word (4 then 5) need no forwarding. The masked write of field 0 leaves field 1 stored, and
by the rule above a read of that word on the same edge returns field 1 correctly. PREFIX meets the same case when it
reads bucket b+1 on the edge that writes the pointer of bucket b, and the same rule makes that read correct.

PREFIX reads bucket b from all four count memories at once, computes the four pointers and the bucket's length, and
writes the pointers back into their fields. It keeps the directory half of bucket 2w and writes word w once bucket 2w+1
is done, because the directory has no write mask. The 512 buckets and the pipeline take about 520 cycles. The background
clear in PROBE writes zero to all words of the four count memories in 128 cycles.

Scatter, credits and the common stall
--------------------------------------

A bumped beat waits in a staging register in ``hje_scatter``. Each of its tuples goes to the write queue of its lane in
the bank given by its address, and each of the 32 queues (four lanes times eight banks) has a credit counter in the
scatter unit. A counter starts at ``WQ_DEPTH``, drops when a tuple leaves staging for that queue and rises when the bank
tile returns a credit, registered, for a tuple it has written. A beat leaves staging only when all of its tuples have a
credit, so one full queue stops all four lanes at once.

The stall is computed from the credit counters and staging state, which are local registers, and it is itself
registered. It reaches the pipeline registers through the enables of their clock gates rather than through a hold mux at
each flop. A bump read cannot be taken back once issued, so the bump pipeline never stops. Instead the ingress stops
issuing early enough that staging can take the beats already on their way. At most three beats arrive after the first
cycle in which the scatter unit shows it is not ready, and staging has room for them.

Each lane bus carries the tuple, its bank row, its bank and a valid bit. It is registered once at the scatter unit and
once more at the bank tiles, so crossing the macro field takes one whole cycle.

Write queues and bank write arbiter
-----------------------------------

Each bank tile holds four write queues, one for each lane, of ``WQ_DEPTH`` entries. An entry is 72 bits, the 64-bit
tuple and its 8-bit row. A tuple arriving on lane l is put into queue l of the tile named by its bank. Each cycle the
tile writes one tuple into its bank from one of the non-empty queues and returns the credit of that queue.

The queue is chosen by a 4:1 matrix arbiter (Zhou et al., Design of Grouped and Mixed Parallel Arbiter for NoC,
section 2.1). It keeps one priority bit for each of the six lane pairs. A requesting lane wins when it has priority over
every other requesting lane, and the winner then loses priority against all three others. The arbiter is fair to the
four lanes and needs only the requests of the same cycle, so the write decision and the dequeue fit in one cycle.

Two queues cannot hold the same address, because each address comes from a distinct pointer value. The order in which
tuples of one bucket reach the bank is free, because a probe compares all candidates of the bucket. In PROBE the tiles
only read, and DRAIN has emptied the queues before.

Probe pipeline and latency
--------------------------

Latency L is counted from the rising edge that transfers a beat at ``s_axis`` to the rising edge that transfers the
first match of one of its keys at ``m_axis``, with ``m_axis_tready`` high. The limit is 11 cycles for each key. For the
key in the k-th valid lane of the beat (k = 0 to 3) the stages fall on these edges.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Edge
     - Stage
     - Work
   * - 0
     - accept
     - The beat is captured in the ingress register.
   * - 1+k
     - issue
     - The directory captures the key's word address. Key 0 takes it straight from the hash logic behind the ingress
       register. Keys 1 to 3 take it from the hash register loaded at edge 1.
   * - 2+k
     - row
     - The directory word is read and its bucket half selected. The eight bank rows and the candidate mask are computed
       and registered in the probe unit, at the centre of the die.
   * - 3+k
     - cross
     - The rows, the mask and the key cross the macro field and are registered in the bank tiles.
   * - 4+k
     - fetch
     - Each bank captures its row address.
   * - 5+k
     - compare
     - Each tile compares the stored key with the probe key and registers the hit and the build payload.
   * - 6+k
     - select
     - The matching payload is selected and loaded into the ``m_axis`` output stage, and ``m_axis_tvalid`` presents it.
   * - 7+k
     - transfer
     - The result is taken at ``m_axis``.

This gives L = 7 + k, at most 10 for the fourth key, and one cycle to spare. Two spare cycles are reserved for register stages
on the two crossings of the macro field. The outward crossing, from the row logic to the tiles, uses one of them,
because the row logic after the directory read leaves no time for a wire of about 100 um in the same cycle. The return
crossing, from the compare registers to select, keeps the last spare cycle. Both revisions ship from one netlist, so such
a stage must be in the RTL before freeze. The bench reports the largest L of its workload run as
``probe_latency_cycles``.

For a bucket at offset o, bank j reads row ``o[10:3] + (j < o[2:0])``. Its word is candidate ``i = (j - o[2:0]) mod 8``
of the bucket, which is valid when i is less than the bucket's length.

In PROBE the ingress takes a beat only when the beat's first key can issue at the next edge. At full rate that is one
beat every four cycles, so no beat waits in a buffer and L does not grow.

Two cases need more than one pass through the back of the pipeline, and both stop issue:

* A bucket of more than eight entries is fetched again at offset + 8, + 16 and onwards. The row stage keeps the key and
  sends one further fetch per cycle until all candidates have been read. The next key waits in the issue stage, and the
  directory reads its address again each cycle, so its output does not change.
* A key with several matches sends one result beat for each. Select keeps the key's remaining matches and sends one per
  cycle. Its hold signal, registered, freezes the compare registers and the probe stages behind them. The banks and the
  directory read their held addresses again, so their outputs stay the same until the hold is released.

Each of these cases delays the keys behind it by one cycle for each further fetch or match. The limit of 11 cycles
applies to keys that meet neither case ahead of them.

Result-queue credits
~~~~~~~~~~~~~~~~~~~~

The result queue and the output stage are reserved by result beat, not by key. Issue takes one credit for each key it
starts. A key's first result beat uses that credit. Every further beat of a key, a second match or the result of a
further fetch, takes its own credit at select, and while none is free select holds the compare stage and the keys behind
it. A credit comes back when its beat is transferred at ``m_axis``, or at select when a key or a fetch ends without a
match. In this way select cannot write more beats than the egress unit can hold, even while ``m_axis_tready`` stays low.

To keep one key per cycle while ``m_axis_tready`` is high, the egress unit must hold at least as many beats as there
are credits on their way round the loop from issue through transfer and the registered return. The bench's workload
run measures this loop. It gives 0.72 keys per cycle with 8 credits, 0.87 with 9 and 1.0 with 10. The result queue
holds 12 beats and the output stage 2, so there are 14 credits. The four beyond the loop absorb one-cycle drops of
``m_axis_tready``. With a queue of 8 the bench's drops run, with a drop in about one cycle of four, saw gaps while ready
was high, and with 12 it sees none.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 18 40

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - All logic except the APB completer
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - ``hje_apb`` and the ``irq`` flop

The two clocks are asynchronous. The modes are ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1). Setup
uncertainty is 30 ps and hold uncertainty 10 ps in both modes. Setup is timed at SS (0.63 V, 100 C) and hold at SS and
FF, with 5% OCV.

The port budgets are counted from the mean clock arrival at the registers. Each input is driven by
``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 34 28

   * - Ports
     - Edge
     - Delay outside the block (``func``)
     - Output load
   * - ``s_axis_*``
     - west
     - 0.4 ns, inputs and outputs
     - 4 fF
   * - ``m_axis_*``
     - east
     - 0.5 ns, inputs and outputs
     - 10 fF
   * - APB4 and ``irq``
     - north
     - 5 ns, inputs and outputs
     - 4 fF

Each output comes straight from a flip-flop and each input is captured at the port. A handshake input may also reach its
own interface's handshake flip-flops through a few gates, within its budget. This is how ``s_axis_tready`` falls right
after the last beat of a pass, and how the two-entry output stage keeps one result per cycle without loss when
``m_axis_tready`` drops for a cycle.

Resets
------

Each clock has its own reset pin, ``rst_n`` for ``clk`` and ``presetn`` for ``pclk``. A pin reaches nothing but its
reset synchronizer (``hje_reset_sync``), which asserts the synchronized reset at once and releases it on the second
clock edge after the pin rises.

The synchronized reset clears the three port handshake flip-flops (``s_axis_tready``, ``m_axis_tvalid`` and ``pready``)
through their asynchronous reset pins. They are ``DFFASRHQNx1`` cells and sit off the scan chains. Because they clear as
soon as the reset pin falls, no beat or access is taken at the next edge. The other port outputs (``m_axis_tlast``,
``m_axis_tkeep``, ``pslverr`` and ``irq``) and all control state reset synchronously. Data-path registers have no reset.

The register block's two handshake flip-flops (``access_pending`` and ``regs_ack`` in ``hje_regs``) are the exception
among the control state. They take no reset, so a request is taken and answered exactly once whatever a core reset does
around it. They clear themselves within three ``clk`` cycles of the request falling, which the APB reset holds low. With
each request the register block captures whether the core is in reset (``access_refused``). A refused access writes
nothing and returns 0 with the error flag.

The APB completer starts a transfer on ``psel`` and ``penable`` alone, without tracking the setup phase. An access whose
setup phase fell in the completer's last reset cycle therefore still completes.

A reset of the core alone returns it to INIT and loses the partition in progress, while the H3 matrix keeps its value.
An APB access that the register block takes during the reset ends with ``PSLVERR`` and has no effect. A reset of the APB
side alone leaves the core running, and ``irq`` follows the core's interrupt state again a few ``pclk`` cycles after
release. :doc:`interface` gives the outcome at each port.

Clock-domain crossings
----------------------

All crossings are between ``clk`` and ``pclk`` and use the two-flop synchronizer ``hje_sync``.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Signal
     - Direction
     - Scheme
   * - Access request
     - ``pclk`` to ``clk``
     - Synchronized. Address, write flag, write data and strobes are held stable while the request is up.
   * - Access acknowledge
     - ``clk`` to ``pclk``
     - Synchronized. Read data and the error flag are loaded at the edge that raises the acknowledge and held stable
       while it is up. A forwarded access ends only on the acknowledge.
   * - Core reset state
     - ``clk`` to ``pclk``
     - Synchronized. While it shows a reset, the completer refuses a new access at once with ``PSLVERR`` and raises no
       request. The core decides the outcome of a forwarded access.
   * - Interrupt
     - ``clk`` to ``pclk``
     - Synchronized, then driven on ``irq`` from a ``pclk`` flip-flop.

The handshake has four phases, and one access completes before the next one starts. The last H3 write is therefore in
the core before a following write of ``CTRL.ENABLE``, and before the first hash that uses it. After an APB reset the
completer waits for its copy of the acknowledge to fall before it takes an access. An acknowledge to a request that the
reset dropped falls within a few ``clk`` cycles of the request, before the completer leaves its reset, as long as the
clocks keep the ratio that :doc:`integration` requires. The held signals are not timed as synchronous paths. Each of
them is bounded by a maximum-delay constraint with its written reason, and no path is cut by a blanket false path.

Test structures
---------------

Scan shift runs at 100 MHz on both clocks. There are 50 chains, 49 on ``clk`` and 1 on ``pclk``, so no chain crosses
domains, and each holds at most 500 flip-flops. The 49 ``clk`` chains hold up to 24,500 flip-flops, enough for
``WQ_DEPTH`` at 6 (about 19,200 to 21,100 flip-flops, estimate) with room to balance chains stitched by location.

ASAP7 has no scan version of ``DFFHQx4`` and no scan flip-flop with an asynchronous reset. Flip-flops are therefore
mapped to ``DFFHQN`` in synthesis and swapped to ``SDFH`` by a database script after floorplan. Chains are stitched by
location after global placement. ``SDFH`` has only an inverting output, so each flip-flop of a chain inverts. In a chain
of n flip-flops a bit entered at ``scan_in`` appears at ``scan_out`` after n shifts, inverted when n is odd.

Synchronizer flip-flops and the three flip-flops with asynchronous reset stay off the chains. Clock gates are
``ICGx*_ASAP7_75t_R`` behind ``hje_clock_gate``, with ``SE`` driven by ``scan_en`` so that gated flip-flops shift.

``scan_en`` reaches about 18,800 pins. It is distributed by ``flow/scan_enable.tcl`` before the clock tree is built,
in place of the buffers that placement repair added. The pins are sorted into 12 um bins and each bin is split into
leaves of at most 24 pins, each driven by a ``BUFx4_ASAP7_75t_R`` at its centre. The leaves are grouped the same way
into 40 um bins under ``BUFx12_ASAP7_75t_R`` region buffers, which the port net drives through the buffers that the
repair at global route adds. A leaf net then stays within about 12 um and 24 loads, so its slew after detailed routing
stays well inside the Liberty limit of 320 ps. Scan shift runs at 10 ns, so the distribution's delay does not matter.

Clock tree
----------

The ``clk`` tree is built by the flow's tree builder from LVT buffers (``BUFx12`` at the root, ``BUFx12``,
``BUFx8`` and ``BUFx4`` below), with sink clusters of up to 20 pins within 30 um, no dummy loads, and its wires
estimated with M5's resistance and capacitance. The builder also gives every clock gate's own small tree top buffers
of the root cell, about eight for each gate. With ``BUFx16f`` there, as up to release 1.1, the gated registers came
about 15 ps ahead of the free ones, and those 1,108 buffers and the builder's 1,309 dummy loads drew much of the
tree's power. ``BUFx8`` or ``BUFx4`` as the root cell spread the insertion wider than ``BUFx12``. The project's scripts
around the builder do the following:

- The 13 memories are taken off the clock net before the tree is built. Each then gets a ``BUFx12`` of its own at its
  clock pins, driven from the net above the nearest register leaf, so a memory is clocked with the registers rather
  than on a separate, earlier tree.
- The port registers are balanced against the mean arrival of all registers, from which the port budgets count. The
  port registers of one leaf that lie more than 15 ps from the mean are moved to a new leaf buffer, driven from the
  nearby branch (within 40 um) whose arrival brings them nearest the mean.
- On every clock, a buffer that drives register clock pins and lies more than 15 um from the centre of its sinks is
  moved there. The tree builder leaves the last buffer of a small gated tree at its H-tree tap, and global route
  keeps only trunk and branch nets on M4 to M7, so such a leaf otherwise runs tens of microns on M2 and M3 and its
  routed slew exceeds the estimate by up to twice.
- On every clock, the register pins of a net whose slew exceeds 60 ps are moved to a buffer of their own at their
  centre.
- The register tree is then balanced on the estimate at SS (``flow/clock_balance.tcl``). The groups are the clock
  gates with the registers behind them and the free leaves that drive only registers. A branch buffer with a leaf
  whose latest register lies more than 20 ps after the mean of all registers becomes a ``BUFx16f``. A group whose
  earliest register lies more than 20 ps ahead of the mean gets a ``BUFx4`` at its clock input, one per pass and up
  to three passes, as long as its latest register stays within 20 ps after the mean with about 15 ps added.
- Every clock net whose sinks are all clock buffers or clock gates (the trunk and the branches) is routed with twice
  the minimum spacing, at the default width, on M4 to M7, the layers that global route keeps for these nets. The
  tree's wire estimate assumes M5 at that width. Leaf nets, which drive registers or memories, keep the default
  rule and any layer from M2, because they are short and the registers' pin access needs the tracks. Double width was tried and dropped,
  because its junctions with vias and pin segments break the kit's rect-only rule.

The ``pclk`` tree is small. The APB reset synchronizer is placed at the centre of the APB registers, under the north
edge, because every register it resets sits there. Its raw reset input crosses the die from the ``presetn`` pin instead.
The constraints bound the paths from ``rst_n`` and ``presetn`` to their synchronizers to 1 ns from the pin with a
maximum-delay constraint, and check no hold on them.

The project's tree report (``scripts/report_tree.tcl``, run at SS, TT and FF on the final database) gives the
insertion delay of every register, its spread for free and gated registers, and the port registers of each edge
about the mean.

Floorplan, revision A
---------------------

The data flows from west to east, and the floorplan follows it. The sizes below are core sizes and first estimates. The
die adds the core margin (about 2 um) on each side, and the 1.6:1 ratio applies to the die. The outline is fixed at RTL
freeze from the synthesized netlist.

Utilization is the standard-cell area plus the macro area over the core area. The 45% is taken on the synthesized
netlist, the same way as the flow's ``CORE_UTILIZATION``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 12 28

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 9
     - 6,320
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 1,124
   * - Total
     -
     - 13
     - 7,444

With about 9,000 um2 of synthesized cells (estimate) the block needs 16,444 / 0.45 = 36,540 um2 of core. At 1.6:1, with
the margin neglected, that is 241.8 x 151.1 um, about 240 x 150 um.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Region
     - Place (x in um from the west edge)
     - Contents
   * - Lane bands
     - x 4 to 45, four bands of a quarter of the core height, lane 0 southmost
     - Ingress, hash and bump of each lane, and its count memory
   * - Center
     - x 45 to 105
     - Scatter staging and credits at mid-height, prefix sum, sequencer, probe issue and the directory at mid-height,
       APB completer and registers under the north edge
   * - Bank field
     - x 105 to 220
     - Two rows of four data banks with their tiles
   * - East strip
     - x 220 to 240
     - Match select, result queue, ``m_axis`` port registers

Count memories
~~~~~~~~~~~~~~

The four count memories stand in two staggered columns, lanes 0 and 2 at x about 26 and lanes 1 and 3 at x about 36.
Each is placed R0 with its pins facing west toward its lane's logic and centred on its lane's band. One column of four
would be 4 x 33.6 = 134.4 um tall, which leaves no room in revision B.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Count memory figure (um, estimate)
     - Revision A
     - Revision B
   * - Core height
     - 150
     - 135
   * - Lane band height
     - 37.5
     - 33.75
   * - Clearance between memory and band edge
     - 1.95
     - 0.075
   * - Gap between the two memories of a column
     - 41.4
     - 33.9
   * - Room left by one column of four
     - 15.6
     - 0.6

Note that centring on a band fits only while the band is at least 33.6 um tall, so the core of revision B must be at
least 134.4 um tall. In revision B the memories of lanes 0 and 3 then lie within 0.1 um of the core's south and north
edges, like the bank rows, which are flush with them. With a core margin m, revision B's core height is 0.9 x H - 0.2 x
m for a core height H of revision A. The fit therefore needs H of at least 149.8 um, that is at least about 8,700 um2 of
synthesized cells. Below that, the memories of lanes 0 and 3 move inward to stay inside the core.

Bank field
~~~~~~~~~~

The banks stand in two rows of four, flush with the core's north and south edges. Each row is two facing pairs, a bank
placed MY and a bank placed R0 with a 22 um channel between their pin edges. A pair is 16.72 + 22 + 16.72 = 55.44 um
wide, so a row of two pairs takes 110.9 um of the field's 115 um. The write queues, arbiters and comparators are placed
in each pair's channel and in the central band between the rows, near the channel's mouth. The central band is 150 - 2 x
42 = 66 um tall in revision A and 51 um in revision B.

The field's width is set from the queue area at the chosen ``WQ_DEPTH`` so that the field's local density stays below
70% at placement in revision B, which is the tighter revision. In revision B a 115 um field has 115 x 135 - 5,618 =
9,907 um2 free beside the eight banks. The width needed is (queue area / 0.7 + 5,618) / 135. The queue area below is
scaled from 7,100 to 7,500 um2 at depth 6 (estimate).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``WQ_DEPTH``
     - Queue area (um2)
     - Density in revision B at 115 um
     - Width for 70% (um)
   * - 2
     - 2,370 to 2,500
     - 24 to 25%
     - 115, set by the banks
   * - 3
     - 3,550 to 3,750
     - 36 to 38%
     - 115, set by the banks
   * - 4
     - 4,730 to 5,000
     - 48 to 50%
     - 115, set by the banks
   * - 5
     - 5,920 to 6,250
     - 60 to 63%
     - 115, set by the banks
   * - 6
     - 7,100 to 7,500
     - 72 to 76%
     - at least 121

The lane bus registers in the tiles (about 2,300 flip-flops when each tile registers all four lanes) and the comparators
come on top of these figures. The width is therefore set from the synthesized area of the tiles. When the field must
grow, it grows west into the center region.

Pins
~~~~

West and east pins lie in the lower 85% of revision A's edges, in lane order, so that revision B keeps them in place.
The APB pins and ``irq`` are centred on the north edge above the APB logic, clear of the north bank row. ``clk`` lies on
the south edge below them, so the clock root enters between the lane bands and the bank field. Both are at x 77.6 um,
five sixteenths of the die width. ``pclk``, the resets, ``scan_en`` and the ``pclk`` chain's scan pins sit beside
``clk`` at a pitch of 0.768 um. The scan pins of the 49 ``clk`` chains are spread in chain order over the rest of the
south edge, chains 0 to 14 west of this group and 15 to 48 east of it. A chain's two pins are 0.768 um apart and the
chains 4.75 um apart, and 47 of the pins lie under the south bank row. West and east pins are on M4, north and south
pins on M5, with a track pitch of 0.048 um on both layers.

.. list-table::
   :header-rows: 1
   :widths: 12 28 10 30 20

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Pitch
   * - West
     - ``s_axis``, 4 x (64 + 8) + 3
     - 291
     - y 0.2 to 131.7
     - 0.45 um
   * - East
     - ``m_axis``, 128 + 16 + 3
     - 147
     - y 0.4 to 131.5
     - 0.90 um
   * - North
     - APB4 and ``irq``
     - 86
     - x 61.3 to 93.9
     - 0.384 um
   * - South
     - ``clk``, ``pclk``, resets, ``scan_en``, scan of the ``pclk`` chain
     - 7
     - x 75.3 to 79.9
     - 0.768 um
   * - South
     - scan of the 49 ``clk`` chains
     - 98
     - x 6.0 to 73.3 and 84.9 to 242.4
     - 4.75 um a chain

Signals route on M1 to M7. M8 and M9 carry power only.

Placed utilization
~~~~~~~~~~~~~~~~~~

Placement adds the area of the scan swap (``SDFHx1`` is 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``) and of the tap
and end cells. The clock tree and repair add more after that. The project's floorplan script reports the figure at
synthesis, placement and route for both revisions.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Utilization at ``WQ_DEPTH`` 4 (estimate)
     - Added area (um2)
     - Revision A, 36,000 um2
     - Revision B, 32,400 um2
   * - Synthesized netlist
     - 16,444
     - 45.7%
     - 50.8%
   * - Scan swap, 0.0729 um2 on 14,600 to 16,500 flip-flops
     - 1,070 to 1,200
     - +3.0 to 3.3
     - +3.3 to 3.7
   * - Tap and end cells, about 6,700 of 0.029 um2
     - about 200
     - +0.5
     - +0.6
   * - Placed
     -
     - about 49%
     - about 55%

Floorplan, revision B
---------------------

For the next stepping the filter block to the north takes a strip of 10% of the outline height. Revision B places the
same frozen RTL and synthesized netlist in an outline of the same width and 0.9 times the height, about 240 x 135 um of
core. Its utilization is about 51% on the synthesized netlist and about 55% once placed, as the table above shows.

West, east and south pins keep their position, layer and order. The lower 85% of revision A's edge is about 94% of
revision B's, so the west and east pins still fit. The APB pins and ``irq`` follow the north edge down by the height of
the strip, in the same order and at the same x. Macro placement, power grid and clock tree are made again, and the scan
chains may be stitched again for the new placement. In revision B the bank rows stand 51 um apart and the count memories
of lanes 0 and 3 sit at the core's edges, as derived above.

The floorplan scripts find all objects by query and take the outline as a parameter, so both revisions come from the
same scripts. A project script compares the pins of the two databases, and the bench measures the probe latency on both
final netlists.

As built in run R5 (RTL of commit a2969bd), revision B's die is 248.400 x 139.590 um (34,674 um2) with a core of
244.080 x 135.270 um, at 50.1% synthesized and 57.7% routed. Its tree is built by the same scripts as revision A's:
insertion at SS 347.5 to 420.8 ps (mean 384.3 ps) against revision A's 354.6 to 400.4 ps (mean 375.1 ps), with the
port registers within 27.6 ps (B) and 22.4 ps (A) of the mean at SS in sign-off. The trunk rule covered 529 clock
nets in B and 517 in A.
All 629 pins of the two final databases compare as required.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Power at the workload (estimate)
     - mW
   * - Nine ``fakeram_256x64``, 3.0 mW each
     - 27
   * - Four ``fakeregfile_128x64``, 2.0 mW each
     - 8
   * - Standard cells
     - 15 to 20
   * - Total
     - 50 to 55

Over 0.036 mm2 this is about 1.5 W/mm2, and about 1.7 W/mm2 in the bank field (estimate). The static drop is checked at
the typical corner, 0.7 V, where 3% allows 21 mV on each rail. The block is flat, so the whole 3% belongs to its own
grid, from the pads on M9 down to the cell rails.

The chip feeds the block from bumps of 16 um on a 40 um grid, alternating VDD and VSS. One bump stands on each 1,600
um2, so revision A has about 22 bumps, 11 for each rail. Each rail carries 50 / 0.7 = 71 mA to 55 / 0.7 = 79 mA, that is
6.3 to 7.0 mA a bump, or up to 7.8 mA at the SS supply of 0.63 V. Revision B has about 20 bumps for the same current, so
a bump carries about 11% more, and revision B is the tighter case for the drop too.

Scaled linearly from a measured grid of the same style (2.7% at 5.7 mA a bump), one feed point a bump would give about
3.0 to 3.7%, at or over the limit (estimate). Each pad therefore feeds every M9 strap of its rail that lies under its 16
um width. Sign-off's ``power.sources`` lists those points for each bump.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layers
     - Role
   * - M1, M2
     - Rails along the cell rows
   * - M5, M6
     - Straps that join the rails and the macros' M4 power pins, with M5 at 1.08 um per pair over the count memories
   * - M7
     - Regular mesh of narrow straps that leaves most of the layer to signals
   * - M8, M9
     - Wide straps that carry the supply, M9 under the pads

The block's position on the chip's bump grid is not known. The M9 straps of VDD and VSS therefore alternate, 1.6 um
wide at 8 um per rail, so a 16 um pad covers two straps of its own rail over their whole 16 um wherever the bumps
fall, the die's edges included. M8 repeats M9 in the other direction. Together they form a sheet of about 2 ohms a
square per rail. The feed points for sign-off come from ``scripts/power_sources.py``, which places the bump grid where
the weaker rail gets the fewest feeds and puts a point every 2 um along each strap under a pad, since the pad touches
the strap over that whole length.

The first routed run (A2R) had M8 and M9 straps at 12 um per rail and one point per strap under a pad. At the
workload it drew 100.5 mW, not the 50 to 55 mW above, because sign-off counts each memory's own Liberty power (2.8 mW
for a ``fakeram_256x64`` and 5.5 mW for a ``fakeregfile_128x64`` at the workload) and adds the 3.0 and 2.0 mW of the
limits to it. Its drop was 7.1% on VDD and 4.8% on VSS, worst at the west count memories, where at the worst-case bump
origin two VDD bumps covered no VDD strap. The grid above is the change that followed.

With that grid, run A4 dropped 2.29% on VDD and 3.29% on VSS. The worst VSS node was the north-west count memory, 4.7
mV above the cells beside it, because the core grid's M5 pitch of 5.4 um leaves one strap of each rail over a register
file only 8.36 um wide. The count memories therefore have a grid of their own, with M5 straps at 1.08 um per pair, so
that each rail has seven or eight straps over the memory and as many more cuts from its M4 pins up to M6.

Cells may use SLVT for at most 32% of the instances. LVT is not restricted.

Sizing parameter WQ_DEPTH
-------------------------

``WQ_DEPTH`` is the depth of each of the 32 write queues, from 2 to 6, planned at 4. The queues hold 32 x ``WQ_DEPTH`` x
72 bits, so each step of depth adds 2,304 flip-flops. The depth is chosen at the first synthesis to come nearest 50,000
cells among the depths that meet the scatter rate of 3 tuples per cycle on uniform keys.

The table gives the synthesized netlist of the same RTL at three depths (ORFS synthesis at the SS corner, macros
included in the cell count) and the scatter rate of the bench's workload run on it.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 22 28

   * - ``WQ_DEPTH``
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Scatter (tuples/cycle)
   * - 2
     - 51,854
     - 16,322
     - 15,560
     - 2.86, under the 3.0 floor
   * - 3
     - 55,676
     - 18,690
     - 16,404
     - 3.84
   * - 4
     - 62,311
     - 21,122
     - 17,555
     - 4.00

``WQ_DEPTH`` is set to 3. Depth 2 would come nearer 50,000 cells but misses the scatter rate, because with two entries
a queue's credit does not return before the scatter unit wants to send again to the same queue. The planned size is
therefore corrected to about 56,000 cells. At depth 3 the 49 ``clk`` chains hold about 370 flip-flops each.

Changes from the plan
---------------------

A second review of the plan found two more faults, and two rules were changed to remove them. They are listed as R5-1
and R5-2 in :doc:`design_review`.

H3 write rule (R5-1)
   An ``H3_COL`` write was first accepted whenever ``CTRL.ENABLE`` was 0. Clearing ``CTRL.ENABLE`` does not stop a
   partition, so software could clear it during PROBE and then rewrite a column. The write was taken, the keys hashed
   after it looked in other buckets, and their matches were lost without an error. An ``H3_COL`` write is now taken only
   while ``CTRL.ENABLE`` is 0 and the phase is INIT or IDLE. Any other ``H3_COL`` write ends with ``PSLVERR`` and
   changes nothing.

Second-pass check (R5-2)
   The second pass was first checked with the per-lane tuple count and the sum of the keys modulo 2^32. A lane that
   carries keys 13, 10, 12 in the first pass and 13, 11, 11 in the second has equal counts (3) and equal sums (35). Keys
   10 and 11 differ in bit 0 only, so they fall in different buckets whenever a column of the matrix has bit 0 set. The
   second pass then writes more tuples of that lane into a bucket than the first pass counted, so the extra ones land in
   the slots of the next lane or bucket, and no error is raised. The check now uses the per-lane tuple count and a
   CRC-32 over the lane's valid keys in arrival order. Both passes must therefore carry the same tuples in the same
   beats, lanes and order.

RTL freeze
----------

The RTL was frozen at commit 6830a87, which made the one last change that the first full layout pass called for: the
small register arrays are declared packed and ``m_axis_tkeep`` is driven from one register, so that synthesis keeps
every flip-flop under its RTL name and the final netlist can be compared with the RTL register by register. The
behaviour at the ports is unchanged. Since the freeze, a change to the RTL needs a reason from a report, a review or a
failing test, and is listed in this section with that reason. Release 1.1 (commit 77fa321) was built before the change
below.

APB handshake (commit a2969bd)
   The completer ended a forwarded access with ``PSLVERR`` as soon as its synchronized copy of the core reset state
   showed a reset, while the core reset cleared the register block's side of the handshake. The two sides judged one
   access from two views of one reset. A write next to a short core reset could end with ``PSLVERR`` and still take
   effect, and a request still raised at the release could be performed twice. The completer now ends a forwarded
   access only on the acknowledge, the register block's handshake flip-flops take no core reset, and the core records
   with each request whether it is in reset. The core alone decides the outcome, and the completer still refuses an
   access at once while its copy shows the core in reset. Commit 2b2f3df then corrected a comment of the reset
   synchronizer to match, which leaves the synthesized netlist unchanged.
