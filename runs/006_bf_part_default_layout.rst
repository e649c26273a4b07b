Partition layout with the run 005 settings as defaults
=====================================================

Run: ``make bf_part-final``, then ``make bf_part-signoff``, on the flow files
of commit 0da1eed. The core is sized for 1.20 times the synthesized cell area
and the clock tree and ECO stages swap SLVT cells back to LVT where the slack
allows. Both were switches of run 005 and are now the flow's defaults.

The layout repeats run 005 exactly: the same netlist of 43,482 cells, the same
8,902 swaps in the ECO stage with 1,208 put back, and the same figures to the
last digit::

    vt: 8902 of 19666 SLVT cells swapped to LVT, 1208 of them put back, worst setup slack -2.1 ps
    eco: worst setup slack 0.75 ps

Timing view
-----------

The top timed the partition of run 003 by a view whose minimum period was
889.6 ps, 0.7 ps over the 888.9 ps clock, although sign-off read +85 ps of
setup slack inside the partition. The same view of this layout gave 889.2 ps.
The cause was the aim of the layout tool's repairs: each stage asks the timer
for a margin on top of the cell tables (a 4% larger delay share, and more for
coupling), and the database keeps that aim, so the view was written with it::

    clk period_min = 888.86     worst path inside +0.03 ps   with the aim
    clk period_min = 817.16     worst path inside +71.7 ps   without it

Sign-off times the top by the view as given, so the view must model the
partition as sign-off times it. The abstract stage now turns the aim off
before it writes the views, one corner a session as before. The slow view
of this layout gives a minimum period of 817.6 ps.

An attempt to buy the margin inside the partition instead, with a 10 ps setup
margin in the ECO stage's repair and a larger share of area for it, changed
no cell: the repair after routing found no step that gained more than it cost,
and setup stayed at +1.3 ps by the flow's reading.

Two faults in the flow's own figures came out on the way. The finishing
stage extracted the wires but timed the estimate, because the extraction
reaches the timer only through a SPEF file; it now reads its SPEF for both
corners, as the ECO stage did. The corner figures took the first path group
of the report, not the worst; for the top that showed +275.6 ps of setup
where the worst group was -308 ps.

Figures
-------

SLVT shares count every standard cell, taps and fill left out. Setup and hold
are the flow's readings on the final SPEF, with the aim.

=========================================  ==============  ==============
Figure                                     Run 003         This run
=========================================  ==============  ==============
Partition (um)                             110.6 x 166.3   117.9 x 177.1
Core area (um2)                            17,871          20,332
Cells, taps and fill left out              57,372          55,683
SLVT share of the cells                    40.1%           21.5%
Cell area, taps included (um2)             7,965           7,789
Utilization when routed                    61.7%           53.4%
Hold buffers                               7,740           7,632
Setup, slow corner, flow (ps)              +7.7            +0.8
Hold, fast corner, flow (ps)               +5.1            +5.2
View's minimum period (ps)                 889.6           817.6
Router violations                          0               0
=========================================  ==============  ==============

Sign-off
--------

The first whole run (``make bf_part-signoff``, 57 minutes on 4 jobs) passed 27
checks, mutants among them at 27 of 30 on the partition's own draw, and failed
only the record, because the outline and the power moved away from the
figures that run 003 had recorded::

    FAIL  record       12 of 16 items passed, 0 s
            fail core_area_um2: 20332, recorded as 17871 (within 357)
    figures: ... power_mw=28.05 period_ns=0.88889 setup_slack_ns=0.078124 hold_slack_ns=0.010207

The second whole run, with ``--record``, wrote this layout's figures to
``runs/signoff.csv`` and gave the verdict below.

The second run (``signoff run signoff/bf_part.toml --record --out
build/signoff/bf_part_full -j 4``, 65 minutes beside the top's run) passed
every check::

    PASS  slack        36 of 36 items passed, 1164 s
    PASS  ir           2 of 2 items passed, 2711 s
    PASS  gatesim      22 of 22 items passed, 3249 s
    PASS  drc          3 of 3 items passed, 3365 s
    PASS  mutants      2 of 2 items passed, 3875 s
    SIGNOFF PASS bf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================================  ==============
Sign-off figure                            This run
=========================================  ==============
Setup, slow corner                         +78.1 ps
Hold                                       +10.2 ps
Static IR drop (ideal supplies on M6)      0.12% (0.84 mV)
Power, workload                            28.05 mW
Mutants, all and control logic             27 of 30 (90%), 80%
Line and branch coverage of the partition  100%, 100%
Router-level DRC                           0, on 44 of 216 windows
=========================================  ==============

The survivors are the not-yet-written check at its exact boundary, which the
step rule makes unreachable from the ports, bit 22 of the back-step sum,
which only a negative sum that is never selected reaches, and a write-slot
register that loads every cycle, which no output can tell apart.

Not checked
-----------

The DRC deck ran on a sample of 44 of the die's 216 windows, as sign-off
draws them, and 30,304 markers of 12 rules that stock blocks also break were
not judged. The register files have no layout and stay black boxes in the
GDS. The levels check does not apply to the partition itself.
