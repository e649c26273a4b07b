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

The first tree missed setup by 238 ps and hold by 233 ps, both at the register
files. Each file clock pin hangs alone on its own ICGx1, and the pin's 25 fF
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
At the start of repair, after the tree     ICGx1 left as is    ICGx5, moved up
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

Figures
-------

===========================================  ==============  ==============
Figure                                       First run       Second run
===========================================  ==============  ==============
Setup slack, slow corner, sign-off (ps)      +88.6           +74.6
Hold slack, fast corner, sign-off (ps)       +10.2           +10.1
Setup slack, slow corner, flow (ps)          +55.8           +57.0
Hold slack, fast corner, flow (ps)           -0.9            -3.9
Clock latency, slow corner (ps)              256             see report
Clock skew, sign-off (ps)                    39              see report
Clock slew at the registers (ps)             23.9            see report
Cells placed (no fill)                       55,307          see report
Hold buffers                                 6,604           6,667
Cell area (um2)                              7,707           7,899
Utilization (%)                              60.7            61.3
Wire length (um)                             265,468         see report
Router and DRC markers                       0               0
===========================================  ==============  ==============

The flow's own extraction after routing reads hold about 11 ps worse and setup
about 30 ps worse than sign-off, so its small hold misses at the fast corner
(on scan and beat-slot paths) are not real. The flow keeps that pessimism on
purpose, and the repairs aim at it.

Sign-off
--------

The first run used the placed DEF's configuration with the new files and
failed every check that runs the bench, because the bench is the top's and
names the spine's memories::

    ERROR bench        0 of 1 items passed, 74 s
            error run: the bench does not build: %Error-MODMISSING: rtl/img_banks.v:129:7: Cannot find file containing module: 'fakeram7_2048x39'

The configuration now lists both spine memories with their models.

Not checked or not closed
-------------------------

The register files have a typical timing view only, so every path through
them is an estimate with a doubled derate. The GDS holds the register files as
black boxes, since the platform has no layout for them, and DRC ran on 41 of
the die's 204 windows.
