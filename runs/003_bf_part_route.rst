Clock tree, routing and sign-off of the partition
=================================================

Run: ``make -f flow/flow.mk bf_part-final`` from the placed partition of run
002 (47,833 cells, setup +12 ps at placement with ideal clocks), then
``signoff run signoff/bf_part.toml`` on the routed DEF, the merged GDS and the
synthesized netlist. The stages are the clock tree (``bf_part-cts``), global
routing with repair (``bf_part-global``), detailed routing with repair on
extracted wires (``bf_part-route``), a last repair on exact parasitics
(``bf_part-eco``), and fill, netlist, extraction and GDS (``bf_part-final``).
Every stage loads both corners, repairs setup at the slow one and hold at the
fast one, and saves its database under ``build/bf_part``.

Register file clocks
--------------------

In plain timing the first tree missed setup by 238 ps at the register files,
and hold by 233 ps at their inputs. Each file clock pin hangs alone on its own ICGx1, and the pin's 25 fF
load gave that gate a 460 ps edge at the slow corner::

    1   29.56  459.91  208.51  500.63 ^ g_lane[2].u_lane.u_win_rgate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
               347.72   24.89  525.52 ^ g_lane[2].u_lane.u_window/rclk (fakeregfile_128x64)
                               -237.71   slack (VIOLATED)

The file clocks therefore came about 230 ps after the registers, which both
delays the read data (``rdata_out`` to ``interp_sample``) and asks for that much
more hold on every file input. The clock stage now swaps the 32 file gates for
ICGx5 in SLVT, takes the file pins off their gates while the register tree is
built, and then moves each gate's clock input up the tree, one buffer at a
time, until its file's clock arrives no more than 20 ps after the mean register
arrival. The files then sit between 47 ps before and 18 ps after that mean.
Left on their gates during the tree build, the files were balanced as branches
of their own, and the tree's latency rose from 267 ps to 344 ps.

=========================================  ==================  ==================
Start of repair, with the sign-off aim     ICGx1 left as is    ICGx5, moved up
=========================================  ==================  ==================
Setup, slow corner (ps)                    -344.5              -164.7
Worst setup end                            ``interp_sample``   ``part_data``
Hold, fast corner (ps)                     -233.4              -52.1
Hold, total negative (ps)                  -266,279            -27,640
Ends that miss hold                        3,137               2,790
=========================================  ==================  ==================

With the files in step, the worst setup ends are the lanes' own adder paths,
which sizing closed, and hold repair added 5,849 buffers in the clock stage.

Routing
-------

Global routing ended with no overflow. It uses 17.8% of the resources on M2
to M6, and the tightest place, beside the delay register file column at
(27.4, 53.6) um, is 119% of what detailed routing can fill. Detailed routing
reached no violation in its fifth iteration, and the router's check on the
filled layout found no marker. ASAP7 has no antenna rules, and the antenna
check found nothing. Clock wires were estimated as M5 before routing.

The first sign-off run failed ``electrical`` on four input ports that met
logic with no buffer (``ctl_abort``, ``ctl_start``, ``ctl_step``,
``smp_valid``), because setup repair had removed the buffers that placement
left. The clock stage now puts a buffer after every input port that meets
logic and keeps it with dont_touch, so the 163 buffered ports stay that way.

.. image:: pictures/bf_part_route.png
   :alt: The routed partition of the second run, with M5 and M6 shown
   :width: 50%

The picture shows the second run's layout with its M5 and M6 wires, the
register file columns on the west side and the pins on the east edge.

Figures
-------

The first column is the layout of the first sign-off run, the second that of
the second run, with the port buffers. Both are on the RTL before the lane FIFO
read was padded to 16 entries.

===========================================  ==============  ==============
Figure                                       First run       Second run
===========================================  ==============  ==============
Setup slack, slow corner, sign-off (ps)      +88.6           +74.6
Hold slack, fast corner, sign-off (ps)       +10.2           +10.1
Setup slack, slow corner, flow (ps)          +55.8           +57.0
Hold slack, fast corner, flow (ps)           -0.9            -3.9
Clock latency, slow corner (ps)              256             314
Clock skew (ps)                              39              56
Clock slew at the registers (ps)             23.9            24.9
Clock buffers                                479             865
Placed cells, without fill                   55,307          56,428
Hold buffers                                 6,604           6,667
Cell area (um2)                              7,707           7,831
Utilization (%)                              60.7            61.3
Wire length (um)                             265,468         269,958
Router and DRC markers                       0               0
Power (mW)                                   not run         28.8
IR drop (%)                                  not run         0.14
===========================================  ==============  ==============

The flow's own extraction after routing reads hold 11 to 14 ps worse and setup
18 to 33 ps worse than sign-off, so its small hold misses at the fast
corner (on scan and beat-slot paths) are not real. The repair after routing
prices most nets quickly and reads hold in between (+5.0 ps). The ECO stage
repairs again on exact parasitics when a full extraction finds a miss, and on
the second run it found every end met by its own reading and changed nothing.

The second tree has almost twice the buffers and one more level than the
first, with 58 ps more latency, although only the port buffers changed ahead
of it. In trials on one placement the tree builder made between 491 and 865
buffers after such small edits ahead of it (the port buffers, the gate swap),
so the tree's size is sensitive to them. The cause was not found in this run.

Sign-off
--------

The first run failed every check that runs the bench, because the bench is the
top's and names the spine's memories::

    ERROR bench        0 of 1 items passed, 74 s
            error run: the bench does not build: %Error-MODMISSING: rtl/img_banks.v:129:7: Cannot find file containing module: 'fakeram7_2048x39'

The configuration now lists both spine memories with their models. The second
run passed every layout, timing, deck and logic check, and failed only checks
that run the top's bench::

    FAIL  bench        13 of 14 items passed, 1789 s
            fail run/test=band: BENCH FAIL (1 errors), after: [43072] ERROR band 0 took 19111 cycles from its first beat with col_ready high, more than 16896
    ERROR coverage     1 of 2 items passed, 1320 s
            error run: run test=workload of hylia_bf_tb does not pass: BENCH FAIL (1 errors), after: [186877] ERROR band 0 took 19988 cycles from its first beat, more than 16896 plus 1635 stalled
    ERROR mutants      0 of 1 items passed, 2134 s
            error run: with no mutant on, run test=band of hylia_bf_tb does not pass on the RTL as Yosys reads it
    FAIL  gatesim      0 of 22 items passed, 2157 s
            fail synth/test=latency: fails from seed1, seed2: %Error: beam_banks.v:175: Assertion failed in hylia_bf_tb.dut.u_beam_banks: beam banks: two odd banks returned in one cycle
    SIGNOFF FAIL bf_part (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim

The band test misses its cycle budget in the RTL, so bench, coverage and
mutants fail on the top's column output, whatever the layout. Every gate
simulation stops at time 0, with the synthesized netlist as with the routed
one: ``beam_banks`` checks its return ports whenever ``rst_core`` reads low,
and under a random start state ``rst_core`` can start low, before the first
reset edge. Neither fault lies in the partition.

Layout on the padded lane FIFO
------------------------------

Once the lane FIFO read was padded to 16 entries, the flow was run again from
synthesis with the same scripts. The router's check found no marker,
and the flow read +44.6 ps of setup and -7.4 ps of hold. A partial sign-off of
``slack``, ``electrical`` and ``clocks`` on that layout passed, with +85.1 ps of setup at
the slow corner and +10.3 ps of hold at the fast one. It has 7,740 hold
buffers and 7,965 um2 of cells (61.7% utilization).

Not checked or not closed
-------------------------

The layout on the padded lane FIFO has had no whole sign-off run, so its decks,
routing, power and bench checks are open.

The register files have a typical timing view only, so every path through
them is an estimate with a doubled derate. The GDS holds the register files as
black boxes, since the platform has no layout for them, and DRC ran on 41 of
the die's 204 windows.

Whole sign-off on the current RTL
---------------------------------

A whole run on the layout rebuilt from commit 235afb9 (the lane FIFO read
defined for every index), with the bench, coverage and gate-level runs on the
RTL of commit ed3abdc, passes 26 checks and fails one::

    FAIL  mutants      1 of 2 items passed, 3608 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL bf_part (not signed off): 26 passed; failed: mutants

=========================================  ==============
Figure                                     Value
=========================================  ==============
Setup slack, slow corner (ps)              +85.1
Hold slack, fast corner (ps)               +10.3
Clock latency and skew (ps)                325 and 40
Placed cells                               57,372
Utilization                                61.7%
Router violations, DRC markers beyond      0, 0
stock blocks
Static IR drop                             0.14%
Power on the workload (mW)                 28.7
Gate-level runs                            22 of 22 pass
Line and branch coverage                   99.7% and 99.3%
=========================================  ==============

The partition's own mutant draw lands where the short test acquisitions do
not reach: element positions above 2^17 q, window checks at sample counts
above 512, the top bit of the path-correction sum, and a write-slot register
whose extra loads nothing reads. That row stands in the list of open items.
