Interface
=========

Salinas-HJE joins one build partition of up to 2,048 tuples with its probe side. You send the build side twice and then
the probe side on ``s_axis``, and the engine sends one result beat per match on ``m_axis``. Software loads the hash matrix,
enables the engine and reads its status over APB4. This document gives what you see at the ports and registers, with the
outcome wherever two requests can meet on one address or resource. It is the reference for the testbench.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - Four tuples, lane l in bits ``64*l+63 : 64*l``
   * - ``s_axis_tkeep``
     - in
     - 32
     - ``clk``
     - Byte enables, eight per lane
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a pass
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Engine takes the beat
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - Result beat
   * - ``m_axis_tkeep``
     - out
     - 16
     - ``clk``
     - All ones on a result beat, zero on the closing beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Closing beat of a partition
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Receiver takes the beat
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``pstrb``
     - in
     - 4
     - ``pclk``
     - Write byte enables
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer failed
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 50
     -
     - Chain inputs, bits 48:0 on ``clk`` chains, bit 49 on the ``pclk`` chain
   * - ``scan_out``
     - out
     - 50
     -
     - Chain outputs, same order

Every output is driven straight from a flip-flop, and every input is captured in a flip-flop at the port. The only
exceptions are the handshake inputs, which also reach their own interface's handshake flip-flops through a few gates
(``s_axis_tvalid`` and ``s_axis_tlast`` reach ``s_axis_tready``, ``m_axis_tready`` moves the output stage).

Both streams follow AXI4-Stream. A transfer happens at a rising edge of ``clk`` when ``tvalid`` and ``tready`` are both
high. The engine never withdraws ``m_axis_tvalid`` or changes the beat while it waits for ``m_axis_tready``, except when
the core is reset.

Stream input
------------

Each 64-bit lane of ``s_axis_tdata`` holds one tuple.

.. list-table::
   :header-rows: 1

   * - Bits of lane l
     - Field
   * - 31:0
     - ``key``
   * - 63:32
     - ``payload``

A lane is valid when all eight of its ``s_axis_tkeep`` bits are set, and empty when all eight are clear. A group that is
partly set is error cause KEEP. The tuples of a beat are taken in lane order, lane 0 first, and empty lanes may sit
anywhere in the beat. A beat with ``s_axis_tlast`` ends a pass. Any beat may carry zero to four tuples.

A lane with a partly set group is not a tuple. It is not stored, not counted in ``BUILD_TUPLES``, ``PROBE_TUPLES`` or
the closing beat, and not taken into the pass check.

A partition is three passes in this order: the build side (pass 1), the same build side again (pass 2), and the probe
side. Pass 2 must carry the same tuples as pass 1 in the same beats, lanes and order. The engine checks this for each lane
by the tuple count and a CRC-32 of the lane's keys in arrival order, and a difference is error cause MISMATCH.

Results
-------

The engine sends one result beat for each pair of a probe tuple and a build tuple with equal keys.

.. list-table::
   :header-rows: 1

   * - Bits of ``m_axis_tdata``
     - Field
   * - 31:0
     - ``key``
   * - 63:32
     - ``build_payload``
   * - 95:64
     - ``probe_payload``
   * - 127:96
     - ``sequence``, the index of the probe tuple in its partition, counted from 0 over valid lanes in arrival order

A result beat has ``m_axis_tkeep`` all ones and ``m_axis_tlast`` low. Result beats leave in increasing ``sequence``. The
matches of one probe tuple leave back to back in any order, and each leaves exactly once. A probe tuple without a match
sends nothing.

After the last result of a partition the engine sends the closing beat: ``m_axis_tlast`` high, ``m_axis_tkeep`` zero,
bits 127:96 holding the number of probe tuples of the partition and bits 95:0 zero.

Operation
---------

The engine moves through these phases. ``STATUS.PHASE`` shows the current one.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Code
     - Phase
     - What you see
   * - 0
     - INIT
     - After a core reset the count memories are cleared in 128 cycles. ``s_axis_tready`` is low. INIT ends at the
       134th ``clk`` edge after ``rst_n`` rises, so ``s_axis_tready`` can rise at the 135th, 133 cycles after the
       synchronized reset releases.
   * - 1
     - IDLE
     - ``s_axis_tready`` follows ``CTRL.ENABLE`` one cycle later. The first beat taken starts a partition, clears
       ``ERROR_CAUSE`` and the three tuple counters, and moves to HIST. A partition whose first beat is taken in the
       cycle after ``CTRL.ENABLE`` is cleared pauses ``s_axis_tready`` for one cycle after that beat.
   * - 2
     - HIST
     - Build pass 1 at four tuples per cycle. ``s_axis_tready`` falls right after the beat with ``s_axis_tlast``.
   * - 3
     - PREFIX
     - About 520 cycles with ``s_axis_tready`` low.
   * - 4
     - SCATTER
     - Build pass 2 at three or more tuples per cycle on uniform keys. ``s_axis_tready`` drops while the write queues are
       full and falls right after the beat with ``s_axis_tlast``.
   * - 5
     - DRAIN
     - ``s_axis_tready`` is low until the last tuple is written.
   * - 6
     - PROBE
     - One probe key per cycle. A beat is taken only when its first key can start at the next edge, so a full beat is
       taken every four cycles at full rate. A beat of v valid keys takes max(v, 2) cycles.
   * - 7
     - END
     - The closing beat is sent. When it is transferred ``INT_STATUS.DONE`` is set and the engine returns to IDLE.

Clearing ``CTRL.ENABLE`` during a partition does not stop it. It only keeps the engine in IDLE after the partition ends.

Rates and latency
~~~~~~~~~~~~~~~~~

With both streams never idle and full beats, the engine takes pass 1 at four tuples per cycle, pass 2 at three or more
tuples per cycle on uniform keys, and the probe side at one key per cycle for buckets of up to eight entries and at most
one match per key.

Probe latency L is counted from the rising edge that transfers a probe beat at ``s_axis`` to the rising edge that
transfers the first match of one of its keys at ``m_axis``, with ``m_axis_tready`` held high. L is at most 11 cycles for
every key, and the design gives 7 + k for the key in the k-th valid lane of the beat (k = 0 to 3). A second match of a
key, a bucket of more than eight entries, or a low ``m_axis_tready`` delays the keys behind it but never drops or reorders
a result.

Errors
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 15 77

   * - Bit
     - Cause
     - Condition
   * - 0
     - OVERFLOW
     - Pass 1 carries more than 2,048 tuples.
   * - 1
     - MISMATCH
     - For some lane, pass 2's tuple count or key CRC differs from pass 1's. Found at the end of pass 2.
   * - 2
     - KEEP
     - A beat of any pass has a partly set ``s_axis_tkeep`` group.

When a cause is found, its bit is set in ``ERROR_CAUSE`` and ``INT_STATUS.ERROR`` is set. Every cause found sets its
bit, also after the first. The engine then drops the rest of the partition. It keeps taking beats at full rate until
the probe side's beat with ``s_axis_tlast``, moving through the phases as usual, sends no result for any probe tuple
taken after the error was found, and ends with the closing beat and ``INT_STATUS.DONE``. A partition whose error is
found in a build pass therefore sends only the closing beat.

After the beat in which the error is found, ``s_axis_tready`` can stay low for up to two cycles, and on the probe side
also while keys issued before that beat send further matches. PREFIX and DRAIN then end sooner, and probe beats are
taken one a cycle.

On the probe side a partly set group is found when the keys of the beats before it have issued. The results of all
probe tuples of those beats leave, and none of its own beat or a later one.

Shared resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Tuples of one bucket in consecutive beats or lanes
     - Each is counted and stored exactly once. Their order inside the bucket is free.
   * - Tuples of neighbouring buckets in one count word (such as 4, 5, 4, 5)
     - Each bucket's count and pointer are exact.
   * - Several lanes on one data bank in one beat
     - The bank stores one tuple per cycle. A full write queue stalls all four lanes, and ``s_axis_tready`` drops.
   * - Several build tuples with the probe key
     - One result beat each, back to back, in any order.
   * - A bucket of more than eight entries
     - All its entries are compared. The key takes one extra cycle for each further eight entries.
   * - An ``H3_COL`` write while ``CTRL.ENABLE`` is 1, or in any phase but INIT or IDLE
     - Ends with ``PSLVERR``. The matrix is unchanged.
   * - An APB access and a core reset
     - An access that reaches the core while it is in reset ends with ``PSLVERR`` and has no effect. An access that
       the core performed before the reset ends OKAY, even when the reset follows at once. The reset then undoes a
       write to a register that resets, such as CTRL, and a written ``H3_COL`` keeps its value.

Registers
---------

The registers are 32 bits wide at word-aligned offsets of ``paddr``. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 46 18

   * - Offset
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE
     - 0
   * - 0x004
     - STATUS
     - RO
     - [2:0] PHASE
     - 0
   * - 0x008
     - INT_STATUS
     - RW1C
     - [0] DONE, [1] ERROR
     - 0
   * - 0x00C
     - INT_ENABLE
     - RW
     - [0] DONE, [1] ERROR
     - 0
   * - 0x010
     - ERROR_CAUSE
     - RO
     - [0] OVERFLOW, [1] MISMATCH, [2] KEEP
     - 0
   * - 0x014
     - BUILD_TUPLES
     - RO
     - [15:0] tuples of pass 1, held at 65,535
     - 0
   * - 0x018
     - PROBE_TUPLES
     - RO
     - [31:0] probe tuples, counted when their beat starts to issue, so exact once the closing beat is sent
     - 0
   * - 0x01C
     - MATCHES
     - RO
     - [31:0] result beats sent, the closing beat not counted
     - 0
   * - 0x100 + 4i
     - H3_COL0 to H3_COL8
     - RW
     - [31:0] column i of the hash matrix
     - none

The hash gives bucket bit i as the parity of ``key & H3_COLi``. ``H3_COL`` is unknown after power-up and keeps its value
through a core reset, so you must write all nine columns once before the first partition. A write to ``H3_COL`` is taken
only while ``CTRL.ENABLE`` is 0 and ``STATUS.PHASE`` is INIT or IDLE. This keeps the matrix fixed from the first beat of
a partition to its closing beat, because the engine cannot leave IDLE with ``CTRL.ENABLE`` at 0.

``ERROR_CAUSE``, ``BUILD_TUPLES``, ``PROBE_TUPLES`` and ``MATCHES`` are cleared when the next partition starts. ``irq`` is
high while any bit of ``INT_STATUS & INT_ENABLE`` is set. Writing 1 to a bit of ``INT_STATUS`` clears it, and a bit set
and cleared in the same cycle stays set.

Every transfer that completes ends either OKAY with its effect or with ``PSLVERR``, no effect and read data 0. It
ends with ``PSLVERR`` when:

* ``paddr[1:0]`` is not zero,
* the offset is not in the table,
* it writes a read-only register,
* it writes ``H3_COL`` outside the rule above,
* it reaches the core while the core is in reset.

``pstrb`` gives byte enables on writes to CTRL, INT_STATUS, INT_ENABLE and H3_COL. Reads have no side effects.

APB timing
~~~~~~~~~~

The completer starts a transfer when it sees ``psel`` and ``penable`` high, so a transfer whose setup phase fell in the
completer's last reset cycle still completes. It takes an access at the first ``pclk`` edge at which it samples
``psel`` and ``penable`` high and is idle. The access then crosses to the core clock and back, and at the rated clocks
``pready`` rises three ``pclk`` cycles after the edge at which it was taken. While the completer sees the core in reset
it refuses the access without crossing, and ``pready`` rises at the edge at which it takes the access. ``pready`` is
high for one cycle with ``pslverr`` and ``prdata``.

After an access that crossed to the core, the completer is idle again from the fourth ``pclk`` edge after that access's
``pready`` rose, so an access whose setup phase follows at once is taken one cycle after it is first sampled. A
refused access leaves the completer idle. After ``presetn`` rises the completer is idle from the fourth ``pclk`` edge,
or as late as the fifth when the reset dropped a request.

Resets
------

Each clock has its own reset, asserted asynchronously and released through a two-flop synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, and no beat is taken in the cycle in which ``rst_n`` falls.
       The partition in progress is lost. CTRL, INT_STATUS, INT_ENABLE, ERROR_CAUSE and the counters reset, and
       ``H3_COL`` keeps its value. APB accesses that reach the core during the reset end with ``PSLVERR``. The
       completer learns of the release through a two-flop synchronizer, so an access that it takes at one of the first
       three ``pclk`` edges after ``rst_n`` rises can still end with ``PSLVERR``. After release the engine runs INIT
       and waits in IDLE for ``CTRL.ENABLE``.
   * - ``presetn`` alone
     - ``pready`` falls at once. The core keeps running. An access in flight when ``presetn`` falls may or may not take
       effect. ``irq`` is low during the reset and follows ``INT_STATUS & INT_ENABLE`` again a few ``pclk`` cycles after
       release.
   * - Both
     - The engine starts as after power-up, with ``H3_COL`` unknown if power was just applied.

During a reset of its domain each control output is 0. ``s_axis_tready``, ``m_axis_tvalid`` and ``pready`` clear at
once, and ``m_axis_tlast``, ``m_axis_tkeep``, ``pslverr`` and ``irq`` at the first clock edge. They stay 0 until the
logic behind them drives a beat or a response. ``m_axis_tdata`` and ``prdata`` have no reset.

An access in the first cycle after a reset ends is handled normally. On ``s_axis`` it is not taken, because
``s_axis_tready`` stays low through INIT. On APB the transfer completes, after ``rst_n`` with ``PSLVERR`` as given in
the table above and after ``presetn`` with the usual response. ``m_axis_tvalid`` stays low until a result exists.

Scan
----

In scan shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chains 0 to 48 are clocked by ``clk`` and chain 49
by ``pclk``. Each holds at most 500 flip-flops. The scan flip-flop has only an inverting output, so a chain of odd
length delivers its data inverted. Synchronizer flip-flops and the three handshake flip-flops with asynchronous reset are not on a chain.
Hold ``scan_en`` at 0 in functional mode.
