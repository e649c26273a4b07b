SLVT share and routed utilization of the partition
==================================================

Run: ``make -f flow/flow.mk bf_part-final`` into its own folder, with the
sizing and threshold voltage settings of this run turned on::

    FLOW_CELL_GROWTH=1.20 FLOW_SLVT=recover FLOW_THREADS=4 \
        make -f flow/flow.mk FLOW_BUILD=build/iter -o bf_part-synth bf_part-final

It starts from the synthesized netlist of run 003 (43,498 cells, 6,567 um2),
which was copied into the folder, so both layouts come from the same netlist.
The layout stages ran on 4 threads, where run 003 used 8 and 6. Without the
three variables the flow files give the layout of run 003.

Cause
-----

The floorplan sized the core for 54% from the synthesized cell area. The clock
tree, the hold buffers and the repairs then grew the cells from 6,567 um2 to
7,965 um2, 1.21 times, and the routed partition ended at 61.7%.

SLVT cells were 9.6% of the cells after synthesis, 24.4% after placement,
38.8% after the clock tree and 40.1% when routed. The hold buffers were not the
cause, since 7,654 of the 7,740 were RVT. Every setup repair ahead of detailed
routing sizes all cells together, for slack and area, also on paths that meet.
An SLVT cell has the footprint of its LVT twin and is faster, so the repair
takes it wherever it saves a size step. The clock stage of run 003 alone
changed the threshold voltage of 29,048 cells::

    [INFO RSZ-0051] Resized 40665 instances: 7655 up, 0 up match, 3962 down, 29048 VT

Change
------

The floorplan multiplies the synthesized cell area by ``cell_growth`` before
it sizes the core, and keeps the 1.5:1 outline and the grid snapping. A first
run at 1.19 routed 7,857 um2 of cells, 1.196 times the synthesized area, and
ended at 54.6% after the die was snapped. This run uses 1.20. The partition is
117.936 x 177.120 um, where it was 110.592 x 166.320 um.

With ``FLOW_SLVT=recover`` the repairs still take SLVT cells as they please,
and two stages swap them back to LVT wherever the slack allows:

* The clock stage swaps after its setup repair and keeps 20 ps of setup slack
  for the routes to come. Its hold repair then takes no SLVT cell.
* The ECO stage swaps on the exact extraction, read through a SPEF file, and
  keeps 10 ps. Its repair on exact parasitics then mends what the swaps left
  late.

Each swap is timed at once and undone where the slack through the cell falls
under the margin or its output slew rises over 300 ps. A swap also loads the
driver of the cell, so the swapped cells on the nets of every path that ends
under the margin, and of every net over its slew or load limit, are put back
at the end. Vt twins share footprint and pins, so no wire is routed again.

The floorplan check now holds the partition to the sizing for 54% routed: the
settings must give 54% and a growth over 1.0, and the placed utilization must
lie between the value that the sizing gives for the placed cells as
synthesized and 54.5%. The layout of run 003 fails it (55.2% placed with a
growth of 1.0), and this run's placement passes it (48.5%, allowed 47.5 to
54.5).

Figures
-------

SLVT shares count every standard cell, taps and fill left out. The setup and
hold slacks are read on the finishing stage's extraction, from its SPEF file.

==========================================  ==============  ==============
Figure                                      Run 003         This run
==========================================  ==============  ==============
Partition (um)                              110.6 x 166.3   117.9 x 177.1
Core area (um2)                             17,871          20,332
Standard cells, taps and fill left out      57,372          55,978
SLVT cells                                  23,018 (40.1%)  12,000 (21.4%)
Cell area, taps included (um2)              7,965           7,789
Utilization after placement (%)             55.2            48.5
Utilization when routed (%)                 61.7            53.4
Hold buffers                                7,740           7,632
Setup slack, slow corner (ps)               +7.7            +0.8
Hold slack, fast corner (ps)                +5.1            +5.2
Slew limit violations                       0               0
Router violations                           0               0
==========================================  ==============  ==============

The setup slack is 7 ps below that of run 003 on the same reading. On the
layout of run 003, sign-off read setup 77 ps better than this reading (+85.1
ps) and hold 5 ps better (+10.3 ps).

By stage, with the stage's own timing (the ECO row on its SPEF file):

==============  =======  =====  ===========  ==========  =========
Stage           Cells    SLVT   Utilization  Setup slow  Hold fast
==============  =======  =====  ===========  ==========  =========
floorplan       43,482   9.6%   47.7%        -           -
place           45,467   25.1%  48.5%        +18.2       -
clock tree      54,036   25.8%  52.6%        -30.3       +1.4
global route    54,944   35.8%  53.0%        -3.9        +5.1
route           55,860   35.3%  -            +3.0        +5.2
ECO             55,978   21.4%  -            +0.8        +5.2
final           55,978   21.4%  53.4%        -           -
==============  =======  =====  ===========  ==========  =========

The clock stage kept 6,888 of its 20,789 SLVT cells swapped and ended at
28.8% before hold repair. Its hold repair without SLVT then missed setup by
30 ps on the load paths into the delay register files (``ld_data_q`` to
``wdata_in``), and the global routing repair took about 5,800 SLVT cells back
to close them. The ECO stage swapped 8,902 of its 19,666 SLVT cells and put
back 1,208 of them on late nets, which left setup at -2.1 ps. Its repair then
resized 49 cells and ended at +0.8 ps::

    vt: 8902 of 19666 SLVT cells swapped to LVT, 1208 of them put back, worst setup slack -2.1 ps
    eco: worst setup slack 0.75 ps

What failed
-----------

SLVT left out of every repair (``set_dont_use``) closed placement with LVT
alone, but for 7% more cell area (7,289 against 6,798 um2). The clock stage
then reached only -92 ps on the window read paths (``u_window/rclk`` to
``interp_sample``), and a second repair of the failing paths alone with SLVT
allowed (``repair_timing -few_cells``) changed no cell. That run was stopped
after the clock stage. ``repair_timing -recover_power 100`` on the same
database changed no cell either, since the repair does not price leakage.

The first form of the put-back loop swapped cells while it walked the late
paths, which voids them, and the clock stage ended without a message. A later
form put back only the cells on the late paths, and left late paths that had
no swapped cell of their own but were slowed by swapped loads on their nets.
One swapped hold buffer (``hold16274``, 50 fF of register file mask pins) came
out 0.9 ps over its 320 ps slew limit on the finishing stage's extraction,
which led to the 300 ps bound on each swap.

Until this run the ECO stage timed its swaps without the extracted wires,
because the extraction reaches timing only through a SPEF file. That run
ended at 10.6% SLVT and +10.2 ps by the stage's own reading, but at -113.7 ps
setup on the SPEF of its finishing stage, against +7.7 ps for run 003 read
the same way. The finishing stage's own figures have the same fault: for
run 003 they read +44.6 ps of setup and -7.4 ps of hold, where its SPEF gives
+7.7 and +5.1, and for this run +43.9 and +3.2, where its SPEF gives +0.8 and
+5.2.

Not checked
-----------

No sign-off ran on this layout, since the sign-off configuration reads the
partition's own folder. The routed netlist was not proved equal to the RTL.
The top was not placed on the larger partition, whose outline no longer
matches the Floorplan section of the specification (112 x 168 um).
