=======================
Hylia-BF specification
=======================

Hylia-BF is the receive path of the imaging SoC. It takes echo samples from
128 channels at 25 MS/s, forms eight steered receive lines per transmit,
detects their envelope and compounds the steered frames into a common image
band of 32 columns by 512 rows. It is built in ASAP7 at 1.125 GHz as one top
level, ``hylia_bf``, in which a spine surrounds four placements of one
hardened partition, ``bf_part``. Each partition serves 32 channels with eight
lanes of four channels. A lane owns a 128-sample window for its channels and
the delay state of its channels on the eight lines. The spine adds the four
partial sums, detects the envelope, keeps the last two line groups in beam
space, maps them onto the image grid and sends finished columns north.

Delays are not read from tables. Each lane steps the squared receive path of
every (line, channel) pair once per output sample, and a shared iterative
square root in the spine sets the start values between transmits. The case for
computing delays on the fly rather than storing them is made in *Mobile
Ultrasound Imaging on Heterogeneous Multi-Core Platforms*, Section 5
(Challenges) and Section 6.3 (Minimizing Memory Size and Inter-Chip Data
Exchange). The time-of-flight rule that the delays follow is the delay-and-sum
formulation of *Design Space Exploration of Adaptive Beamforming Acceleration
for Bedside and Portable Medical Ultrasound Imaging*, Section 2.

The ports, registers and ordering rules that you can observe from outside are
given in the Hylia-BF interface document. The findings that shaped this plan
are listed in the Hylia-BF design review.

Units and formats
=================

All positions, ranges, path lengths and delays are integers in the path unit
q, one sixteenth of a sample of two-way path. At c = 1540 m/s and 25 MS/s one
sample is 61.6 um of path, so q is 3.85 um. One sample period is 45 cycles of
``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Format
   * - range r
     - one-way range along the steered line in q. Output sample k has
       r_k = r0 + 8k, so the two-way path grows by 16 q (one sample) per
       output sample. 0 to 65,535 q, unsigned 16 bits, because
       START_DEPTH + 8 (DEPTH_COUNT - 1) must stay within 65,535.
   * - transmit offset t_l
     - -32,768 to 32,767 q, signed 16 bits, because preparation saturates
       it to 16 bits (Preparation)
   * - receive path R
     - 0 to 65,535 q, unsigned 16 bits, because every receive path must
       stay below 65,536 q
   * - delay tau = r_k + t_l + R
     - -32,768 to 163,837 q, signed 19 bits. A lane carries tau + 2^15
       (0 to 196,605) as 18 unsigned bits, whose low 15 bits are those of
       tau.
   * - sample index i = tau >>> 4
     - -2,048 to 10,239, so a read needs samples up to 10,240
   * - step lead
     - -98,302 to 98,303 q (t_l + R0 - r0 + 1), signed 18 bits
   * - step need need_k
     - -6,143 to 12,288, signed 16 bits in the spine. The top end follows
       from 2 r_K + lead = r_K + 8K + t_l + R0 + 1 <= 196,598 q.
   * - written samples ``wcount``
     - unsigned 14 bits. At a read it is at most need_k + 5 (Window
       budget), so at most 12,293, and it never wraps while it is compared.
   * - sin θ (``SIN``)
     - Q1.15 signed, 16 bits
   * - sec θ (``SEC``)
     - Q2.14 unsigned, 16 bits
   * - samples
     - 16-bit signed containers with 14 significant bits
   * - shifts
     - ``>>>`` is an arithmetic shift that rounds toward minus infinity, and
       ``sat_n(x)`` clamps x to the n-bit signed range

Data flow
=========

A beat carries one sample time of the four channels of one group. Group g
goes to partition g[4:3] and lane g[2:0]. The stream delivers all 32 beats of
one sample time before any beat of the next, and ``tx_sync`` marks the first
sample time of a transmit.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Unit
     - Place
     - Function
   * - lane (8 per partition)
     - partition
     - sample window, delay state, interpolation, apodization, lane partial
       and lane FIFO
   * - partition adder
     - partition
     - sum of the eight lane partials of a line, port registers
   * - ``smp_dist``
     - south band
     - port registers, group decode, beat distribution, write front
   * - ``tx_seq``, ``start_calc``
     - south band
     - descriptors, start values, step issue, partition loads
   * - ``ahb_regs``, ``geom_tables``
     - south band
     - AHB-Lite slave, clock-domain bridge, tables, errors and counters
   * - ``beam_adder``
     - centre band
     - alignment FIFOs, four-input add, rounding, ``beam_`` output
   * - ``env_detect``
     - centre band
     - fs/4 mixing, decimation by 4, magnitude approximation
   * - ``beam_banks``
     - centre band
     - eight 256x128 banks holding the last two line groups
   * - ``pix_engine``
     - centre band
     - grid mapping, bilinear lookup, weighted accumulation
   * - ``img_banks``, ``col_out``
     - north band
     - eight 2048x39 banks, normalization, ``col_`` output

Floorplan
=========

The block is a rectangle 459.2 um wide and 354.2 um tall (run 009). The
spine runs south to north through the middle. The four partitions sit
in pairs against its west and east sides, ``u_part_sw`` and ``u_part_nw`` on
the west, ``u_part_se`` and ``u_part_ne`` on the east. The east pair is the
mirror image of the west pair about the north-south axis. The channel between
two partitions is at most 10 um, and the layout uses 4.3 um (runs 008 and
009), so two partitions take 2 x 172.8 + 4.3 = 349.9 um of the 354.2 um
height. The spine is 226.8 um wide (runs 008 and 009), set by the image row
and the port columns beside it (Spine bands), and the width is
2 x 115.3 + 226.8 + 1.7 um of margins = 459.2 um. The plan's estimates gave
390 um by 300 um. The outline follows the synthesis counts of the Size
section and the growth of the partition's cells up to routing (run 009).

.. code-block:: text

    north edge: beam_, col_
    +---------+--------------------------------+---------+
    |         | north band: col_out, img_banks |         |
    | u_part_ | 8 x fakeram7_2048x39, one row  | u_part_ |
    |   nw    |                                |   ne    |
    +---------+ centre band: beam_adder,       +---------+
    | u_part_ | env_detect, pix_engine,        | u_part_ |
    |   sw    | 8 x fakeram_256x128, one row   |   se    |
    |         | south band: smp_dist, ahb_regs,|         |
    |         | geom_tables, tx_seq, start_calc|         |
    +---------+--------------------------------+---------+
    south edge: smp_, tx_, rst_n, AHB-Lite, scan_, clk, hclk

Partition
---------

A partition is a 1.5:1 rectangle of 115.3 um by 172.8 um (run 009), long
side against the spine. Its area follows from the macros, the routed cells
and the 54% target. The clock tree, the hold buffers and the repairs grow the
synthesized cell area 1.11 times now that the repairs read timing plainly
(run 009), where they grew it 1.20 times under the layout tool's sign-off
margin (run 005). The core is sized for 1.11 times:

.. code-block:: text

    8 x fakeregfile_128x64   8 x 8.36 x 33.6 um       2,247 um2
    8 x fakeregfile_32x46    8 x 6.08 x 16.8 um         817 um2
    cells at synthesis (44,340)                      6,632 um2
    cells when routed (1.11 x, taps included)        7,362 um2
    core, (3,064 + 7,362) / 0.54 on the grids       19,387 um2  (113.6 x 170.6 um)

Margins of 0.864 um east and west and 1.08 um north and south make the
outline 115.3 x 172.8 um. Routed, the cells take 7,333 um2, and with the
macros they fill 53.6% of the core (run 009).

The plan counted 4,400 um2 of cells with the hold buffers, which gave
(3,064 + 4,400) / 0.54 = 13,822 um2 and 96 um by 144 um.

The macros stand in columns along the edge away from the spine with their
pins facing the lanes. The 128x64 macros form two columns of four, each
4 x 33.6 = 134.4 um tall, so with a 2 um halo round each column they take
138.4 um of the 172.8 um height. The macros of a column abut, so each 33.6 um
band of the height holds the windows of two lanes, the even lane in the outer
column and the odd lane in the inner one. The two columns stand 4 um apart,
which leaves the outer column's pins room to climb over the inner one. The
32x46 macros stand in one column nearer the logic, one beside each lane at an
even pitch down the height. Two stacked columns of four would sit 67 um from
the outer lanes, and each delay file is read by its own lane every cycle. Lane
logic fills the space between the macros and the pin edge, lanes 0 to 7 from
north to south. The partition adder and the port registers sit against the pin
edge. Every register file stands mirrored (FN), which turns its pins, drawn on
the west side of its view, east toward the lanes. No macro is rotated.

Partition pins
--------------

All partition pins lie on the long edge that faces the spine, within 35 um of
its midpoint. The partition is drawn as the west placement, so its pins are on
its east edge. The mirrored east placements then have the same pins on their
west edge, again facing the spine. Because the edge is vertical, the pins use
the horizontal layer M4. At two tracks of 48 nm apart, the 70 um span holds
729 pins, more than three times the 211 (171 inputs, 40 outputs).

Each partition port is registered inside the partition (inputs first thing,
outputs last thing) and again on the spine side. Each boundary path is then
one register, the pin and one register, whichever placement it is in, and the
pin cluster sits at the same distance from the spine centre in all four
placements. One port budget therefore holds for every placement, and the
constraints give it once.

Spine bands
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Band
     - Macros
     - Logic
   * - north
     - 8 x ``fakeram7_2048x39`` (20.33 x 166.6 um) in one row of
       facing pairs, 206.6 um of the 226.8 um width
     - ``img_banks`` stations and return mux, ``col_out``, ``beam_`` output
       register
   * - centre
     - 8 x ``fakeram_256x128`` (16.72 x 84.0 um) in one row of
       facing pairs, 193.8 um of the width
     - ``beam_adder``, ``env_detect``, ``pix_engine``, ``beam_banks``
       stations
   * - south
     - none
     - ``smp_dist``, ``ahb_regs``, ``geom_tables``, ``tx_seq``,
       ``start_calc``, the ``hclk`` tree

Each macro has its pins on one side. The banks of a row stand in pairs that
face each other, the first of a pair mirrored (FN) and the second as drawn
(N), so the two share one channel for pin escape, the bank registers and the
hold buffers that the SRAM inputs need (50 ps of hold on each input). That
channel is 12 um wide in the beam row and 8 um in the image row, and
the pairs stand 4 um apart, back to back. The rows are then
8 x 16.72 + 4 x 12 + 3 x 4 = 193.8 um and 8 x 20.33 + 4 x 8 + 3 x 4 = 206.6 um
wide. A 10 um port column on each side of the spine holds the spine's
registers of the partition ports next to the partition pins, so the spine is
206.6 + 2 x 10 = 226.6 um, 226.8 um on the site grid. Logic that need not sit
between the bank rows goes to the south band.

From north to south the spine holds a strip of 12.7 um for ``col_out`` and
the output registers of the north edge, the image row, a band of 26.5 um
between the rows' halos for ``beam_adder``, ``env_detect`` and
``pix_engine`` (runs 008 and 009), the beam row, and the south band of
54.2 um (run 009).

The sample and load buses climb the spine from the south band to the northern
partitions on M5 to M7. All four partitions get the same number of stations, so
a beat reaches all four partition ports in the same cycle.

Top pins
--------

``smp_``, ``tx_``, ``rst_n``, the AHB-Lite port, ``hresetn``, ``scan_``,
``clk`` and ``hclk`` are placed on the south edge (269 pins). ``beam_`` and
``col_`` are placed on the north edge (95 pins). The east and west edges face
neighbouring blocks and carry no pins. The signal pins are on M5, within the
spine's share of each edge (x = 118.2 to 341.0 um, run 009). The supply pins
are the M9 straps of the mesh, 37 of VSS and 36 of VDD (run 009). Every output
pin is driven by a buffer, and every data input pin meets only buffers.

Layers
------

Partitions route signals on M2 to M6, with the cell rails on M1 and M2.
Their M6 straps run to the edge of the partition and are its supply pins. The
top routes signals on M2 to M7. Its M5 and M6 straps serve the spine and end
at the partitions, and its M7 straps cross the whole block and take the
partitions' M6 pins. The M8 and M9 mesh, a 1.6 um strap of each rail every
12.5 um on both layers, carries the supply from the bumps on M9 (run 008).

Clocks, scan and clock gating
=============================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 888.889 ps
     - core: partitions and spine. Uncertainty 25 ps setup, 8 ps hold.
   * - ``hclk``
     - 2666.667 ps
     - AHB-Lite fabric side, asynchronous to ``clk``. Uncertainty 80 ps
       setup, 8 ps hold.
   * - both
     - 10 ns
     - scan shift mode (``shift``)

``clk`` enters on the south edge. Each partition clock pin is fed from the
port by a buffer chain of its own, which runs along the south band and up the
port column beside the partition with a strong buffer every 80 um. The four
chains share one buffer at the port. Behind its clock pin a partition reaches
its registers in 154 to 329 ps at the slow corner (run 010), and the chains to
the northern partitions are 352 and 363 um long (runs 009 and 010). The spine's
register tree is therefore delayed at its root and each chain is padded until
the partition's registers come no more than 15 ps from the spine's register
mean (run 010: from 11.4 ps before it to 10.6 ps after it). A register on
either side of a partition port then sees the same clock. Each SRAM clock pin
has a buffer of its own on the net that feeds its nearest leaf, moved up the
tree until the SRAM clock comes no more than 20 ps after the register mean.
The spine's units are held in guide regions (south band, centre band, north
strip and the port columns), and the placer keeps a cell out of a region
unless it belongs to the region's group. The tree builder's buffers belong to
none, so they stood at the regions' edges and piled up there, 190 under the
beam row's south edge alone, which drew too much static drop (run 008). Every
leaf buffer, and every buffer behind a clock gate, is therefore placed at the
centre of its loads and joins the region it stands in (698 buffers in runs
009 and 010). The main tree above the leaves stays as the tree builder balanced it.
``hclk`` has a small tree of its own in the south band.

Clock gates are the wrapper ``clock_gate`` around ``ICGx1_ASAP7_75t_R``. They
gate the write and read clocks of each lane window and the wide enabled
registers (the tables among them). Their test enable is ``scan_en``. In the
partition the gates that drive register file clocks are swapped to
``ICGx5_ASAP7_75t_SL``, because the 25 fF clock pin of a file left
``ICGx1_ASAP7_75t_R`` with a 460 ps edge, and each is hung on the register
tree where its file's clock comes at least 10 ps before the register mean.
In run 009 the files are clocked 12 to 80 ps before the mean. Every file
input asks for 50 ps of hold, so a file clocked ahead of the flops that feed
it needs fewer hold buffers, and its inputs keep over 100 ps of setup to
spare.

Every flop is on a scan chain. Chains do not mix the two clock domains, do not
end on the first stage of a synchroniser, and hold at most 1,000 flops. Each
partition has 8 chains, and partition p takes top chains 8p to 8p + 7, so the
partitions use chains 0 to 31. With 7,846 registers in a partition, its chains
hold 980 or 981 flops. The top adds three spine flops to each partition chain,
a head and a tail among the southernmost flops next to the scan pins and one
next to the partition's ``scan_in`` pin, so chains 0 to 31 hold 983 or 984
flops. Chains 32 to 46 share out the rest of the spine's ``clk`` flops, 717 on
each and 711 on chain 46, and chain 47 holds the 90 flops of the ``hclk``
domain (10,935 spine registers in all, run 014). ``scan_out`` is tied
to 0 in the RTL and the chains are stitched during layout, after the first
placement.

Resets
======

Both resets are synchronous and active low, because ASAP7 scan flops have no
asynchronous reset.

* ``rst_n`` resets the core. A registered copy (``rst_core``) resets the
  spine. ``core_ready`` stays low while ``rst_n`` is low and rises 16 cycles
  after ``rst_n`` first reads high. The partition reset port
  (``rst_part_n``) rises 2 cycles after ``core_ready``. The partitions'
  internal reset, the return stations and ``beam_adder`` leave reset one
  cycle later, all in the same cycle. ``tx_seq`` runs as soon as ``rst_n`` is
  high, but takes a descriptor only once the partitions have left reset,
  4 cycles after ``core_ready`` rises.
* ``rst_n`` clears the tables and sets every writable register of the map
  to 0. After a core reset you must write the whole configuration again
  before the next descriptor.
* ``hresetn`` resets the fabric side of the AHB-Lite bridge only. The tables
  live in the core domain and keep their values.

The 16 cycles make even a one-cycle ``rst_n`` hold ``core_ready`` low for at
least 17 x 0.889 = 15.1 ns, more than five ``hclk`` periods, so the two-flop
synchroniser on the fabric side always sees it. What each reset does at the
ports is given in the interface document.

Datapath
========

Delay state
-----------

Each lane keeps one 46-bit entry per pair (line l, channel ch) in its
``fakeregfile_32x46``, at address {l[2:0], ch[1:0]}:

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Field
     - Bits
     - Format
     - Meaning
   * - R
     - 45:30
     - unsigned 16
     - receive path in q, the integer nearest to sqrt(S)
   * - e
     - 29:13
     - signed 17
     - e = S - R^2
   * - s
     - 12:0
     - signed 13
     - steering term round(d sin θ) in q

For a pair with lateral offset d = x_l - x_e, the squared receive path at
range r is S(r) = r^2 + 2sr + d^2, exact in integers. It is quadratic in r, so
it can be stepped exactly, where the path itself cannot. At output sample k
the lane uses

.. code-block:: text

    tau = r_k + t_l + R          (q)
    i   = tau >>> 4              (sample index)
    f   = tau[3:0]               (fraction, 1/16 sample)

and then updates the entry for sample k + 1:

.. code-block:: text

    1. e1 = e + 16*(r_k + s + 4)                 now e1 = S(r_k + 8) - R^2
    2. if e1 < 0:  R1 = R - 9, e2 = e1 + 18*R - 81
       else:       R1 = R,     e2 = e1
    3. for delta in 8, 4, 2, 1:
           t = 2*R1*delta + delta^2
           if e2 >= t:  R1 = R1 + delta, e2 = e2 - t
    4. if e2 > R1:  e2 = e2 - (2*R1 + 1), R1 = R1 + 1
    write back {R1, e2, s}

Step 1 is exact because S(r + 8) - S(r) = 16(r + s + 4). The path changes by
at most 8 q per step, so the new floor root lies between R - 9 and R + 9.
Step 2 moves below that range when the path shrinks, step 3 climbs to the
floor root with a 4-bit search, and step 4 rounds to the nearest integer.
Intermediate values fit 24 signed bits. The lane forms both sums of step 2
from the entry at once and takes the second only when e1 < 0. That sum is
S(r + 8) - (R - 9)^2, which is not negative because the path shrinks by at
most 8 q, and is below 18 R - 81 < 2^21, so its bits 21 to 23 are 0 whenever
it is taken. The model checks this bound in every step it makes.

All entries are updated once per output sample, whether the pair is active
or not, with one exception. An entry equal to {R = 65,535, e = 0, s = 0},
the value of a clamped entry (see Preparation), is written back unchanged.
With s = 0 the squared path never shrinks, so an unclamped entry that
reaches these values could only keep R = 65,535 or leave the range, and the
hold changes no R within range. The test case clamped covers the hold.

The widths follow from the ranges. R must stay below 65,536 q (about 252 mm
of path) over the whole acquisition, so the start depth, the depth count and
the aperture geometry must keep the largest R_k at or below 65,535. Beyond
that the result is undefined. An assertion in the lane flags it in
simulation when a step reads an R past 65,535. The root written back after
the last step, for r_K + 8, is read by no step and may pass it. ``start_calc``
checks only the start values (ERRORS[8]).
Because R is the nearest root, the magnitude of e is at most R, which needs
17 signed bits.
The steering term is at most 4,095 q, which covers offsets up to 10,000 q at
up to 24 degrees. Together they make 16 + 17 + 13 = 46 bits, the width of the
macro.

Delay error
-----------

The recurrence adds no error, since e stays exact, so the error does not grow
with the number of steps. Only three roundings remain, each measured against
the exact two-way time of flight at the programmed angle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rounding
     - Effect on tau
   * - R to the nearest integer
     - at most 1/2 q (1/32 sample)
   * - t_l = ((x_l SIN + 2^14) >>> 15) + T0
     - 1/2 q, plus ``|x_l| x 2^-16`` from the 16-bit sin
   * - s = (d SIN + 2^14) >>> 15
     - S moves by 2r times the rounding of s, which moves the path by r/P
       times that rounding. r/P is at most sec θ.

For lines and elements within 10,000 q (the 128-element array at a pitch of
78 q, 0.3 mm) and steering up to 20 degrees (sec θ at most 1.065), the sum is
at most

.. code-block:: text

    0.5 + (0.5 + 0.153) + (0.5 + 0.153) x 1.065 = 1.85 q

which stays within the limit of 2 q (1/8 sample) over 4,096 steps. The reference model compares the recurrence with the exact time of
flight at the steering, depth and aperture extremes over 4,096 steps, prints
the worst error it measures, and fails above 1/8 sample.

Window, pairs and interpolation
-------------------------------

Each lane window is a ``fakeregfile_128x64`` holding the last 128 samples of
each of its four channels. Word {ch[1:0], t[6:2]} holds samples t to t + 3
(aligned to 4) of channel ch, with sample t in bits 16 t[1:0] + 15 to
16 t[1:0]. The n-th beat after ``ctl_start`` is sample n. A beat becomes four
16-bit masked writes, one per channel word, on four cycles in channel order.
The lane keeps ``wcount``, the number of complete beats written, which rises in
the cycle after the fourth write is issued.

The write address, data and slot mask are registers that load with each
write issue and reach the window one cycle later, together with its write
enable. The window reads them only while that enable is high, so what they
hold in other cycles never matters. A version that loads them every cycle
behaves the same at every port.

The lane processes its 32 pairs once per output sample, line-major
(j = 4l + ch). A pair takes one cycle, or two when it is active and straddles
(i[1:0] = 3, so samples i and i + 1 lie in different words). An inactive pair
takes one cycle and issues no read. A lane therefore needs 32 to 64 cycles per
sample. A straddle hits one pair in four on average, so the average is 40
cycles against the 45 of a sample period.

For an active pair, with x0 and x1 the samples i and i + 1:

.. code-block:: text

    y = x0 + (((x1 - x0) * f) >>> 4)     signed 16
    p = y * w                            signed 24

A pair is active when ``|d| <= a_k``, where a_k is the half aperture of the step.
Its weight is w = apod_w[j] with
``j = (4|d| > a_k) + (4|d| > 2a_k) + (4|d| > 3a_k)``. An inactive pair contributes
exactly 0. The lane partial of a line is the sum of its four channels' p
(signed 24). It wraps at 24 bits, which 14-bit samples never reach
(4 x 8,192 x 255 < 2^23). The partition sum of a line is the sum of the
eight lane partials (signed 27), and the partition sends
ps_data = psum >>> 1 (signed 26). The half aperture is
a_k = min(AP_MAX, (AP_SLOPE x r_k) >> 8), so for an f-number F you program
AP_SLOPE = 128 / F.

An active pair raises a window error when tau < 0, when i + 1 >= wcount (not
yet written) or when i < wcount - 128 (overwritten). The check uses wcount as
it stands in the cycle of the pair's first read, and the partition pulses
``ps_error[0]`` 2 cycles after that read. The pair still contributes the
value it read, and an overwritten sample j reads as sample j + 128, which the
window then holds. Inactive pairs never raise it.

Under the step rule no active pair meets the not-yet-written check, not even
at its boundary i + 1 = wcount. Every active pair of step k needs samples up
to need_k at most, because the lead covers every pair inside the last
aperture (the model stops on a case that breaks this). Step k starts at
least 24 cycles after the last beat of sample need_k enters the block, and
the lane counts that beat at most 21 cycles after it enters (5 cycles to the
lane and at most 16 to write it behind one buffered beat), so i + 1 < wcount
at every read. An active pair beyond need_k needs an element position that
does not fit 16 bits (ERRORS[8]), whose pair the lane can judge active while
the lead leaves it out. The cycle in which such a pair meets the boundary
depends on write timing that this specification leaves free. The testbench
checks in every run that no beam sum of sample k, line l, leaves earlier
than 39 + 4l cycles after the last beat of sample need_k.

Beam sum and envelope
---------------------

``beam_adder`` keeps one alignment FIFO per partition and adds the four
partials of a line as soon as the last one arrives, which bypasses its FIFO.
The sum bsum is signed 28 bits and leaves as
beam_data = sat24((bsum + 8) >>> 4). The rounding constant is added in the
four-input add itself, and the next stage only shifts and saturates. A
partial that arrives at a full FIFO is accepted when the head leaves in the
same cycle. The FIFO overflows (ERRORS[5], partial dropped) only when it is
full and no sum fires. When the four lines differ, ERRORS[6] is set, the sum
is still formed and ``beam_line`` is the line of ``u_part_sw``.

``env_detect`` takes each line in groups of four output samples
k = 4D to 4D + 3 (values b) and forms

.. code-block:: text

    I   = b(4D) - b(4D+2)            Q = b(4D+3) - b(4D+1)     (signed 25)
    mx  = max(|I|, |Q|)              mn = min(|I|, |Q|)
    mag = mx + (mn >> 2) + (mn >> 3)
    env = min(65535, mag >> ENV_SHIFT)

Once all eight lines of depth D are known, it writes one beam word, 5 cycles
after ``beam_valid`` shows line 7 of sample 4D + 3. The detector copies
DEPTH_COUNT and ENV_SHIFT when the acquisition starts and ignores beam sums
that arrive outside an acquisition.

Bank organization
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - Banks
     - Macro
     - Bank
     - Address
     - Word
   * - beam
     - 8 x ``fakeram_256x128``
     - D mod 8
     - {group parity, D[9:3]}
     - 8 lines x 16-bit envelope
   * - image
     - 8 x ``fakeram7_2048x39``
     - column c mod 8
     - {c[4:3], row[8:0]}
     - {count[3:0], acc[34:0]}

The beam banks hold 2 groups x 1,024 depths, the largest acquisition of
4,096 output samples. Depths D and D + 1 always fall in one even and one odd
bank, so a bilinear lookup reads both in one cycle. A beam bank returns only
the two 16-bit envelopes of lines s and s + 1 of its word (line 7 wraps to
line 0), and the engine receives them on two 32-bit return ports, one for the
even banks and one for the odd. Lines L and L + 1 lie in one word unless L is
the last line of a group, when the lookup needs four words, two from one
bank, and takes one extra cycle.

Consecutive columns of a row lie in different image banks. The accumulator
holds eight full-scale updates of 2^32 - 1 without saturating
(8 x (2^32 - 1) < 2^35), one per angle of the table, and it saturates at
2^35 - 1 beyond that. The count saturates at 15.

Pixel engine
------------

After the last beam word of an acquisition is written, ``env_detect``
requests one pass for the acquisition's angle a and group g. The engine holds
one running and one pending pass. A pass that waits for the band output or
the image clear to end counts as running, so two requests are held while no
pass can start. A third request, which finds both taken, is dropped and sets
ERRORS[7]. A pass starts only when the band output and the image clear are
both idle.

The pass runs from row 0, columns in increasing order within a row, and ends
at the first row whose depth exceeds DEPTH_COUNT / 4 - 2, because later rows
are deeper. Grid point (c, row) lies at x = GRID_X0 + c GRID_DX,
z = GRID_Z0 + row GRID_DZ. At pass start the engine copies LINE_RECIP,
START_DEPTH, DEPTH_COUNT and the angle row, and forms, in signed 40-bit Q.16:

.. code-block:: text

    u_org   = (GRID_X0 - XOFF) * LINE_RECIP + GRID_Z0 * TANP
    du_dc   = GRID_DX * LINE_RECIP            du_drow = GRID_DZ * TANP
    d_org   = ((GRID_Z0 * SEC) >>> 3) - (r0 << 11)
    dd_drow = (GRID_DZ * SEC) >>> 3
    u = u_org + c*du_dc + row*du_drow         d = d_org + row*dd_drow
    L = u >>> 16, fu = u[15:8]                D = d >>> 16, fd = d[15:8]

With E(n, D) the envelope of global line n at depth D:

.. code-block:: text

    a  = E(L,D)   + (((E(L+1,D)   - E(L,D))   * fu) >>> 8)
    b  = E(L,D+1) + (((E(L+1,D+1) - E(L,D+1)) * fu) >>> 8)
    v  = a + (((b - a) * fd) >>> 8)           unsigned 16
    wv = v * weight                           unsigned 32
    acc = min(2^35 - 1, acc + wv), count = min(15, count + 1)

The pass setup takes 16 to 64 cycles on one shared multiplier, depending on
the grid registers and XOFF. After it,
the engine issues at most one pixel per cycle. For a pixel issued in cycle n:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - n
     - beam bank reads issued
   * - n + 6
     - envelopes in the engine register
   * - n + 8
     - image read issued
   * - n + 14
     - image word in the engine register
   * - n + 15
     - image write-back

The update is a read-modify-write. A pixel issued 1 to 6 cycles after another
one of the same word adds to its result through forwarding. A pixel is held
when its image read would meet, in the same bank, the write-back of the pixel
issued 7 cycles earlier. The engine also holds its issue for one cycle when
an envelope write goes to a beam bank it would read. The column output gets
an image bank cycle only when the engine uses no image bank in that cycle.

The pass visits a pixel when lo <= L < hi, with hi = 8g + 7. The span starts
at lo = 8g - 1 only when g > 0 and the previous acquisition completed since
reset was group g - 1 at the same angle in the same band, with no band close
between. Otherwise lo = 8g and the pass reads no word of the older group. The
rule is evaluated when the pass request arrives.
Consecutive groups of one angle then cover the band without gap or overlap.
A visited pixel is skipped when its depth is invalid, that is when D < 0 or
D + 1 > DEPTH_COUNT / 4 - 1.

For each parity, the engine keeps the deepest depth written into it since the
last completed acquisition of that parity. The writes of an acquisition that
still runs count, and so do those of an aborted acquisition, whose words stay
in the beam banks. For each row with a valid depth, a pass checks that this
depth has not reached D_row - 1 of that row in its own parity, into which
another angle of group g or group g + 2 writes. A pass whose span starts at
lo = 8g - 1 checks the parity of g - 1 in the same way, while a pass with
lo = 8g reads no word of that parity. The pass also fails the check once an
acquisition of a parity that it checks has completed since its request,
because that acquisition has rewritten every depth. The check is made when
the row is computed, which is up to one row ahead of its issue. If it fails,
ERRORS[7] is set and the pass still completes.

A pass that starts when it is requested is not overrun in normal use. The
newer acquisition writes its first word only after its own preparation
(16,407 cycles) and then one depth per 180 cycles, while a pass of at most
16,384 pixels at 0.75 pixel per cycle takes about 21,800 cycles. A pass that
waits behind another pass or behind the band output has less margin.

The grid registers (GRID_X0, GRID_Z0, GRID_DX, GRID_DZ) are copied at the
first descriptor of a band, that is the first one taken after a reset or
after a completed acquisition of a descriptor with ``tx_last``. The engine
keeps three band slots, and each held pass and the running pass carry the
slot of their band. A slot is in use while the open band, a completed
acquisition whose pass request is still to come, a held pass or the running
pass names it. The open band and the two passes held need no more than three.
All three are in use only when a band's first descriptor is taken as the
closing acquisition of the band before it completes, while two passes are
held. The new band then takes that acquisition's slot, and the acquisition's
pass request is dropped and sets ERRORS[7], as a third request would be.

Column output
-------------

A descriptor with ``tx_last`` closes the band after its pass. When the
acquisition of a ``tx_last`` descriptor is aborted, the band stays open:
later descriptors add to it and copy no grid, and the next ``tx_last``
acquisition that completes closes it.

Once the band is closed, ``col_out`` reads column c while it clears column
c - 1 in another bank, and a final round clears column 31. Each round is 512
image words, one per cycle, so a band takes 33 x 512 = 16,896 cycles, about
16,900, plus the cycles that ``col_ready`` stalls it. STATUS[3] stays high
until the last beat has been accepted and the last clear issued.

Latency
=======

Beam latency
------------

The beam sum of line l of output sample k is high at the ``beam_`` port
exactly 12 cycles after the cycle in which the last window read of that line,
over all 128 channels, is issued. The read is issued in the cycle in which its
address is presented to the SRAM. In each lane the last read of a line is the
last cycle of its channel-3 pair (the second cycle when it straddles),
whether or not that pair is active. The requirement allows 13 cycles, which
leaves one spare. Each row below is one register stage, loaded in the cycle
given (read issued in cycle c):

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Stage
     - Cycle
     - Function
   * - 1
     - c + 1
     - window read data at the register file output
   * - 2
     - c + 2
     - straddle merge and interpolation
   * - 3
     - c + 3
     - apodization weight, weighted sample and lane accumulate
   * - 4 to 5
     - c + 5
     - partition adder, registered at the ``ps_`` port
   * - 6
     - c + 6
     - top station, west or east
   * - 7
     - c + 7
     - four-input add with the rounding constant, the last arrival bypassing
       its alignment FIFO
   * - 8
     - c + 8
     - shift and saturation
   * - 9 to 11
     - c + 11
     - delay of the beam sum, stations north
   * - 12
     - c + 12
     - north output register, ``beam_valid`` high
   * - 13
     -
     - spare

Every partition has the same stages to its port and the same stations to the
adder, so the latency is the same from each. The three delay stages sit
after the adder, where the sum is one stream of 28 bits, so that the
partitions spend no flops on them.

Fixed offsets
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Follows in cycle
   * - beat at the ``smp_`` port in cycle B
     - B + 4 at the ``smp_`` port of all four partitions
   * - ``tx_sync`` taken as time zero in cycle S
     - S + 4 at all four ``ctl_start`` ports
   * - last beat of sample need_k at the port in cycle B_k
     - B_k + 15: earliest decision of step k
   * - last load word at the ``ld_`` ports in cycle P
     - P + 15: earliest decision of step 0
   * - ``beam_valid`` with line 7 of sample k - 3 in cycle O_k
     - O_k + 15: earliest decision of step k
   * - step decided by the spine in cycle D
     - D + 3: ``ctl_step`` at all four partition ports
   * - ``ctl_step`` at the partition port in cycle s
     - s + 6: an idle lane issues pair 0
   * - last read of line l in a partition in cycle c
     - c + 5: ``ps_valid`` at the partition port
   * - ``ps_valid`` of the last partition in cycle v
     - v + 7: ``beam_valid``

In the partition, ``ctl_start`` acts before a beat in the same cycle, so that
beat is sample 0. A lane starts sample k in cycle

.. code-block:: text

    max(B_k + 24, P + 24, O_k + 24, spine start of k-1 + 1, lane done with k-1 + 1)

where P is the cycle in which preparation completes and O_k the cycle in which
``beam_valid`` shows line 7 of sample k - 3.

Bank latency
------------

Each bank, beam or image, returns data to the engine register 7
register stages after the engine address register. The nearest bank has the
same stages as the farthest, because forwarding of double updates is sized to
this window. Bank modules and the engine carry assertions that check it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Stage
     - Cycle
     - Register
   * - 1
     - n
     - engine address register drives ``rd_en`` and ``rd_addr``
   * - 2
     - n + 1
     - address station
   * - 3
     - n + 2
     - macro read
   * - 4
     - n + 3
     - macro output register
   * - 5
     - n + 4
     - data station
   * - 6
     - n + 5
     - return mux, ``rd_valid`` and ``rd_data`` of the bank module
   * - 7
     - n + 6
     - engine register

Step issue and the window
=========================

Step issue
----------

The spine issues ``ctl_step`` for output sample k to all 32 lanes at once,
so lanes differ only by their own straddles. Preparation computes

.. code-block:: text

    K      = DEPTH_COUNT - 1
    a_K    = min(AP_MAX, (AP_SLOPE * r_K) >> 8)
    lead   = max(t_l + R0 - r0) + 1     over the 1,024 pairs of the transmit
                                        with |d| <= a_K
    need_k = ((2*r_k + lead) >>> 4) + 1

The half aperture grows with depth, so a_K is the widest of the acquisition
and the pairs within it are the only ones that can ever be active. R - r
never grows with depth, so need_k is at least the newest sample that any
active pair needs at step k, and the step is never early. A lead taken over
all pairs would include the curvature of elements far outside the aperture
and put need_k hundreds of samples ahead of the window.
With no pair within a_K the lead is -131,072, and a step waits for no sample
unless r_k is 65,528 q or more, when it waits for sample 0.

Step k is issued when all of the following hold:

* samples 0 to need_k are complete at the write front,
* at most two earlier steps are outstanding (issued steps minus output
  samples whose line-7 beam sum has left the block), so step k needs line 7
  of sample k - 3 to be out,
* preparation is done.

The write front advances to t + 1 exactly 15 cycles after the last beat of
sample t enters the block, and a step that waits for sample t is decided in
that cycle.

Window budget
-------------

When a lane reads for step k, its window must still hold the oldest sample
that an active pair needs. The 128 samples are shared as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Share
     - Samples
   * - samples after need_k that can be written by the time the step is
       read (a read within 184 cycles of the last beat of sample need_k,
       below)
     - 4
   * - sample need_k and the ``+1`` of need_k
     - 2
   * - aperture spread and lead, with the flooring of need_k and i
     - 122
   * - window
     - 128

An active pair reads samples i and i + 1. Only sample i can have been
overwritten, since i + 1 is newer, so the second sample of the interpolation
takes no share. With X = 2 r_k + lead and Y = 2 r_k + (t_l + R_k - r_k),
need_k = (X >>> 4) + 1 and i = Y >>> 4. When X - Y is at most 1,952 q,
122 samples exactly, (X >>> 4) - (Y >>> 4) is at most 122, so the window
holds samples i to need_k in 124 samples and leaves 4 for newer ones.

Those 4 hold while the lane reads the pair within 184 cycles of B_k, the
cycle in which the last beat of sample need_k enters the block. When the
beats of each sample time come within a period of 45 cycles of their own, as
a converter at 25 MS/s sends them, the beats of sample need_k + j enter no
earlier than B_k + 45j - 44, and a beat reaches the window more than
4 cycles after it enters. Sample need_k + 5 can therefore be in the window
only from B_k + 185 on. The step path takes 24 cycles and a lane reads its
last pair at most 63 cycles after it starts a sample, so a lane may start
sample k up to 97 cycles behind the step path.
One straddle burst leaves it at most 38 cycles behind while r_k + s >= 0 and
57 cycles while r_k + s < 0 (see Straddle bursts and FIFO depths). When the
bursts sweep across neighbouring lanes, the throttle holds the steps behind
earlier bursts and a later burst starts from there. Over 2,700 settings of
that kind in the cycle model (elements 1 q apart, lines 2,000 to 10,000 q
west of the array, 18 to 20 degrees) a lane started at most 77 cycles
behind, and the latest read came 145 cycles after B_k, 39 cycles inside the
bound.

The last share bounds lead - min(t_l + R_k - r_k) over the active pairs of
step k to 122 samples (1,952 q). It has three parts: the steering ramp across
the aperture (2a sin θ), the offset between the lines of the group
(7 x LINE_PITCH x sin θ), and the curvature sqrt(r0^2 + a_K^2) - r0 that
the lead takes at the start depth. The ramp does not shrink with depth, so
with steering the budget limits the aperture itself. The table gives the
widest half aperture a_K at r0 = 2,917 q, the least start depth for a step
lead of 0 (derived below), with elements at 78 q and lines of a group 78 q apart, and the least
f-number this allows at the greatest depth of a 4,096-sample acquisition
(r = 2,917 + 8 x 4,095 = 35,677 q, 137 mm).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Steering
     - Widest a_K
     - Elements in the aperture
     - Least f-number at 137 mm
   * - 0 degrees
     - 3,895 q
     - 99
     - 4.6
   * - 10 degrees
     - 2,816 q
     - 73
     - 6.3
   * - 20 degrees
     - 1,985 q
     - 51
     - 9.0

A deeper start depth lowers the curvature term and allows a wider aperture
when unsteered. A read of an overwritten sample by an active pair sets the
sticky window error ERRORS[3].

Straddle bursts and FIFO depths
-------------------------------

A pair's delay grows by 8 to 16 q per output sample while r_k + s >= 0. A
pair straddles when tau[5:4] = 3, a band of 16 q, so it straddles on at most
two consecutive samples and then on none of the next three. The worst burst a
lane can see there is all 32 pairs straddling on two consecutive samples
(64 cycles each) while the other lanes straddle none (32 cycles). The lane
falls 2 x (64 - 45) = 38 cycles behind and recovers at 13 cycles per sample.

While r_k + s < 0 the path shrinks, and the delay grows by as little as
8 (1 - sin θ) q per sample, 5.3 q at 20 degrees. A pair then straddles on up
to three consecutive samples, and so can a whole lane when its four elements
lie within a few q of each other and far enough from the lines that
r_k + s < 0 over several samples. This three-sample burst is the worst that
the step rule allows. A four-sample burst of a whole lane needs the delay to
grow by about 4.3 q per sample, which the model first finds at 30 degrees,
beyond the 24 degrees that the steering term is sized for. The test case
straddle drives a three-sample burst in lane 0 of ``u_part_sw`` and fills
the other seven lane FIFOs of that partition to 12 entries.

The buffers are sized with a cycle model of the step issue and the lane
schedule, in which one lane, or one whole partition, straddles all its pairs
on a run of samples:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Buffer
     - Depth
     - Worst case
   * - lane FIFO
     - 16
     - The throttle lets the other lanes run up to two samples ahead of a
       straddling lane, and their partials wait for its partials. The peak is
       9 entries for a two-sample burst and 12 for a three-sample burst,
       which a lane can see only while r_k + s < 0. Longer and sweeping
       bursts fill it to 16, the throttle's bound (below).
   * - alignment FIFO
     - 16
     - the same bursts with a whole partition in place of one lane (9, 12
       and 16 entries)
   * - step queue
     - 4
     - An entry is freed once every lane has fetched the first pair of its
       sample. The throttle allows at most three steps that are issued and
       not complete, so at most 3 entries wait. The model peaks at 2.
   * - beat buffer
     - 2
     - A lane gets one beat per sample time. Its beats of t and t + 1 can come
       in consecutive cycles, but the beat of t + 2 comes at least 32 cycles
       later, after all 32 beats of t + 1. A beat takes at most 8 cycles to
       write (4 writes, each waiting at most one cycle), so at most 2 beats
       are outstanding.

Bursts also come from several lanes in turn. At 1 q element pitch the
delays of neighbouring lanes differ by about 4 q, less than the 5.3 to 5.9 q
by which the delay grows a sample, so the straddle band moves across the
lanes by about one lane a sample and some lane straddles on 7 or 8
consecutive samples. The cycle model then fills both FIFOs to 13 to 16
entries at settings that the interface allows (16 at 19 and 20 degrees with
lines 5,800 to 9,900 q west of the array, and after a late first step). No
setting fills them further. When any lane reads line l of sample k, the
throttle has made every lane read line l of sample k - 2 at least 3 cycles
earlier, so a lane FIFO holds at most the partials from line l + 1 of
sample k - 2 to line l of sample k, 16 entries, and an alignment FIFO
likewise holds at most 16 partial sums. The test case sweep fills lane FIFOs
to all 16 entries.

Under the throttle the lane and alignment FIFOs and the step queue therefore
never overflow, and a beat buffer overflows only when the stream breaks its
rule. An overflow of any of them is a sticky error (ERRORS[4] or ERRORS[5])
and the entry is dropped. Nothing is lost silently. A dropped partial sum
leaves its lane or partition one line behind the others for the rest of the
acquisition, so the later beam sums of that acquisition are wrong and the
line 7 of its last output sample never comes (see Descriptor to sync). The
next time zero empties the lane and alignment FIFOs and restarts the
partition's line count, so the next acquisition is exact.

The throttle does not limit the sample rate. Step k waits until 36 cycles
after the last read of sample k - 3, so three samples take at least w + 35
cycles, with w the cycles of the slowest lane on the first of them. Since w is
at most 64, that is at most 99 of the 135 cycles of three sample periods. The
pace is then set by each lane's own reads. While r_k + s >= 0 a pair
straddles on at most two of any five consecutive samples, so a lane needs at
most 32 + 32 x 2/5 = 44.8 cycles per sample on average and keeps pace with
the 45-cycle period.
Straddles at random phases give about 8 per lane and sample.

When the pairs of a lane share one delay, as on deep unsteered lines, the
whole lane straddles on one sample in four. When the lanes take turns on such
samples, the steps in the cycle model settle 19 cycles behind the sample
arrival and stay there. With one outstanding step instead of two, the same
case fell 4.5 cycles further behind with every sample (about 182 M/s against
the 200 M/s needed) and used up the window's spare samples.

Transmit timing
===============

Preparation
-----------

``start_calc`` computes 1,024 start entries (4 partitions x 8 lanes x
8 lines x 4 channels) with one shared square root that yields one result bit
per cycle:

.. code-block:: text

    x_e = e * ELEM_PITCH            (e = 32p + 4 lane + ch)
    x_l = XOFF + n * LINE_PITCH     (n = 8 group + l)
    d   = x_l - x_e
    s   = (d * SIN + 2^14) >>> 15
    t_l = ((x_l * SIN + 2^14) >>> 15) + T0
    S0  = r0^2 + 2*s*r0 + d^2
    R0  = nearest integer to sqrt(S0),  e0 = S0 - R0^2

T0 is signed and may be negative. An entry with R0 > 65,535, ``|s| > 4095``
or e0 outside 17 bits sets ERRORS[8] and is loaded as {R = 65,535, e = 0,
s = 0}. ERRORS[8] is also set when x_e, x_l or t_l does not fit signed 16
bits, and the value is then saturated. The step lead is taken from the
values as loaded.

When x_e does not fit, the entries (d, s, R0) still use the true position
e * ELEM_PITCH, while each lane judges its aperture and weight from the
positions that its partition derives from the saturated channels 0 and 1.
The entries and t_l likewise use the true x_l when x_l does not fit, and only
the loaded x_l is saturated.

A clamped entry describes no pair, so the lane holds it still. It is
written back unchanged at every step, keeps R = 65,535 and never raises the
lane's range check. Stepped like the others, its error term would grow by
16(r + 4) each output sample and take R past 65,535 (in the first step from
a start depth of 4,092 q, as the test case clamped shows). You must keep a
clamped pair outside the aperture at every step (``|d| > a_K``). The lane judges
the aperture from the positions alone, and the step lead would include the
pair's R of 65,535, so the beam sums of a transmit with a clamped pair inside
the aperture are undefined. ERRORS[8] marks every such transmit.

The settings (t_l, x_l, x_e and the weights) are interleaved with the delay
entries at fixed slots, and the entries are loaded in table order. The loads
overlap the next roots, so the time is

.. code-block:: text

    descriptor to the first entry                 3 cycles
    front end of the first entry                 16 cycles
    roots                       1,024 x 16 = 16,384 cycles
    rounding and load of the last entry           4 cycles
    preparation                                16,407 cycles  (14.6 us)

Preparation is complete in cycle P, in which the last load word is at the
``ld_`` port of the partitions.

Least start depth
-----------------

The first step needs samples 0 to need_0 = ((2 r0 + lead) >>> 4) + 1 (see
Step issue), and sample need_0 arrives at least 45 need_0 cycles after time
zero. When ``tx_sync`` comes in the cycle in which the descriptor is
taken, preparation is hidden when

.. code-block:: text

    45 * need_0 >= 16,407

For a lead of 0 it is enough that the round trip to the start depth covers
preparation:

.. code-block:: text

    45 * 2*r0 / 16 >= 16,407    so    r0 >= 2,917 q  (11.2 mm)

The lead can be negative for lines whose t_l is negative (x_l sin θ < 0, or
T0 < 0), and a negative lead raises this start depth by half its size, to
2,917 q - lead / 2. Once the condition holds, you can run transmits back to
back with no dead time between them. Without the overlap, a 4,096-sample
transmit would lose 14.6 us in 178.4 us and average 184 M/s instead of
200 M/s.

Descriptor to sync
------------------

A descriptor is taken when the previous acquisition completes, or at once
when the block is idle and the partitions have left reset. Preparation ends
16,407 cycles later. A ``tx_sync`` during preparation is the normal case when
you run transmits back to back, since preparation overlaps the round trip. It
is time zero (``ctl_start`` is sent), sets no error, and the steps begin when
preparation is done. A second ``tx_sync`` during preparation restarts time
zero.

* When the first step needs samples that arrive after preparation ends (see
  Least start depth), the overlap costs nothing.
* Otherwise the first steps wait for preparation while the samples
  keep arriving. The lanes then catch up at a few cycles per sample. If the
  wait exceeds the window's spare samples, the active pairs of the first
  steps read overwritten samples and ERRORS[3] is set.

A ``tx_sync`` during an acquisition or its drain is not a time zero. It sets
ERRORS[1] and sends ``ctl_abort`` to the partitions. While steps remain to be
issued, the acquisition is aborted. No further steps are issued, the issued
steps drain and the block returns to idle. An aborted acquisition raises no
pass and is not counted in CNT_ACQ. The envelope words it has already
written stay in the beam banks. When the sync comes during the drain, after
the last step was issued, every sample of the acquisition is still formed,
so it completes and counts in CNT_ACQ as usual. In both cases preparation for
the next descriptor starts only after the drain.

The drain ends when the line-7 beam sum of every issued step has left the
block, which takes under 200 cycles. A partial sum dropped by an overflow
keeps one line 7 from ever leaving, so the drain also ends 1,024 cycles after
it began. An acquisition whose drain ends that way is not counted in CNT_ACQ
and raises no pass.

Throughput
==========

A lane forms one line every 4 cycles when no pair straddles, and the 32 lanes
work in parallel, so the block can form one 128-channel beam sample every
4 cycles:

.. code-block:: text

    capacity  1.125 GHz / 4            = 281 M/s
    with straddles (40 cycles/sample)  = 225 M/s
    needed    8 lines x 25 MS/s        = 200 M/s

The steps follow the sample arrival, so a sustained workload runs at
200 M/s when no dead time is needed between transmits. The figure is measured
over acquisitions as ``beam_msps``.

The pixel engine issues at most one pixel per cycle. It loses a cycle when an
envelope write meets its read of a beam bank (one word per 180 cycles), when
a write-back blocks an image read, and for each lookup across a group
boundary, and each pass begins with 16 to 64 cycles of setup. It must sustain
0.75 pixel per cycle over engine-busy cycles, measured as ``pixel_ppc`` in
the workload run. A unit run of the engine gave 0.84 to 0.98 pixel updates
per busy cycle per pass and 0.92 overall. This is a unit-level estimate, not
the workload figure. Passes whose span starts at line 8g - 1 are the
slowest, because their pixels at L = 8g - 1 look up across the group
boundary.

Power and IR drop
=================

Static IR drop is limited to 3% per rail. Because the drops of the two levels
add, the limit is shared as 0.5% inside a partition and 2.5% at the top. The
top is fed from a bump array on M9 with one bump per rail at a 50 um pitch. Each
bump is modelled as a 16 um pad on the M9 straps, not as a feed to all
straps. For IR analysis the macros draw:

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20

   * - Macro
     - Power
     - Count
     - Total
   * - ``fakeram7_2048x39``
     - 4 mW
     - 8
     - 32 mW
   * - ``fakeram_256x128``
     - 2.5 mW
     - 8
     - 20 mW
   * - ``fakeregfile_128x64``
     - 1.2 mW
     - 32
     - 38.4 mW
   * - ``fakeregfile_32x46``
     - 0.4 mW
     - 32
     - 12.8 mW

The macros alone draw 103.2 mW, about 0.63 W/mm2 over the block of
0.163 mm2 (run 009), before the registers, the clock tree and leakage.

Size
====

The plan estimated the synthesis counts of each level. Run 001, first
synthesis, measured them at the slow corner, and an area pass on the
partition followed it.

.. list-table::
   :header-rows: 1
   :widths: 17 19 11 11 21 21

   * - Level
     - Macros
     - Plan
     - Ceiling
     - Run 001, first synthesis
     - After the area pass
   * - ``bf_part``
     - 8 x 128x64, 8 x 32x46
     - 26,000 cells
     - 52,000 cells
     - 53,807 cells, 11,138 registers
     - 43,570 cells, 7,574 registers
   * - spine (``hylia_bf`` own)
     - 8 x 256x128, 8 x 2048x39
     - 15,000 cells
     - 30,000 cells
     - 39,277 cells, 10,139 registers
     - unchanged
   * - whole block
     - 80
     - 119,000 cells
     -
     - 254,505 cells
     - about 214,000 cells

The partition came out at twice its estimate, mostly in registers, because
every enabled register costs a multiplexer per bit in a library without an
enable flip-flop. After the area pass it is within its ceiling and its
registers fit eight chains of at most 1,000 flops. The spine is 2.6 times its
estimate and above its ceiling. The floorplan is derived from the counts
after the area pass.

Hold buffers on the SRAM inputs come on top at layout. A lane has 248 SRAM
inputs (144 on the window, 104 on the delay state), and at up to five buffers
an input a partition needs about 9,900. The floorplan leaves room for them.
Repairs that read timing plainly need far fewer. Routed in run 010, a
partition holds 53,160 cells with its taps, 3,084 of them hold buffers and
145 of those on the SRAM inputs. The top's own cells number 74,037, with
4,168 hold buffers, 96 of them on the SRAM inputs.
SLVT cells stay at or below 32% of the cells at each level.

``LANES`` sets the partition size. It is accepted from 4 to 8, with parallel
lines equal to lanes, and is built at 8. At 4 the partition counts 26,221
cells in run 001, but the block then forms only 100 M/s, half the sustained
rate it needs.

Test plan
=========

The reference model writes the stimulus and expected outputs into
``tests/cases``, and the self-checking top-level testbench compares all beam
sums and column beats with them. The partition is tested where it stands,
inside the top, and once on its own beside it, driven at its ports. Each run
checks the ERRORS register at its end and prints BENCH PASS or BENCH FAIL as
its last line.

The beats of each sample time follow one of eight seeded 45-cycle patterns.
Leading samples that no step reads may be sent as zeros at one beat per
cycle to shorten a run. For a sync at position M of a pattern, the beats of
the first M cycles of the pattern come before it. In the generated cases
every sync comes 17,100 cycles after its descriptor is taken, so it finds
preparation done, except in the case sweep, whose sync comes 1,000 cycles
after the take, so that its first steps wait for preparation.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it shows
   * - workload
     - All 128 channels at 25 MS/s, 8 lines, several angles, back-to-back
       transmits with each descriptor sent during the previous acquisition,
       passes and column output under random ``col_ready`` stalls. Prints
       ``FIGURE beam_msps`` and ``FIGURE pixel_ppc`` and gives the activity
       for power.
   * - latency
     - Each ``beam_valid`` in exactly the cycle that the fixed offsets give
       (last read of the line + 12), never earlier, which also shows the same
       latency from all four partitions.
   * - extremes
     - Steering, depth and aperture extremes with the expected beam sums and
       the expected window and FIFO error bits. After a core reset the run
       plays the case deepest, in which tau passes 131,072 q at the deepest
       range that the limits allow and reaches 0 with t_l at -32,768 q, with
       exact beam sums and no error.
   * - straddle
     - All pairs straddling on some samples, with exact beam sums, and one
       lane straddling all its pairs on three consecutive samples, which
       fills the lane FIFOs of its partition to 12 entries. Then, after a
       core reset, the case sweep: lines 5,082 q west of elements 1 q apart,
       steered 18.7 degrees, with the sync early in preparation, which fills
       lane FIFOs to all 16 entries, with exact beam sums at their cycles.
       The run prints the peak of every lane FIFO in both cases. Last, the
       partition on its own: steps that outrun its one straddling lane
       overflow the other lane FIFOs (``ps_error[1]``), and after a new
       ``ctl_start`` a complete acquisition gives every partial sum exact and
       in line order.
   * - syncpos
     - ``tx_sync`` at several positions among the beats of a sample time,
       with exact beam sums.
   * - compound
     - A band compounded over three angles swept in turn, and a core reset
       between two groups after which the span starts at line 0.
   * - ahb
     - The reset value and access of each register, W1C errors, and the two-cycle
       ERROR response for a wrong size, an unaligned or unmapped address and a
       write to a read-only register.
   * - rst_core
     - ``rst_n`` alone in mid-traffic, one cycle and long, with an access and
       a beat in the first cycle after it. ERROR responses while
       ``core_ready`` is low, banks cleared, a band discarded when the reset
       falls in its column output, and no misaligned beam sum after a
       one-cycle reset in mid-acquisition.
   * - rst_fabric
     - ``hresetn`` alone, one cycle and long, in mid-access, with an access in
       the first cycle after it. The core keeps running and keeps its tables,
       and the next reads return the right data.
   * - descriptor
     - A descriptor held during an acquisition and started after it, a second
       one dropped with ERRORS[0], a sync during preparation taken as time
       zero with no error, a sync during an acquisition that aborts it with
       ERRORS[1] (no pass, CNT_ACQ unchanged) and an orphan sync with
       ERRORS[2]. Then, after a core reset, the case drain: a closing
       acquisition in the sweep geometry at 1,036 q with a late first step
       and samples for 1,334 sample times from its sync, so that the late
       steps read some overwritten samples (ERRORS[3]), a sync 60,000
       cycles after the first that finds the block idle, and a descriptor
       20,000 cycles later whose beam sums are exact.
   * - band
     - Two bands with different grid origins, one written during the closing
       pass of the previous band, which applies to the next band only. Then,
       each after a core reset, the cases pass_queue (two closing passes held
       behind a stalled band output while a third band copies its grid, each
       band on its own grid), band_abort (an aborted ``tx_last`` acquisition
       leaves its band open, and the next pass's seam lookups of the aborted
       words set ERRORS[7]), overrun (a held pass beside the writes of a
       newer acquisition of its own parity sets ERRORS[7]) and slot_full (a
       band's first descriptor taken in the cycle after the previous band's
       acquisition completes beside two held passes takes that acquisition's
       slot, its pass request is dropped with ERRORS[7], and the held bands
       go out on their own grids).
   * - clamped
     - Entries clamped at preparation (ERRORS[8]) from a start depth at which
       a stepping clamped entry would pass 65,535 in its first step, with
       exact beam sums and no delay range check in any lane. Then, after a
       core reset, the case root_limit: lines centred on an array at 42 q
       with r_K at 65,479 q, where every R that a step reads is at most
       65,534 q and the root written back after the last step passes
       65,535 q, with exact beam sums and pixels and no delay range check.

References
==========

* *Mobile Ultrasound Imaging on Heterogeneous Multi-Core Platforms*,
  Section 5 (Challenges), Section 6.3 (Minimizing Memory Size and Inter-Chip
  Data Exchange) and Section 6.4 (Approximate Computing).
* *Design Space Exploration of Adaptive Beamforming Acceleration for Bedside
  and Portable Medical Ultrasound Imaging*, Section 2 (Adaptive Beamforming in
  Medical Ultrasound).
