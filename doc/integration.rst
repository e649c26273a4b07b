====================
Hylia-BF integration
====================

Hylia-BF comes to the SoC as one hard block, ``hylia_bf``, built in ASAP7 at
1.125 GHz. Inside it four placements of one hardened partition, ``bf_part``,
stand around a spine that holds the 16 SRAMs of the beam and image banks, the
AHB-Lite slave and the transmit sequencer. The layouts are those of run 015,
with 16-entry lane and alignment FIFOs, the pixel engine's queue of two
passes and three band slots, scan chains that follow the clock leaves and
hold repairs that keep to the flow's margin. The partition's layout is that
of run 014, unchanged in run 015, so figures of the partition alone name run
014. Both levels are signed off, the partition on its own and the top around
four copies of it, and their whole sign-off runs say SIGNOFF PASS. Every
figure below names the run that made it, and the figures of runs 013 and 014
were not measured again on the layouts of run 015. The ports and registers are described in the Hylia-BF interface
document, and the reasons behind the floorplan and clocking in the Hylia-BF
specification.

Outline
=======

The die is 460.08 x 354.24 um (162,979 um2, run 015). The spine runs south
to north through the middle, and the partitions stand in pairs against its
west and east sides, 4.32 um apart (run 015). The east pair is the
west pair mirrored about the north-south axis.

=============  ==========  ====================  ===========
Instance       Channels    Origin (um, run 015)  Orientation
=============  ==========  ====================  ===========
``u_part_sw``  0 to 31     (0.864, 2.160)        N
``u_part_nw``  32 to 63    (0.864, 179.280)      N
``u_part_se``  64 to 95    (343.440, 2.160)      FN
``u_part_ne``  96 to 127   (343.440, 179.280)    FN
=============  ==========  ====================  ===========

The partition outline is 115.776 x 172.8 um (run 014). Its 211 signal pins
(171 inputs, 40 outputs) lie on M4 on its east edge, from y = 51.4 to
121.3 um (run 014), so after mirroring they face the spine in all four
placements. Its
supply pins are M6 straps over the whole partition, which the top's M7 straps
take.

The top's signal pins are all on M5, within the spine's share of the north
and south edges (x = 118.7 to 341.4 um, run 014). The east and west edges
carry no pins and can abut neighbouring blocks.

==============================================  =========  =====  =====================  ========================
Group                                           Edge       Layer  Count                  x in um (run 014)
==============================================  =========  =====  =====================  ========================
samples (``smp_``)                              south      M5     70                     179.3 to 287.1
transmit control (``tx_``)                      south      M5     12                     207.1 to 209.3
core clock and reset (``clk``, ``rst_n``)       south      M5     2                      226.5 and 213.7
AHB-Lite with ``hclk`` and ``hresetn``          south      M5     88                     120.3 to 255.0
scan (``scan_en``, ``scan_in``, ``scan_out``)   south      M5     97                     118.7 to 341.4
beam sums (``beam_``)                           north      M5     28                     179.6 to 220.7
image columns (``col_``)                        north      M5     67                     192.6 to 234.2
supply (``VDD``, ``VSS``)                       whole die  M9     36 VDD, 37 VSS straps  every 12.5 um
==============================================  =========  =====  =====================  ========================

The south edge carries 269 signal pins and the north edge 95. Inside the block
every data input pin meets only buffers, and every output pin is driven by a
buffer (run 009).

Clocks
======

================  =========  ===========  =========================  =================================
Clock             Frequency  Period       Uncertainty (setup, hold)  Use
================  =========  ===========  =========================  =================================
``clk``           1.125 GHz  888.889 ps   25 ps, 8 ps                core (partitions and spine)
``hclk``          375 MHz    2666.667 ps  80 ps, 8 ps                fabric side of the AHB-Lite slave
both, shift mode  100 MHz    10 ns        as above                   scan shift
================  =========  ===========  =========================  =================================

``hclk`` is asynchronous to ``clk``. Every path between the two domains ends
on a two-flop synchroniser or on a word that a synchronised handshake holds
still, and the constraints bound each such path to one core period
(888.889 ps, with clock latency ignored) and drop its hold check. Keep these
exceptions when you time the block in the SoC.

The block's tree delivers the clocks to its registers with the mean arrivals
below, measured from the clock pins (run 015). Balance your tree to the clock
pins with these as the block's insertion delay. The port registers of ``clk``
lie at most 28.2 ps from the mean at the slow corner, against a limit of
44.4 ps (5% of the period), and those of ``hclk`` within 1.3 ps. The clock
slew at the register pins is at most 22.6 ps at the typical corner (run 015).

=======  =======  ========
Corner   ``clk``  ``hclk``
=======  =======  ========
slow     584 ps   129 ps
typical  417 ps   91 ps
fast     322 ps   71 ps
=======  =======  ========

Port budgets
============

Every budget counts from the mean clock arrival at the registers of the top
level, not from the clock pin. The partitions' registers do not count, because
the top's sign-off sees each partition through its timing views. The
constraints give each input and output delay against the register clock pin
nearest that mean (``-reference_pin``), so an input delay of 355 ps means that
the data may reach the pin up to 355 ps after the clock edge reaches the
block's registers, and the block keeps the rest of the period. An output delay
is the time your path takes from the pin to its register. Every ``-min`` delay
is 0, so data must not change at a pin before that edge. Every input, the
clocks included, is timed as driven by ``BUFx4_ASAP7_75t_R``, and every output
drives 4 fF.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 42 10 8 20 20

   * - Ports
     - Clock
     - Edge
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``smp_``, ``tx_``, ``rst_n``, ``scan_en``, ``scan_in[46:0]``
     - clk
     - south
     - 355 ps, 0
     -
   * - ``scan_out[46:0]``
     - clk
     - south
     -
     - 355 ps, 0
   * - ``beam_valid``, ``beam_line``, ``beam_data``
     - clk
     - north
     -
     - 445 ps, 0
   * - ``col_ready`` in, ``col_valid``, ``col_last``, ``col_data`` out
     - clk
     - north
     - 400 ps, 0
     - 400 ps, 0
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``, ``scan_in[47]``
     - hclk
     - south
     - 1200 ps, 0
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``
     - hclk
     - south
     -
     - 1200 ps, 0
   * - ``scan_out[47]``
     - hclk
     - south
     -
     - 355 ps, 0

In shift mode every port has 3 ns of input or output delay, with a minimum of
0, against ``clk`` for the core ports and ``hclk`` for the fabric ports and
chain 47.

Inside the block every partition port is registered on both sides of the
boundary. The partition's own constraints give each of its ports half the
period (444.4 ps) as input and output delay against its own mean register
arrival, whichever placement it is in.

Resets
======

Both resets are synchronous and active low, because ASAP7 scan flops have no
asynchronous reset. They act only while their clock runs. Either domain can
be reset alone, and the ports behind a reset accept no transfer while it is
low. The Resets section of the Hylia-BF interface document gives the
behaviour at the ports.

Core reset
----------

``rst_n`` resets all core state, the tables and every writable register
included. While it is low the core ignores ``smp_`` and ``tx_``, and
``beam_valid`` and ``col_valid`` are low from the second cycle after it is
sampled low. ``core_ready`` (STATUS[0]) rises 16 ``clk`` cycles after
``rst_n`` first reads high. The partitions, the return stations and the beam
adder leave reset 3 cycles later, descriptors are taken from 4 cycles after
``core_ready``, and the image banks are then cleared in 2,048 cycles
(STATUS[4]). A band whose column output the reset cuts is discarded. While
``core_ready`` is low on the fabric side, every AHB-Lite access ends with
ERROR, and after a core reset you must write the whole configuration again.

Fabric reset
------------

``hresetn`` resets only the fabric side of the AHB-Lite bridge. While it is
low the slave drives ``hreadyout`` high and ``hresp`` OKAY and registers no
access. After it rises, the slave answers a new access with wait states for
8 ``hclk`` cycles. The core keeps running and keeps its tables.

Power-up
--------

1. Hold ``rst_n`` and ``hresetn`` low and ``scan_en`` low while the supply
   comes up.
2. Start ``clk`` and ``hclk``.
3. Keep both resets low for at least 16 ``clk`` cycles, which is also more
   than five ``hclk`` cycles. From an all-X start this is enough for
   ``beam_valid``, ``col_valid``, ``col_last``, ``hreadyout`` and ``hresp``
   to be known (four-state simulation of the RTL, run 008).
4. Release ``hresetn``, then ``rst_n``. The testbench uses this order.
5. Read STATUS until it returns 0x01 (``core_ready`` set, image clear done).
   Reads that end with ERROR mean that the core is still in reset.
6. Program the block as below.

Programming a frame
===================

A frame is one image band of 32 columns by 512 rows, compounded from
transmits over line groups and angles. The registers are listed in the
Register map section of the Hylia-BF interface document, and the points at
which the core copies them in its section When tables take effect.

1. After a core reset, wait for STATUS = 0x01.
2. Write the geometry: ELEM_PITCH, LINE_PITCH, START_DEPTH, DEPTH_COUNT,
   AP_SLOPE, AP_MAX, APOD, ENV_SHIFT and LINE_RECIP.
3. Write the angle row of each angle you use: ANG_SIN, ANG_OFFSET, ANG_TANP
   and ANG_SEC at 0x080 + 16a.
4. Write the band's grid: GRID_X0, GRID_Z0, GRID_DX and GRID_DZ. They are
   copied when the band's first descriptor is taken.
5. Clear ERRORS by writing 0x1FF.
6. Send one descriptor per line group and angle on ``tx_``, the last of the
   band with ``tx_last``, each followed by its ``tx_sync`` and the sample
   stream. One descriptor can wait while the previous acquisition runs.
   These are core-side pins, not registers, and the Transmit control section
   of the interface document gives their rules.
7. Follow the frame in STATUS (bit 1 acquiring, bit 2 descriptor pending,
   bit 3 band output) and in CNT_ACQ. After the pass of the ``tx_last``
   descriptor the block sends columns 0 to 31 on ``col_``.
8. Read ERRORS and write back what you read to clear it.

Write START_DEPTH, DEPTH_COUNT, ENV_SHIFT and LINE_RECIP only while no
acquisition or pass runs, because different units copy them at different
points. A grid written during a band applies from the next band on. Every
access passes the clock-domain bridge, so it takes about 3 ``hclk`` and
3 ``clk`` cycles plus the synchroniser stages, with ``hreadyout`` low
meanwhile. The preparation of each transmit hides behind its round trip when
the start depth is at least 2,917 q for a step lead of 0, and deeper for a
negative lead, as the Least start depth section of the Hylia-BF
specification shows.

Scan
====

The block has 48 chains, stitched during layout. Chains 0 to 46 run on
``clk`` and chain 47 on ``hclk``, no chain mixes the two, and none ends on the
first stage of a synchroniser. Top chain 8p + c runs through chain c of
partition p, with p = 0 to 3 for ``u_part_sw``, ``u_part_nw``, ``u_part_se``
and ``u_part_ne``. The lengths below come from the layouts of run 015 and
the partition's recorded chains. On those layouts the own scan check shifted
64 pseudo-random bits through every chain at 100 MHz and saw each arrive
after exactly that many cycles.

=======================  =====  ===========================================  =====
Chains                   Clock  Content                                      Flops
=======================  =====  ===========================================  =====
8p and 8p + 4            clk    partition chain of 980 flops, 3 spine flops  983
other chains of 0 to 31  clk    partition chain of 981 flops, 3 spine flops  984
32 to 45                 clk    spine                                        717
46                       clk    spine                                        708
47                       hclk   fabric side of the AHB-Lite bridge           90
=======================  =====  ===========================================  =====

The longest chain holds 984 flops, so a full load takes 984 shift cycles,
9.84 us at 100 MHz. Each scan flop passes its inverted output (QN) to the
next one, so a chain with an odd number of flops delivers its pattern
inverted at ``scan_out``. These are the 983-flop chains and chains 32 to 45.

``scan_en`` selects the scan input of every flop and opens every clock gate,
whose test enable it drives. Hold it low in normal operation. ``scan_en`` is
not timed in either mode: the functional constraints fix it at 0 and the
shift constraints fix it at 1, so no path from it to a scan enable or a
clock-gate test enable is checked, and its input delays have no effect. Your
test controller must therefore change ``scan_en`` only while ``clk`` and
``hclk`` are stopped, and leave time for it to settle at every flop before
the next edge. Its slowest path has not been measured. Both clocks shift at
100 MHz in shift mode, and they stay asynchronous to each other. Sign-off
reads +633.2 ps of setup slack at the slow corner and +6.4 ps of hold at the
fast corner in shift mode (run 015).

Power
=====

Supply mesh and bumps
---------------------

The top carries its supply on an M8 and M9 mesh with a 1.6 um strap of each
rail every 12.5 um on both layers. The M9 straps, 37 of VSS and 36 of VDD (run
009), run over the whole height of the die and are the block's supply pins.
VSS straps start at x = 2.864 um and each VDD strap stands 6.25 um east of a
VSS strap. M7 straps take the partitions' M6 pins, and M5 and M6 straps serve
the spine.

The IR result of run 015 assumes a bump array for each rail over the whole
die, with one bump every 50 um on that rail's M9 straps. Each bump is modelled
as a 16 um pad, that is three feed points 8 um apart along its strap, and the
feed points are ideal supplies. ``signoff/bumps.py`` prints the lists that
``signoff/hylia_bf.toml`` holds.

====  ===============  ========================  ================
Rail  First bump (um)  Columns                   Rows
====  ===============  ========================  ================
VDD   (34.114, 36.0)   9, x = 34.114 to 434.114  7, y = 36 to 336
VSS   (15.364, 11.0)   9, x = 15.364 to 415.364  7, y = 11 to 311
====  ===============  ========================  ================

Your bump plan must feed each rail at these points, or more densely, for the
IR result to hold. The top row of the VDD array stands 18 um inside the north
edge, over the north strip. The worst spot of VDD is a clock buffer of
the spine at (254.8, 172.5), and that of VSS a clock buffer of the spine's
SRAMs at (258.4, 139.9) (run 015). The result does not rest on the arrays'
exact place. On the top of run 015, with both arrays moved by half their
pitch, 25 um east, the drop was 1.07% on VDD and 1.06% on VSS, and moved
25 um north it was 1.14% and 1.00% (IR check alone), against 1.13% and
1.06% as committed. Any drop in the package and in your own grid above the
bumps comes on top of the figures below.

IR drop
-------

Static drop is limited to 3% of the supply per rail. Because the drops of the
two levels add, the partition gets 0.5% and the top 2.5%.

==================================  =====  ===============================================  ===
Level and rail                      Share  Drop                                             Run
==================================  =====  ===============================================  ===
partition, VDD, ideal supply on M6  0.5%   0.13% (0.92 mV) at ``clkbuf_2_0__f_clk``         014
partition, VSS, ideal supply on M6  0.5%   0.13% (0.89 mV) at ``clkbuf_2_0__f_clk``         014
top, VDD                            2.5%   1.13% (7.91 mV) at ``clkbuf_4_9_0_clk``          015
top, VSS                            2.5%   1.06% (7.40 mV) at ``sram_clock26456``           015
worst rail, both levels             3%     1.26% (VDD)                                      015
==================================  =====  ===============================================  ===

Power figures
-------------

For the power and IR analyses a fixed power is added to each memory instance
on top of its Liberty power, and in the top each partition counts with the
workload power of its own sign-off.

======================  =========  =========  ======================================
Macro                   Level      Count      Power of each
======================  =========  =========  ======================================
``fakeram7_2048x39``    top        8          4.0 mW added to its Liberty power
``fakeram_256x128``     top        8          2.5 mW added to its Liberty power
``fakeregfile_128x64``  partition  8 in each  1.2 mW added to its Liberty power
``fakeregfile_32x46``   partition  8 in each  0.4 mW added to its Liberty power
``bf_part``             top        4          26.62 mW, its workload power (run 014) 
======================  =========  =========  ======================================

The workload power of the whole block is 230.81 mW (run 015), at the typical
corner in functional mode, over the 163.6 us workload run of the testbench
(all 128 channels at 25 MS/s, back-to-back transmits and column output).

=============================================  =========
Part (run 015)                                 Power
=============================================  =========
four partitions at 26.62 mW                    106.50 mW
16 SRAMs, Liberty power and the added figures  102.54 mW
the top's own cells, clock tree included       21.77 mW
whole block                                    230.81 mW
=============================================  =========

Views
=====

Build the layouts and their results first with ``make signoff``, which takes
both levels to GDS from the committed files and runs the whole sign-off of
each and the own checks. ``make handoff`` then copies and writes the views of
both levels into ``build/handoff/``, checks that the copies are the files
that sign-off judged, and reads every view back. ``MANIFEST.txt`` gives the
read-back result of each view. On the layouts of run 015 every view was written, and all 44 read back clean.

=============================================================  ======================================================================
File in ``build/handoff/``                                     Content
=============================================================  ======================================================================
``bf_part/bf_part.gds``                                        routed partition, register files as empty cells
``bf_part/bf_part.lef``                                        abstract with outline, 211 pins on M4, M6 supply pins, obstructions
``bf_part/bf_part_slow.lib``, ``_fast``, ``_typical``          timing views written from the routed database
``bf_part/bf_part.v``                                          routed netlist with the scan chains stitched
``bf_part/bf_part_slow.spef``, ``_fast``, ``_typical``         extraction of the routed partition
``bf_part/bf_part.MODE.CORNER.sdc``                            the partition's constraints of one mode and corner, standing alone
``bf_part/port_budgets.txt``                                   port budgets by mode, with the flat slack of each placement
``hylia_bf/hylia_bf.gds``                                      routed top merged with the four partitions, 80 memories as empty cells
``hylia_bf/hylia_bf.lef``                                      block abstract with outline, pins, M9 supply pins, obstructions
``hylia_bf/hylia_bf_slow.lib``, ``_fast``, ``_typical``        timing model of the whole block, shift arcs included
``hylia_bf/hylia_bf.v``                                        routed netlist, the partitions as ``bf_part`` instances
``hylia_bf/hylia_bf_slow.spef``, ``_fast``, ``_typical``       extraction of the top's own wires
``hylia_bf/hylia_bf.MODE.CORNER.sdc``                          the top's constraints of one mode and corner, standing alone
``flat/hylia_bf_flat.v``                                       the partition's and the top's netlists in one file
``flat/hylia_bf_flat.MODE.CORNER.sdc``                         the top's constraints for the flat netlist, one mode and corner
``flat/timing/slow_func_setup.txt``, ``slow_shift_setup.txt``  setup paths of the flat netlist at the slow corner, each mode
``flat/timing/fast_func_hold.txt``, ``fast_shift_hold.txt``    hold paths of the flat netlist at the fast corner, each mode
``workload/figures.txt``                                       beam rate and pixel rate of the top's workload run in its sign-off
``workload/hylia_bf_activity.tcl``                             switching activity that the top's power analysis read
``MANIFEST.txt``                                               every view with the result of reading it back
=============================================================  ======================================================================

The hand-off constraints are the committed ones written out resolved, one
file for each mode (``func``, ``shift``) and corner (``slow``, ``fast``,
``typical``). Each file is written with only its own corner loaded, as
sign-off times it, so every port budget names the register whose clock
arrival lies nearest the mean at that corner, and no file sources another
script. The header of each file names the committed SDC and the corner it
was written for. You must time each corner with its own file, because the
reference register of one corner can arrive well off the mean at another and
would shift every port budget by that much. The arrivals are those of the
hand-off SPEF, which is the extraction that sign-off reads. The top's timing model is written
without the input driver and with ``scan_en`` free, so your own driver
counts once and the shift arcs are in the model. Because ASAP7 has one set
of extraction rules, the SPEF files of the three corners carry the same
parasitics.

.. warning::

   To time the flat netlist, read the top's SPEF and then the partition's SPEF
   once for each placement with ``read_spef -path u_part_sw`` and so on, at one
   corner and without ``-corner``. With ``-path`` and ``-corner`` together,
   OpenSTA and OpenROAD kept the annotation of only one partition copy here and
   left the wires of the others unannotated. The loss shows only in
   ``report_parasitic_annotation``, as unannotated drivers.

The flat constraints are the top's own, read at the same corner, so each port
budget of the flat netlist names the top register that the block's constraints
name. Do not read the committed SDC on the flat netlist instead: its
``at_mean_arrival`` call would take the mean over the partitions' registers
as well, pick a register inside a partition and so move every budget. At the
fast corner that reference arrives later than the top's, and the scan outputs
then read 2.6 ps of hold short (run 010). Flat timing across both levels reads
+11.8 ps of setup slack at the slow corner and +6.4 ps of hold at the fast
corner, in both modes (run 015). The beam rate is 200.74 M/s and the pixel
rate 0.90 per busy cycle (run 015). The tools that run each step, and their
versions, are listed in the Steps and Versions sections of the repository's
Tools notes.

What rests on estimates
=======================

* The four memory types (``fakeram7_2048x39``, ``fakeram_256x128``,
  ``fakeregfile_128x64`` and ``fakeregfile_32x46``) have one timing view
  only, at the typical corner. Sign-off times them with it at every corner,
  with a derate of 10% early and late, twice the 5% of the cells.
* None of the four has a layout in the platform. The GDS of both levels keeps
  them as empty cells under these names, 16 SRAMs in the spine and 16
  register files in each partition. You must merge their layouts into these
  cells before your own DRC and LVS, which then cover them for the first
  time.
* Their power is only what their Liberty states plus the fixed figures above,
  so the power and IR figures are estimates.
* The top's sign-off (run 015) sees each partition through its abstract: the
  LEF, the Liberty views written from its routed database and the
  extraction that sign-off also makes, and the 26.62 mW of its own run as
  its power. The partition's own drop is judged in its own sign-off. The
  flat timing check on both routed levels reads less setup slack than the
  abstract (+11.8 ps against +28.6 ps), because its worst path lies inside a
  partition, and +2.8 ps of hold, at one of the top's input ports.
* The partition's power comes from the activity of ``u_part_sw`` in the
  workload run, and the other three partitions count with the same figure.
* The activity comes from a simulation without cell delays, so glitch power
  is left out.

Not checked
-----------

The DRC deck ran on a sample of the windows, 44 of 216 on the partition and
332 of 1,656 on the top (run 009), and did not judge the markers of the rules
that the stock cells also break. ASAP7 has no antenna
rules, so no antenna check ran.

Known weaknesses
================

* The partition's setup margin is 11.6 ps and the top's 27.2 ps, and the
  top's hold margin is 6.4 ps (run 015). The flat timing reads 11.8 ps of
  setup and 6.4 ps of hold.
* A clamped start entry is held still and needs the pair to stay outside
  the aperture, as the Hylia-BF specification describes.
* Mutants that survive: on the partition the not-yet-written check at its
  exact boundary, which the step rule makes unreachable, bit 22 of the
  back-step sum, a write-slot register that loads every cycle and a lost
  reset of a lane's issue enable, and on the top a stuck pass start in the
  pixel engine's depth limit (run 015).
* The partition has 44,345 cells at synthesis against a plan of about
  26,000, and the spine 42,259 against about 15,000, over its ceiling of
  30,000 (run 015).
* The twelve testbench runs took 84 s in sign-off's whole runs, over the
  40 s that keeps gate-level simulation and mutant runs quick (run 015).
