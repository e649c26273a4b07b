Leaf-ordered scan chains and hold repaired to its margin
========================================================

Run: two pairs of layouts, each signed off whole with ``--record``, the
partition first, since the top counts its run. Run 012L is both levels with
the scan chains ordered by clock leaf, built by the flow files of commit
2245bd2 with ``SCAN_ORDER=leaf``; a fresh clone of commit d452cbc, whose
flow files equal those of commit be41f8f, where the leaf order is the
default, rebuilt both levels in an empty build folder to the same DEF,
netlist and SPEF and the same GDS apart from its date stamps.
Run 012 is the same with every hold repair held to the flow's margin (commit
8209b5a), built in a trial worktree; a fresh clone of that commit with an
empty build folder rebuilt both levels to the same DEF, netlist and SPEF and
the same GDS apart from its date stamps. The partition of run 012 says SIGNOFF
PASS in its whole and its release run, but its top fails the clocks check by
4.1 ps of port skew, so the flow keeps run 012L's files (the hold repair's
commits are reverted) and ``make signoff`` builds run 012L's layouts. The
RTL is that of commit 3f03abe.

Leaf order at both levels
-------------------------

Run 011 left the leaf order off because the top on it had had no whole
run. Both levels built with leaf order (the flow files of commit 2245bd2,
row 012L in the runs table) were signed off whole, each with ``--record``::

    SIGNOFF PASS bf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hylia_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition (the layout of row 011L) reads +11.9 / +7.1 ps and 7,107.6 um2
of cells, the top around it +21.4 / +7.5 ps and 8,528.3 um2, the release's
cell area within 0.1%, with 651,174 um of wire against 605,209, the leaf
order's longer scan hops. The table below gives the rest. The leaf order is
the default since commit be41f8f, and ``runs/signoff.csv`` holds these
figures, as sign-off wrote them.

Where the hold buffers came from
--------------------------------

On the leaf layouts, comparing the hold buffers of each stage's database
with the next gives the stage that added each one.
The top's tree stage added 1,271 for 398 endpoints that missed the 5 ps
margin, on placement estimates. Its global-route stage added 1,147 more, of
which 1,089 came from one call that began with 53 endpoints under the margin
and a total of -8.3 ps. The partition's global-route stage added 564 for one
endpoint under the margin (+2.3 ps). In both calls the layout tool also
padded endpoints that already met the margin, against coupling and
variation, as it does by default; after detailed routing it printed that it
padded 132 such endpoints at the top and 130 in the partition. Sign-off asks
for no such slack: its OCV derates and hold uncertainty are already in the
constraints.

One input port shows what the padding cost. ``smp_data[18]`` reaches
``u_smp_dist.port_data[18]`` through 11 hold buffers, 7 from the tree stage
and 4 from the global routes, and on the extraction of record reads
+78.7 ps of hold at the fast corner and +186.6 ps at the slow one. On the
global routes the same path read +48.1 ps: the estimate placed the port
register's clock 51 ps later and the reference register's 29 ps later than
extraction does. Without the 4 buffers of that stage (50.5 ps at the fast
corner) the path would still read about +28 ps on the extraction of record.

Hold repaired to its margin (run 012, not kept)
-----------------------------------------------

Commits 0a31bd7 and 8209b5a made every hold repair keep no slack in hand
beyond the flow's margin (the hook ``repair_hold``; the Tools notes name the
option), in the tree stage, on the global routes and on the extracted
routes, at both levels. The margin stands in for the padding and is stated:
8 ps at the fast corner, over the constraints' 8 ps of uncertainty and 5%
derates. The partition's flow constraints take the top's 10 ps port hold
margin too. Four trials chose these, each read by the timing of record (flow
cell area):

=====================================================  ====================  ====================  ==========================
Trial                                                  Partition             Top                   Hold buffers (part / top)
=====================================================  ====================  ====================  ==========================
leaf order, as before (row 012L)                       +11.6 / +7.1, 7,180   +22.2 / +7.5, 8,924   1,356 / 2,434
top: no hold repair on the global routes               as above              +21.5 / +5.3, 8,846   1,356 / 1,449
every repair to a 5 ps margin alone                    +11.9 / -0.0, 7,134   +7.4 / +2.0, 9,000    490 / 1,245
and the partition's ports with 10 ps                   +11.6 / +4.1, 7,177   +45.2 / +4.3, 8,683   832 / 1,300
and an 8 ps margin (run 012, commit 8209b5a)           +10.6 / +7.3, 7,213   +41.1 / +6.6, 8,695   970 / 1,441
=====================================================  ====================  ====================  ==========================

With a 5 ps margin alone, the partition's ``ld_addr`` inputs read -0.04 ps of
hold at the fast corner in the timing of record: the flow's sessions hold
both corners, and there the port budgets refer to another register than in
sign-off's sessions of one corner (5.4 ps apart on the partition's ports in
run 010), which the padding had covered. The top's worst hold end,
``u_beam_banks.bank[2].macro_out[23]`` to ``return_data[23]``, read 5.0 ps
in the flow's last repair on the layout tool's extraction and 2.0 ps on the
extraction of record. The port margin and the 8 ps margin cover both.

Run 012's whole runs::

    SIGNOFF PASS bf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL hylia_bf (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    port_skew/func/SS/clk fail 0.048521 ns (at most 0.044444), u_core_reset.rst_core$_DFF_P_/CLK at 0.5393, mean 0.5878; 1 of 556 port registers over

The partition's release run on the same layout says SIGNOFF PASS (29
passed, its record check within 2% of the figures that its whole run
wrote). At the top, the register that samples ``rst_n`` is clocked 48.5 ps
before the mean register arrival at the slow corner, over the 44.4 ps that
a port register may lie from it; every other check passed, with setup
+41.2 ps and hold +6.6 ps. The hold repair did not move the tree, which is
built before it, but the partition's new flow constraints changed its
placed views, and with them the top's synthesis (39,343 cells against
39,307), placement and tree: the tree's skew at the registers rose from 62
to 112 ps. The flow checks no port register's arrival before sign-off, so
the miss showed only there. The top's tree stage needs such a check and a
repair, such as a delay buffer on the clock pin of a port register that
comes too early, before hold repair runs. Until then the hold repair's
commits are reverted (commits c27dc70 and d452cbc), and the figures of run
012 stand as the attempt's.

The tree stage is too early for that repair: on placement estimates the same
register read -23.5 ps there, against -45.6 ps on the extracted routes of
the ECO stage and -48.5 ps in sign-off. Trial flow files, which did not
land, added the repair to the top's ECO stage instead: a port register more
than 38 ps before the mean at the slow corner on the extracted routes gets a
BUFx2 on its clock pin, and the changed nets are routed again before the
ECO's timing repair. On run 012's files that delayed one register,
``u_core_reset.rst_core``, and left the timing of record at +41.1 / +6.5 ps
with the same 1,441 hold buffers. Sign-off's clocks check alone (``--only
clocks``) then passed, with the port registers of ``clk`` at most 28.6 ps
from the mean at the slow corner; its whole run with ``--record``, into the
trial's own copy of the figures, then said SIGNOFF PASS with 29 checks:
setup +39.5 ps, hold +6.5 ps, 8,299.5 um2 of cells, 234.76 mW. Those files
did not land in this run: a fresh-clone rebuild of them, the own checks, the
drop with the moved bump arrays, the hand-off and the release runs have not
run on that layout. They landed with run 013, which records those runs.

Before and after
----------------

Sign-off's whole runs (release: run 011; leaf order: run 012L; hold to its
margin: run 012). Hold buffers and cells are the flow's counts on the same
layouts; slacks in ps, setup at the slow corner and hold at the fast one;
the drop is the worst static drop of each rail with its place:

======================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                  Partition, 011   Partition, 012L  Partition, 012   Top, 011         Top, 012L        Top, 012
======================  ===============  ===============  ===============  ===============  ===============  ===============
Sign-off                PASS, 29         PASS, 28         PASS, 28         PASS, 30         PASS, 29         FAIL, 28 of 29
Setup WNS / TNS         +11.8 / 0        +11.9 / 0        +10.8 / 0        +24.0 / 0        +21.4 / 0        +41.2 / 0
Hold WNS                +7.6             +7.1             +7.4             +7.5             +7.5             +6.6
Hold buffers            3,084            1,356            970              4,168            2,434            1,441
Cells (flow)            53,160           51,392           51,400           74,037           72,705           71,138
Cell area (um2)         7,260.9          7,107.6          7,140.5          8,532.7          8,528.3          8,299.4
Power (mW)              27.42            27.41            27.89            232.84           232.92           234.76
Drop, VDD               0.120%, (1)      0.120%, (1)      0.158%, (2)      1.236%, (4)      1.286%, (5)      1.253%, (7)
Drop, VSS               0.144%, (3)      0.144%, (3)      0.114%, (1)      1.214%, (6)      1.236%, (6)      1.167%, (8)
Port skew (ps)          40.5             39.7             31.1             36.5             30.2             48.5
Worst clock slew (ps)   27.5             27.1             23.2             23.9             23.7             23.0
Wire (um)               261,173          263,462          270,370          605,209          651,174          611,975
Mutants caught          27 of 30         27 of 30         27 of 30         29 of 30         29 of 30         29 of 30
======================  ===============  ===============  ===============  ===============  ===============  ===============

Places of the worst drop: (1) a lane's delay memory,
``g_lane[6].u_lane.u_delay`` at (29.0, 31.6) in 011 and 012L and
``g_lane[5].u_lane.u_delay`` at (29.0, 52.8) in 012; (2)
``clkbuf_2_0__f_clk`` at (85.3, 119.1); (3) ``clkbuf_leaf_2_clk`` at (79.4,
105.3); (4) ``partition_clock23758`` at (203.5, 57.0); (5)
``clkbuf_6_4__f_clk`` at (202.5, 58.1); (6) ``sram_clock23788`` and
``rebuffer712`` in the north strip, at (201.6 and 201.8, 340.7); (7)
``clkbuf_3_3__f_clk`` at (201.6, 87.8); (8) ``sram_clock24689`` at (201.6,
337.5). The partition's sign-off counts its own drop, within 0.5%; the top's
counts its own cells with each partition's power, within 2.5%.

The partition's power rose by 1.7% and its wire by 2.6% against the leaf
layout, and its hold buffers moved towards the register files and the ports
(table below); the power's cause was not traced further. Its port skew fell
from 39.7 to 31.1 ps of the 44.4 ps allowed.

Hold buffers by class
---------------------

``make hold-classes`` on run 012's layouts, with run 012L's counts beside
them (chains of hold buffers, each
classed by its worst path; the slack is that of the chain's worst path on
the extracted parasitics, read with the flow's constraints, whose port
budgets carry the 10 ps port margin):

=================  ====================================  ====================================
Class              Partition: buffers, worst, median     Top: buffers, worst, median
=================  ====================================  ====================================
SRAM inputs        248 (leaf 156), +23.3, +32.6          28 (leaf 92), +15.8, +42.9
partition ports    484 (leaf 293), +8.5, +13.8           0 (leaf 173)
top ports          -                                     730 (leaf 1,039), -6.6, +12.8
scan paths         110 (leaf 173), +12.3, +20.5          192 (leaf 469), +6.6, +22.0
crossings          0                                     0
others             128 (leaf 734), +13.7, +28.3          491 (leaf 661), +7.4, +27.8
total              970 (leaf 1,356)                      1,441 (leaf 2,434)
=================  ====================================  ====================================

The top's port class reads -6.6 ps at its worst here because the flow's
constraints give every input a minimum budget of -10 ps; sign-off's
constraints read the top's hold at +6.6 ps. Estimated without their buffers,
146 of the 193 top-port ends and 167 of the partition's 174 port ends would
miss hold (medians -57.8 and -22.6 ps), 41 scan ends at the top and 9 in the
partition.

The scan class, the largest in run 011, is gone at its cause in both runs:
the chains follow the clock leaves, so few shift paths cross from a late
leaf to an early one. In run 012 the padding was gone at its cause too. The
largest class left is the top's port class, 1,039 buffers on 203 endpoints
in run 012L and 730 on 193 in run 012. Its cause is in the port budgets: an
input's minimum budget of 0 counts from a reference register, and sign-off
gives such a path no credit for the clock path that the reference and the
port register share, so both carry the full 5% OCV derate on about 590 ps of
insertion delay at the slow corner (553 ps early at the reference against
629 ps late at ``port_data[18]``, run 012L). The port registers already sit
up to 30.1 ps before the mean at the slow corner (run 012L), and a port
register may lie at most 44.4 ps from it, so the tree can take them little
earlier. A shorter insertion delay would shrink the class; it is listed as
open. The partition's port class (293 buffers in run 012L, 484 in run 012)
has the same cause on its mean insertion of about 271 ps at the slow corner,
and in run 012 the flow's 10 ps port margin on top.

Static drop with the bump arrays moved
--------------------------------------

``make hylia_bf-ir-shifts`` on the layouts of both runs (three ``--only ir``
runs each, each SIGNOFF PARTIAL with its one check passing), against 2.5%:

==============================  ===============================================  ===============================================
Bump arrays                     VDD                                              VSS
==============================  ===============================================  ===============================================
run 012L, as committed          1.286% at ``clkbuf_6_4__f_clk`` (202.5, 58.1)    1.236% at ``rebuffer712`` (201.8, 340.7)
run 012L, moved 25 um east      1.203% at ``clkbuf_6_4__f_clk`` (202.5, 58.1)    1.286% at ``clkbuf_6_2__f_clk`` (202.0, 57.2)
run 012L, moved 25 um north     1.407% at ``clkbuf_6_4__f_clk`` (202.5, 58.1)    1.281% at ``clkbuf_6_2__f_clk`` (202.0, 57.2)
run 012, as committed           1.253% at ``clkbuf_3_3__f_clk`` (201.6, 87.8)    1.167% at ``sram_clock24689`` (201.6, 337.5)
run 012, moved 25 um east       1.153% at ``clkbuf_6_10__f_clk`` (202.4, 171.5)  1.202% at ``clkbuf_3_3__f_clk`` (201.6, 87.5)
run 012, moved 25 um north      1.345% at ``clkbuf_3_3__f_clk`` (201.6, 87.8)    1.142% at ``clkbuf_3_5_0_clk`` (301.1, 143.6)
==============================  ===============================================  ===============================================

No shifted array fails on either layout. Each worst point is a buffer of the
spine, all but one at x = 201.6 to 202.5 um.

Own checks and hand-off on run 012L
-----------------------------------

``make own-checks`` on run 012L's layouts and sign-off reports::

    threshold: SLVT 7.3% of the cells (at most 32%)
    threshold: SLVT 5.9% of the cells (at most 32%)
    utilization: 52.8% of the core, target 54% +- 3 points
    slow  func  setup WNS      11.3 ps  TNS         0.0 ps
    fast  func  hold  WNS       7.1 ps  TNS         0.0 ps
    latency: 768 beam latencies checked against the step rule
    own-checks: all 12 checks pass

The flat timing's worst setup path lies inside ``u_part_sw`` and
``u_part_se`` (``g_lane[2].u_lane.next_pair[0]`` to ``lookup_weight[0]``),
0.6 ps under the partition's own sign-off, and its worst hold path inside
``u_part_ne`` and ``u_part_nw``, equal to the partition's own.
``make own-checks-bad`` then saw every check fail on its bad input.
``make handoff`` then wrote every view from the final databases and read
each back: all 44 views pass, and its bad cases failed on their three
planted faults.

Not run
-------

The release runs of sign-off did not run on run 012L's layouts; release 1.0
(run 011) is the last that had them at both levels. On run 012's layouts
the partition's release run passed, and the top's release run, the own
checks and ``make handoff`` did not run, since its whole run had failed.
Run 012's ``--record`` runs wrote their figures into the trial worktree's
copy of ``runs/signoff.csv``, which did not land: the committed file holds
run 012L's figures.
