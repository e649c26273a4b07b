===================
Hylia-BF interface
===================

``hylia_bf`` has two clock domains. The core runs on ``clk`` (888.889 ps) and
carries the sample stream, the transmit control, the beam sums and the image
columns. The configuration port is an AHB-Lite slave on ``hclk``
(2666.667 ps), asynchronous to ``clk``, and reaches the tables in the core
through a request and acknowledge handshake. This document gives everything
you can observe at the ports and registers. The arithmetic behind the values
is in the Datapath section of the Hylia-BF specification, and the cycle
offsets are in its Latency section.

Top-level ports
===============

All inputs are sampled on the rising edge of their clock. The ports other than
the scan port belong to the domain given.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, synchronous, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - a beat is present
   * - ``smp_group``
     - in
     - 5
     - clk
     - group g of the beat: channels 4g to 4g + 3, partition g[4:3], lane
       g[2:0]
   * - ``smp_data``
     - in
     - 64
     - clk
     - channel 4g + c in bits 16c + 15 to 16c, signed 16 with 14 significant
       bits
   * - ``tx_valid``
     - in
     - 1
     - clk
     - one-cycle pulse: a descriptor for a following transmit
   * - ``tx_angle``
     - in
     - 3
     - clk
     - angle row a of the descriptor
   * - ``tx_group``
     - in
     - 6
     - clk
     - line group of the descriptor: global lines 8 group to 8 group + 7
   * - ``tx_last``
     - in
     - 1
     - clk
     - the descriptor is the last of its band, which closes after its pass
   * - ``tx_sync``
     - in
     - 1
     - clk
     - one-cycle pulse: time zero of the prepared transmit
   * - ``beam_valid``
     - out
     - 1
     - clk
     - one beam sum is present
   * - ``beam_line``
     - out
     - 3
     - clk
     - line of the beam sum
   * - ``beam_data``
     - out
     - 24
     - clk
     - beam sum, signed
   * - ``col_valid``
     - out
     - 1
     - clk
     - a column beat is present
   * - ``col_last``
     - out
     - 1
     - clk
     - last beat of a column
   * - ``col_data``
     - out
     - 64
     - clk
     - four 16-bit pixels
   * - ``col_ready``
     - in
     - 1
     - clk
     - the receiver takes the beat
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 375 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, synchronous, active low
   * - ``hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``haddr``
     - in
     - 12
     - hclk
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - transfer type, a transfer starts when ``htrans[1]`` is 1
   * - ``hwrite``
     - in
     - 1
     - hclk
     - 1 for a write
   * - ``hsize``
     - in
     - 3
     - hclk
     - transfer size, only 2 (word) is accepted
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - hclk
     - previous transfer on the bus has ended
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - 0 inserts a wait state
   * - ``hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 48
     -
     - chains 0 to 46 in the ``clk`` domain, chain 47 in the ``hclk`` domain
   * - ``scan_out``
     - out
     - 48
     -
     - tied to 0 in the RTL, connected when the chains are stitched

Partition ports
===============

``bf_part`` is placed four times: ``u_part_sw`` (channels 0 to 31),
``u_part_nw`` (32 to 63), ``u_part_se`` (64 to 95) and ``u_part_ne``
(96 to 127), with partition index p = 0 to 3 in that order. The four copies
are identical and take no parameter override, so everything that depends on
the placement comes over ``ld_``. Partition-local channel 4 lane + ch is
global element e = 32p + 4 lane + ch. All ports are registered on both sides
of the boundary.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - registered copy from the spine, low until ``core_ready`` rises
   * - ``smp_valid``
     - in
     - 1
     - clk
     - a beat for this partition
   * - ``smp_lane``
     - in
     - 3
     - clk
     - lane of the beat
   * - ``smp_data``
     - in
     - 64
     - clk
     - four samples as on the top port
   * - ``ld_valid``
     - in
     - 1
     - clk
     - a load word is present
   * - ``ld_addr``
     - in
     - 10
     - clk
     - load address (load map below)
   * - ``ld_data``
     - in
     - 46
     - clk
     - load data
   * - ``ctl_start``
     - in
     - 1
     - clk
     - time zero: empties the beat buffers and the lane FIFOs, zeroes the
       sample counts and restarts the line count, so the next beat of every
       lane is sample 0 and the next partial sum is line 0
   * - ``ctl_step``
     - in
     - 1
     - clk
     - form the next output sample
   * - ``ctl_abort``
     - in
     - 1
     - clk
     - acquisition ended early: lanes take no new beats until the next
       ``ctl_start``, and beats already buffered finish writing
   * - ``ctl_range``
     - in
     - 16
     - clk
     - r_k of the step, valid with ``ctl_step``, wraps above 65,535
   * - ``ctl_aperture``
     - in
     - 16
     - clk
     - half aperture a_k of the step in q, valid with ``ctl_step``
   * - ``ps_valid``
     - out
     - 1
     - clk
     - a partial sum is present
   * - ``ps_line``
     - out
     - 3
     - clk
     - line of the partial sum, 0 to ``LANES`` - 1 in order for each output
       sample (``LANES`` is 8 as built), counted in the partition adder from
       ``ctl_start``
   * - ``ps_data``
     - out
     - 26
     - clk
     - partial sum (partition sum >>> 1), signed, held between
       ``ps_valid`` pulses
   * - ``ps_error``
     - out
     - 2
     - clk
     - one-cycle pulses: bit 0 window error, bit 1 overflow of a lane FIFO,
       a beat buffer or the step queue
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, tied to 0 in the RTL

Partition load map
------------------

Preparation writes each partition over ``ld_`` before the transmit starts.
Loads are sent only during preparation. A load during an acquisition is not
supported, because the partition writes a delay entry from its port register
one cycle earlier in the pipeline than a lane writes an update.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``ld_addr``
     - Content
   * - 0x000 to 0x0FF
     - delay entry of lane addr[7:5], line addr[4:2], channel addr[1:0]:
       ``ld_data`` = {R[15:0], e[16:0], s[12:0]}
   * - 0x100 to 0x107
     - t_l of line addr[2:0], the line's transmit offset, signed 16 in
       ``ld_data[15:0]``
   * - 0x108 to 0x10F
     - x_l of line addr[2:0], the line's lateral position, signed 16
   * - 0x110, 0x111
     - x_e of partition-local channels 0 and 1, signed 16, in either order
   * - 0x112 to 0x12F
     - accepted and ignored
   * - 0x130
     - apodization weights w0 [7:0], w1 [15:8], w2 [23:16], w3 [31:24]

Loads to a lane or line at or above ``LANES`` are ignored.

The partition stores only the element positions of its channels 0 and 1 and
derives the other 30 from them:

.. code-block:: text

    x_e(c) = sat16(x_e(0) + c * (x_e(1) - x_e(0)))      c = 2 to 31

Elements are evenly spaced (x_e = e * ELEM_PITCH), so this equals what the
spine loads. The spine still sends all 32 positions.

Sample stream
=============

A beat is a cycle with ``smp_valid`` high. It carries one sample time of the
four channels of group ``smp_group``. The stream must deliver all 32 beats of
one sample time, one per group, before any beat of the next. At 25 MS/s this
is 32 beats per 45 cycles on average, at most one per cycle.

``tx_sync`` is a stream boundary. A beat in the same cycle as an accepted
``tx_sync`` is sample 0 of the new transmit, and all earlier beats belong to
the old one. Only beats from a time zero on are used. Beats before the first
time zero after a reset, and beats after an aborted acquisition until the next
time zero, are ignored.

A group whose beats of three consecutive sample times arrive before the lane
has written the first one overflows the lane's beat buffer and sets
ERRORS[4]. A stream that keeps the rule above does not.

Beam output
===========

``beam_valid`` is high for one cycle per beam sum, with ``beam_line`` and
``beam_data``. Each output sample gives eight beam sums, lines 0 to 7 in
order. The port has no back pressure. The value is

.. code-block:: text

    beam_data = sat24((bsum + 8) >>> 4)

where bsum is the signed 28-bit sum of the four partitions' ``ps_data``. The
beam sum of line l of sample k is high exactly 12 cycles after the cycle in
which the last window read of that line, over all 128 channels, is issued.
The Latency section of the specification defines that read.

``beam_line`` and ``beam_data`` keep their last value while ``beam_valid`` is
low. ``beam_valid`` is low from the second cycle after ``rst_n`` is sampled
low, and the beam adder stays in reset until the partitions leave reset. If
the four partial sums of a beam sum carry different lines, the sum is still
sent, ``beam_line`` is the line of ``u_part_sw`` and ERRORS[6] is set.

Column output
=============

A descriptor with ``tx_last`` closes its band once its pass ends. The block
then sends columns 0 to 31 in order. A column is 128 beats, and beat j
carries rows 4j to 4j + 3:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``col_data`` bits
     - Pixel
   * - 15:0
     - row 4j
   * - 31:16
     - row 4j + 1
   * - 47:32
     - row 4j + 2
   * - 63:48
     - row 4j + 3

``col_last`` is high on beat 127 of each column. A beat transfers in a cycle
in which ``col_valid`` and ``col_ready`` are both high. Once ``col_valid`` is
high, it and ``col_data`` and ``col_last`` hold until the beat transfers.
Each pixel is the accumulated value divided by its count:

.. code-block:: text

    pixel = 0                                               when count = 0
    pixel = min(65535, ((acc >> 16) * RECIP[count]) >> 15)  otherwise

    RECIP[1..15] = 32768, 16384, 10923, 8192, 6554, 5461, 4681, 4096,
                   3641, 3277, 2979, 2731, 2521, 2341, 2185

RECIP[n] is round(32768 / n). Each image word is written to 0 after it is
read, so the next band starts from an empty image. The block reads column c
while it clears column c - 1, and a final round clears column 31. A band
therefore takes about 16,900 cycles plus the cycles in which ``col_ready``
is low. STATUS[3] stays high until the last beat has been accepted and the
last clear issued. No pass starts while the band output or a clear is
active.

Register map
============

The registers are 32 bits wide at byte addresses and accept word accesses only
(``hsize`` = 2, ``haddr[1:0]`` = 0). Any other size, an unaligned or unmapped
address, or a write to a read-only register gets the two-cycle ERROR
response (``hreadyout`` low with ``hresp`` = 1, then ``hreadyout`` high with
``hresp`` = 1) and changes nothing. These errors are decoded on the fabric
side, and such an access never reaches the core. Bits outside the listed
fields read 0 and ignore writes.

An access is registered in its address phase when ``hsel``, ``hready`` and
``htrans[1]`` are high. Its data phase keeps ``hreadyout`` low until the core
has performed it, which takes about 3 ``hclk`` and 3 ``clk`` cycles plus the
synchroniser stages. Read data is on ``hrdata`` in the cycle ``hreadyout``
returns high.

All registers live in the core domain. ``rst_n`` sets them to the reset
values below, and ``hresetn`` leaves them unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x48424631
     - identifier
   * - 0x004
     - STATUS
     - RO
     - see below
     - state bits (table below)
   * - 0x008
     - ERRORS
     - RW1C
     - 0
     - sticky error bits (table below)
   * - 0x010
     - ELEM_PITCH
     - RW
     - 0
     - [15:0] element pitch in q
   * - 0x014
     - LINE_PITCH
     - RW
     - 0
     - [15:0] line pitch in q
   * - 0x018
     - START_DEPTH
     - RW
     - 0
     - [15:0] r0 in q
   * - 0x01C
     - DEPTH_COUNT
     - RW
     - 0
     - [12:0] output samples per acquisition, a multiple of 4 from 8 to
       4,096
   * - 0x020
     - AP_SLOPE
     - RW
     - 0
     - [15:0] Q8.8, a_k = min(AP_MAX, (AP_SLOPE x r_k) >> 8)
   * - 0x024
     - AP_MAX
     - RW
     - 0
     - [15:0] largest half aperture in q
   * - 0x028
     - APOD
     - RW
     - 0
     - w0 [7:0], w1 [15:8], w2 [23:16], w3 [31:24], unsigned
   * - 0x02C
     - ENV_SHIFT
     - RW
     - 0
     - [3:0] envelope shift
   * - 0x030
     - GRID_X0
     - RW
     - 0
     - [15:0] lateral origin of the band, signed q
   * - 0x034
     - GRID_Z0
     - RW
     - 0
     - [15:0] depth origin of the band, unsigned q
   * - 0x038
     - GRID_DX
     - RW
     - 0
     - [15:0] column pitch in q
   * - 0x03C
     - GRID_DZ
     - RW
     - 0
     - [15:0] row pitch in q
   * - 0x040
     - LINE_RECIP
     - RW
     - 0
     - [15:0] round(2^16 / LINE_PITCH), Q0.16 per q
   * - 0x080 + 16a
     - ANG_SIN(a)
     - RW
     - 0
     - [15:0] sin θ, Q1.15 signed
   * - 0x084 + 16a
     - ANG_OFFSET(a)
     - RW
     - 0
     - [15:0] XOFF (lateral position of global line 0) and [31:16] T0,
       both signed q
   * - 0x088 + 16a
     - ANG_TANP(a)
     - RW
     - 0
     - [23:0] round(-tan θ / LINE_PITCH x 2^16), signed
   * - 0x08C + 16a
     - ANG_SEC(a)
     - RW
     - 0
     - [15:0] sec θ in Q2.14 and [31:16] angle weight, unsigned
   * - 0x100
     - CNT_BEAMS
     - RO
     - 0
     - beam sums sent
   * - 0x104
     - CNT_PIXELS
     - RO
     - 0
     - pixel updates written
   * - 0x108
     - CNT_ENGINE_BUSY
     - RO
     - 0
     - cycles with a pass active
   * - 0x10C
     - CNT_ACQ
     - RO
     - 0
     - acquisitions completed
   * - 0x110
     - CNT_BEATS
     - RO
     - 0
     - column beats sent

The angle rows a = 0 to 7 fill 0x080 to 0x0FF. The counters are 32 bits wide
and wrap. The design does not check DEPTH_COUNT, so a value outside its range
gives no error and no defined result. START_DEPTH and DEPTH_COUNT must keep
the range of the last output sample, START_DEPTH + 8 (DEPTH_COUNT - 1),
within 65,535. A larger range wraps ``ctl_range`` and sets no error. Together
with the aperture registers they must also keep every receive path below
65,536 q, as the Datapath section of the specification requires.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - ``core_ready``
   * - 1
     - acquiring: preparation, waiting for the sync, acquisition or drain
   * - 2
     - a descriptor is pending
   * - 3
     - band output active, until the last beat is accepted and the last
       clear is issued
   * - 4
     - image clear active

After ``rst_n``, and before any descriptor arrives, STATUS reads 0x11 while
the image banks are cleared and 0x01 once the clear is done. When a pending
descriptor is taken at the end of an acquisition, STATUS[1] reads 0 and
STATUS[2] reads 1 for one cycle.

.. list-table:: ERRORS
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Set when
   * - 0
     - a descriptor arrived while one was pending, and was dropped
   * - 1
     - a ``tx_sync`` came during an acquisition or its drain
   * - 2
     - a ``tx_sync`` came with no descriptor, and was ignored
   * - 3
     - an active pair read a sample that was not yet written or was
       overwritten, or had tau < 0
   * - 4
     - a lane FIFO, a beat buffer or a step queue overflowed
   * - 5
     - an alignment FIFO overflowed (a partial sum reached a full FIFO in a
       cycle in which no sum fired)
   * - 6
     - the four partial sums of a beam sum had different lines
   * - 7
     - a pass was overrun by the envelope writes of a newer acquisition, or a
       pass request was dropped because one pass was running or waiting to
       start and one was pending, or because a new band took its band slot
   * - 8
     - a start value was out of range and its entry was loaded as
       {R = 65,535, e = 0, s = 0}, or x_e, x_l or t_l did not fit signed
       16 bits and was saturated

Writing 1 to a bit clears it. An error that occurs in the same cycle as the
write that clears its bit leaves the bit set.

ERRORS[4] and ERRORS[5] mark lost data. A partial sum that a lane or an
alignment FIFO drops makes the rest of its acquisition's beam sums wrong and
leaves the acquisition uncounted, and the block recovers at the next time
zero without a reset (see Sync).

When tables take effect
-----------------------

A table write takes effect in the cycle the bridge performs it. The core
copies what it needs at fixed points, so a write between those points does not
change work in progress:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Copy point
     - What is copied
   * - start of preparation
     - the geometry registers (0x010 to 0x028) and the angle row of the
       descriptor, for start values and steps
   * - a band's first descriptor is taken (the first after a reset or after
       a completed acquisition of a descriptor with ``tx_last``)
     - GRID_X0, GRID_Z0, GRID_DX and GRID_DZ, into one of three band
       slots, kept until the band's last pass ends
   * - acquisition start
     - DEPTH_COUNT and ENV_SHIFT, for the envelope detector
   * - pass start
     - LINE_RECIP, START_DEPTH, DEPTH_COUNT and the angle row of the pass

An origin written during a pass of one band therefore applies from the next
band on. START_DEPTH, DEPTH_COUNT, ENV_SHIFT and LINE_RECIP are copied at
different points for different units, so write them only while no
acquisition or pass runs.

When the acquisition of a ``tx_last`` descriptor is aborted, the band stays
open: later descriptors add to it and copy no grid, and the next ``tx_last``
acquisition that completes closes it.

The three band slots serve the open band and the bands of the two passes
that the engine holds, so a band's first descriptor is taken at once and
never waits for a slot. All three are in use only when a band's first
descriptor is taken as the closing acquisition of the band before it
completes, while two passes are held. The new band then takes that band's
slot, and its pass request is dropped with ERRORS[7], as a third request
would be.

Transmit control
================

Descriptors
-----------

A ``tx_valid`` pulse is captured into a one-entry pending register at any
time. A pulse while the register is full is dropped and sets ERRORS[0]. A
pulse in the cycle in which the pending descriptor is taken is captured. A
descriptor is taken when the block is idle: at once if nothing runs, or when
the running acquisition completes or, if it was aborted, has drained. No
descriptor is taken before the partitions have left reset, 4 cycles after
``core_ready`` rises. Taking it copies the tables and starts preparation,
which lasts 16,407 cycles.

Sync
----

``tx_sync`` is registered once, so a sync at the port in cycle X is judged by
the state of the transmit sequence in cycle X + 1. A sync during an
acquisition stops every step decided after cycle X, and a step decided in
cycle X is issued. When the last step waits for its samples, it is decided in
cycle B_K + 15, where B_K is the cycle of the last beat of sample need_K at
the port (Fixed offsets section of the specification). A sync in B_K + 14
then aborts the acquisition, and one in B_K + 15 finds it in its drain. A
descriptor that is taken in cycle X, including one whose ``tx_valid`` arrives
with the sync while the block is idle, is taken first, so the sync falls in
its preparation and is its time zero. A sync while the block is idle and no
descriptor is taken, as in the first 4 cycles after ``core_ready`` rises, is
an orphan.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State at ``tx_sync``
     - Outcome
   * - idle, no descriptor taken
     - ignored, ERRORS[2]
   * - preparation
     - time zero, no error, steps begin when preparation ends. A later sync
       in the same preparation restarts time zero.
   * - ready
     - time zero, the acquisition starts
   * - acquisition, steps still to issue
     - The acquisition is aborted. ``ctl_abort`` is sent, no further steps
       are issued, the issued steps drain and the block returns to idle.
       ERRORS[1] is set and the sync is not a time zero.
   * - drain, all steps issued
     - ``ctl_abort`` is sent and ERRORS[1] is set, but every sample has been
       formed, so the acquisition completes and is counted. The sync is not
       a time zero.

A sync during preparation costs nothing when the first step needs samples
that arrive after preparation ends, as the Least start depth section of the
specification shows. After the last output sample's line 7 has left
``beam_``, the acquisition is complete, CNT_ACQ counts it and a pending
descriptor is taken in the cycle after ``beam_valid`` shows that line 7. An
aborted acquisition raises no pass and is not counted in CNT_ACQ, and the
envelope words it has already written stay. A later pass that looks them up
still reads them and sets ERRORS[7].

A partial sum dropped by an overflow (ERRORS[4] or ERRORS[5]) keeps the last
line 7 from leaving. The drain then ends 1,024 cycles after it began, the
block returns to idle and takes a pending descriptor, and the acquisition is
not counted and raises no pass. The next time zero empties the FIFOs that
held the other partial sums, so the next acquisition's beam sums are exact.

Shared resources
================

Where two requests can meet on one address or resource in one cycle, the
outcome is fixed:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests
     - Outcome
   * - lane window word
     - masked write of a beat and read of the same word
     - the read goes ahead and the write waits one cycle
   * - beam bank
     - envelope write and engine read of the same bank
     - the write wins and the engine holds its issue for that cycle
   * - image bank
     - engine and column output
     - the column output gets a cycle only when the engine uses no image
       bank in it. They never overlap in normal use, because no pass starts
       while the band output or a clear is active.
   * - image bank
     - write-back of one pixel and image read of the pixel issued 7 cycles
       later in the same bank
     - the later pixel is held
   * - image word
     - two updates of one word issued 1 to 6 cycles apart
     - the second adds to the first one's result (forwarding)
   * - alignment FIFO
     - partial sum into a full FIFO and a sum in the same cycle
     - the partial is accepted as the head leaves
   * - pass queue
     - pass request while one pass runs or waits for the band output or the
       image clear, and one is pending
     - dropped with ERRORS[7]
   * - band slots
     - a band's first descriptor while the open band, two held passes and a
       completed acquisition whose pass request is still to come use all
       three slots
     - the new band takes the slot of the completed acquisition, whose
       pass request is dropped with ERRORS[7]
   * - tables
     - AHB-Lite write and the core's use of the table
     - the write takes effect at once, and the core uses the copies of the
       table above
   * - pending descriptor
     - ``tx_valid`` while the register is full
     - dropped with ERRORS[0]
   * - pending descriptor
     - ``tx_valid`` in the cycle the pending descriptor is taken
     - captured as the next pending descriptor
   * - transmit sequence
     - ``tx_valid`` and ``tx_sync`` in one cycle while idle with nothing
       pending
     - the descriptor is taken first and the sync is its time zero, with no
       error
   * - transmit sequence
     - ``tx_sync`` during preparation
     - time zero, as in the table above
   * - partition delay state
     - ``ld_`` load and lane update
     - never meet, because loads are sent only during preparation, which
       starts after the previous acquisition has drained
   * - step queue
     - ``ctl_step`` while the queue is full
     - dropped, with a pulse on ``ps_error[1]``
   * - lane beat count
     - ``ctl_start`` and a beat in the same cycle
     - ``ctl_start`` acts first, so the beat is sample 0

Resets
======

Each clock domain can be reset alone. No port accepts a transfer while the
logic behind it is in reset.

Core reset
----------

While ``rst_n`` is low, the core ignores ``smp_`` and ``tx_`` and resets all
core state, the tables included. The core reset is registered once, so
``col_valid`` and ``beam_valid`` are low from the second cycle after ``rst_n``
is sampled low until the core leaves reset. Before the first reset the state
of the block is undefined.
``core_ready`` rises 16 cycles after ``rst_n`` first reads high. The
partitions, the return stations and the beam adder leave reset together
3 cycles later, and descriptors are taken from the cycle after that. Then all
eight image banks are cleared in parallel in 2,048 cycles (STATUS[4]), and
no pass starts before the clear is done. A band whose column output is cut by
the reset is discarded, and its column is not resumed.

The reset sets every writable register to 0. Once STATUS reads
``core_ready``, write the whole configuration again before you send the next
descriptor.

On the fabric side, ``core_ready`` is synchronised into ``hclk`` by two flops.
While it reads low, a pending access and every new one end with ERROR and the
request is dropped. The core serves a request only while ``core_ready`` is
high. An access that the core has not performed when a core reset begins is
therefore not performed and ends with ERROR. An access that the core has
already performed ends OKAY when the reset begins up to about 4 ``hclk``
cycles before the access completes, a read with the value from before the
reset and a write that the reset then clears. After ``rst_n``,
the core serves the handshake again only once it has seen the request low, so
a request from before the reset is never performed.

Fabric reset
------------

While ``hresetn`` is low, the fabric side drops its request and drives
``hreadyout`` high and ``hresp`` OKAY. No access is registered. After
``hresetn`` rises, the fabric side keeps its request low for QUIET = 8
``hclk`` cycles and answers a new access with wait states. It then treats
the acknowledge as high until it has read it low, and only then raises a
request. An acknowledge left from before the reset can therefore never
complete a new access. The core keeps its tables and keeps running
throughout.
