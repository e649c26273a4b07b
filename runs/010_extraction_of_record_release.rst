Extraction of record and release 1.0
====================================

Run: a fresh clone of commit 268b564 with an empty build folder, where
``make signoff`` built both levels to GDS, read their timing of record, ran
the whole sign-off of each (the partition's beside the top's layout) and the
own checks. ``signoff run signoff/bf_part.toml --release`` and ``signoff run
signoff/hylia_bf.toml --release`` then ran on the same layouts, each with its
own ``--out``, and ``make handoff`` ran after the clone had moved on to
commit 40b5a46, whose changes since 268b564 are the hand-off scripts and the
documents only. The RTL is that of commit 3f03abe, as in run 009.

The flow's extraction against sign-off's
-----------------------------------------

Run 009 left the top's timing of record 6.2 ps of setup below sign-off's.
The layout tool's ``extract_parasitics`` gives more wire capacitance than
OpenROAD's from the same DEF and the same rules.
On the partition of run 009:

=====================================  ===================
Extraction                             Wire capacitance
=====================================  ===================
layout tool, final stage               46.601 pF
OpenROAD, final DEF                    42.901 pF
sign-off's parasitics                  42.901 pF
=====================================  ===================

A stage after the GDS merge (``flow/lib/stage_extract.tcl``) now extracts
each level's final DEF in OpenROAD with the kit's rules and the platform's
via resistances. Its SPEF equals sign-off's line for line, apart from the
date, at both levels (42.901 pF in the partition, 91.973 pF at the top,
where the layout tool gave 98.149 pF). The timing of record, the routed
partition's abstract, the hold classes, the own checks and the hand-off
read it. The partition's layout does not change. The top is laid out again,
because the partition's timing views now come from the lighter wires.

=============  ====================  ====================  ====================
Level          Timing of record      Sign-off              Difference
=============  ====================  ====================  ====================
partition      +11.7 / +7.6 ps       +11.8 / +7.6 ps       0.1 / 0.0 ps
top            +23.5 / +7.5 ps       +24.0 / +7.5 ps       0.5 / 0.0 ps
=============  ====================  ====================  ====================

The figures are setup at the slow corner and hold at the fast corner. Both
levels now lie within 5 ps of sign-off. What remains is the layout tool's
timer against sign-off's on the same parasitics.

The top on the new abstract
---------------------------

The partition's views moved little (the clock insertion behind its pin
reads 153.9 to 328.6 ps against 154.0 to 330.2 ps), and the top's tree came
out with small changes (skew of ``clk`` 106.9 against 102.1 ps before
routing). Hold repair on the global routes then inserted 1,911 buffers where
run 009's inserted 880, for 60 violating endpoints against 87, and the
top's hold buffers rose from 3,175 to 4,168 (``make hold-classes``):

==============  =========  ==========  ==================================
Class           Run 009    This run    Worst hold without them, estimated
==============  =========  ==========  ==================================
SRAM inputs     115        96          -5.9 ps
partition port  49         44          +14.7 ps
top port        850        998         -51.4 ps
scan paths      1,633      2,295       -50.0 ps
others          528        735         -19.8 ps
all             3,175      4,168
==============  =========  ==========  ==================================

Without its buffers, 340 of the 1,254 scan endpoints that they serve would
miss hold on the estimate, so most of the class was inserted within the 5 ps
margin rather than for a miss. The scan paths stay the largest class, and
the next section gives the fix at their cause. The top's cells grew from
73,021 to 74,037 and its sign-off cell area from 8,461 to 8,533 um2.

Figures
-------

==========================================  ====================  ====================  ====================  ====================
Figure                                      Partition, run 009    Partition, release    Top, run 009          Top, release
==========================================  ====================  ====================  ====================  ====================
Setup slack, sign-off (ps)                  +11.8                 +11.8                 +26.5                 +24.0
Setup slack, timing of record (ps)          +10.0                 +11.7                 +20.3                 +23.5
Hold slack, sign-off (ps)                   +7.6                  +7.6                  +2.7                  +7.5
Hold slack, timing of record (ps)           +7.6                  +7.6                  +5.0                  +7.5
Setup TNS, sign-off (ps)                    0                     0                     0                     0
Hold buffers                                3,084                 3,084                 3,175                 4,168
Cells, without fill (flow)                  53,160                53,160                73,021                74,037
Cell area, sign-off (um2)                   7,261                 7,261                 8,461                 8,533
Power, sign-off (mW)                        27.42                 27.42                 232.91                232.84
Static drop, VDD                            0.12%                 0.12%                 1.38%                 1.24%
Static drop, VSS                            0.14%                 0.14%                 1.24%                 1.21%
Port skew, slow corner (ps, at most 44.4)   40.5                  40.5                  29.8                  36.5
Worst register clock slew, typical (ps)     27.5                  27.5                  23.7                  23.9
Outline (um)                                115.3 x 172.8         115.3 x 172.8         459.2 x 354.2         459.2 x 354.2
==========================================  ====================  ====================  ====================  ====================

The partition's layout is the one of run 009, bit for bit. The top's worst
drop on VDD is at the partition clock buffer ``partition_clock23758``
(203.5, 57.0), under the beam row's south edge, and on VSS at the SRAM clock
buffer ``sram_clock23788`` (201.6, 340.7), in the north strip.

Own checks
----------

``make own-checks`` ran on the release layouts, and eleven of its twelve
checks passed: scan shift through the 8 partition chains and the 48 top
chains, the four-state start of both levels, utilization (53.6%), channels
(4.32 um), SLVT share (6.4% in the partition, 6.2% of the top's own cells),
the IR share of each level (0.144% and 1.236%) and beam latency (768
lines). The flat timing check failed at the fast corner::

    slow  func  setup WNS      10.7 ps  TNS         0.0 ps
    slow  func  hold  WNS      20.2 ps  TNS         0.0 ps
    fast  func  setup WNS     217.8 ps  TNS         0.0 ps
    fast  func  hold  WNS      -2.6 ps  TNS        -3.0 ps
    fast  shift hold  WNS      -2.6 ps  TNS        -3.0 ps
    own-flat-timing: FAIL: fast/func fast/shift

Four scan outputs miss their hold budget, ``scan_out[8]`` by 2.64 ps and
``scan_out[2]``, ``[1]`` and ``[5]`` by 0.03 to 0.18 ps, in both modes. Each
is driven by a spine flop through one buffer. The flat session takes the
committed constraints as they stand, so the port budgets count from the
register nearest the mean arrival of the 40,477 registers of ``clk``, and that is a
partition register (``u_part_ne/g_lane[5].u_lane.written_count[7]``,
347.2 ps at the fast corner). The top's sign-off sees the partitions through
their abstracts, counts from the spine register ``u_tx_seq.ctl_range_a[15]``
and reads no hold below +7.5 ps. Inside the partitions and between the
levels the flat hold is at least +0.39 ps at the ports and +13.1 ps at
registers. In run 009 the same check read +5.0 ps on the layout tool's
heavier extraction. The two readings refer the block's ports to different
registers. A probe session on the same flat netlist and parasitics at the
fast corner, with the hand-off's flat constraints, read -2.64 ps at
``scan_out[8]`` and +15.77 ps once that port's budget counted from the top's
reference register instead. The partition register shares only the clock
port with the launching spine flop, so the early and late derates of the
two clock paths no longer cancel, and it arrives 3.8 ps after the spine
register at the late corner of the derate. Which register the block's port
budgets promise is open. The flow
keeps 10 ps of hold in hand on the top's ports against the top's own
reference, which covers the first reading and not the second. Because
``make signoff`` stops on a failed own check, ``make own-checks-bad`` was
run after it by hand.

Release runs
------------

Each step's wall time, on the 15 cores of this machine with other runs
beside it:

==================================================  ============  =============================================
Step                                                Wall time     Result
==================================================  ============  =============================================
partition to GDS and its timing of record           8 min         +11.7 / +7.6 ps
partition's whole sign-off, beside the top layout   65 min        SIGNOFF PASS, 29 passed
top to GDS and its timing of record                 13 min        +23.5 / +7.5 ps
top's whole sign-off                                108 min       SIGNOFF PASS, 30 passed
own checks                                          2 min         11 of 12 pass, flat timing FAIL
``make signoff`` in all                             3 h 4 min     stopped on the own checks' failure
``make own-checks-bad``, by hand                    8 s           every check fails on its bad input
partition's release run                             65 min        SIGNOFF PASS, 29 passed
top's release run                                   87 min        SIGNOFF PASS, 30 passed
``make handoff``                                    4 min         stopped at its flat timing, hold -2.6 ps
hand-off tables, read-back and its bad cases        16 min        42 of 44 views pass
==================================================  ============  =============================================

The partition's release run started when its whole run ended and ran beside
the top's whole run, and the top's release run started when the partition's
ended, beside the rest of ``make signoff``. Both release runs judged the
layouts that ``make signoff`` had built. The whole runs' last lines::

    SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hylia_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's release run::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run::

    PASS  drc          3 of 3 items passed, 5228 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hylia_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC deck ran on 44 of the partition's 216 windows and 332 of the top's
1,656, and the markers of the 11 and 14 rules that stock blocks also break
were not judged. Mutants caught 27 of 30 in the partition and 29 of 30 at
the top, with the survivors of run 009.

``make handoff`` wrote every view and stopped when its flat timing read the
same -2.6 ps of hold as the own check. Its remaining steps were then run
one by one (``handoff-tables``, ``handoff-check``, ``handoff-check-bad``).
The manifest passes 42 of the 44 views and fails the two flat hold reports.
Each per-corner SDC read back with no warning, and the GDS of the top opened
with the four partitions as placed. The read-back of the flat SDC at the
fast corner in OpenSTA reported a worst hold of +7.5 ps, where the flat
timing in the layout tool reads -2.6 ps with the same file. That session
left 307 drivers without parasitics, and the difference was not followed
further. ``handoff-check-bad`` failed on its three planted faults,
as it should.


Leaf-ordered scan chains, a trial outside the release
-----------------------------------------------------

The scan chains are stitched by location after the first placement, before
the clock tree exists, so neighbouring flops of a chain often hang on
different leaves and their shift paths see the leaves' skew. With
``SCAN_ORDER=leaf`` the tree stage now orders each chain by clock leaf
before timing repair (``scan_order_by_leaf`` in ``flow/lib/scan.tcl``). A
chain keeps its flops, its ports and its length, and at the top the head,
tail and partition entry flops of each chain stay in place. Within a leaf
the flops follow a short path, and the next leaf is the nearest one with
each picosecond of later clock arrival priced as 3 um of wire. Before
repair, the shift paths under the 5 ps hold margin fell from 467 to 25 in
the partition.

Both levels were built with it on the flow files of commit 5763d85 and read
by the timing of record and ``make hold-classes``:

==============================  ==================  ==================  ==================  ==================
Figure                          Partition, release  Partition, leaf     Top, release        Top, leaf
==============================  ==================  ==================  ==================  ==================
Hold buffers                    3,084               1,311               4,168               2,469
of them on scan paths           2,133               172                 2,295               477
Cells, without fill (flow)      53,160              51,534              74,037              72,692
Cell area, flow (um2)           7,333.0             7,186.7             8,928.1             9,168.3
Timing of record (ps)           +11.7 / +7.6        +11.0 / +7.3        +23.5 / +7.5        +23.6 / +6.9
Utilization                     53.6%               52.9%               79.3%               79.5%
==============================  ==================  ==================  ==================  ==================

The four partitions save 585 um2 and 7,092 hold buffers between them. The
top's own cell area rose by 240 um2 although it lost 1,699 hold buffers,
because setup repair rebuffered the spine's long nets differently, as it
did in every top variant tried. The partition with leaf order passed
sign-off's slack, clocks and electrical checks (``--only``, +11.1 / +7.3 ps,
port skew 40.0 ps) and the own scan shift check. A top built on the layout
tool's extraction with leaf order at both levels passed the same checks
(+30.0 / +5.3 ps) and the own scan shift through all 48 chains. The top
built here, on the extraction of record, passed sign-off's slack and clocks
checks (``--only``, 19 minutes)::

    PASS  slack        36 of 36 items passed, 484 s
    PASS  clocks       16 of 16 items passed, 1138 s
    figures: period_ns=0.88889 setup_slack_ns=0.023399 hold_slack_ns=0.006884

Its port skew is 31.9 ps and its worst register clock slew 23.3 ps. Neither
level has had a whole run with leaf order, so the flow keeps the location
order by default. With ``SCAN_ORDER=location`` the flow files of 5763d85
rebuilt the release's layouts exactly (the same DEF at both levels, the
same SPEF apart from its date).

Depth of the lane and alignment FIFOs
-------------------------------------

A directed case found that both FIFOs overflow at settings that the
interface allows. At 1 q element pitch, neighbouring lanes' delays differ
by about 4 q, less than the 5.3 to 5.9 q by which the delay grows a sample,
so the straddle band moves across the lanes by about one lane a sample. Some
lane then straddles all its pairs on 7 or 8 consecutive samples and stays up
to 67 cycles behind the step issue, and the throttle lets the other lanes
and partitions run the full two samples ahead. The cycle model fills both
FIFOs to 13 to 16 entries at many legal settings (16 at 19 and 20 degrees,
lines 5,800 to 9,900 q west of the array), and never to 17. On the current
RTL the case ends with ERRORS[5] and ERRORS[6] set, 39 beam values wrong and
an acquisition that never completes.

Deepening both FIFOs to 16 entries passed all twelve testbench runs with the
case folded into the straddle run, coverage and mutants. It adds 768 flops
to each partition, whose eight chains would then hold about 1,043 flops
against the limit of 1,000. A throttle that waits for line 3 of sample
k - 2 would keep 12 entries, but it slowed the catch-up after a late first
step by up to 319 cycles over 64 samples in the model. Neither change is in
this release, and the weakness is listed.

Not run
-------

* No whole sign-off run with leaf-ordered chains, and no own checks on
  them other than the scan shift.
* No layout or sign-off of the 16-entry FIFOs.
* ``runs/signoff.csv`` keeps run 009's figures. No run was made with
  ``--record``. The record check of both whole runs and both release runs
  passed, so this run's figures lie within 2% of it.
