Plain repairs, tree placement and the timing of record
========================================================

Run: ``make bf_part-timing``, the partition's whole sign-off, ``make
hylia_bf-place``, ``make hylia_bf-timing`` and the top's whole sign-off, all
with ``--record``, on the flow files of commit f2d94c2 and the RTL of
commit 3f03abe, whose lane holds a clamped start entry (test case
``clamped``). Run 008's layouts were read again by the new timing of record
before anything changed. Nine trial layouts led to the fix. Only the last is
built by the committed files, and the others are described here with the
readings that decided them.

The flow's reports against sign-off
-----------------------------------

Run 008's top report read setup -124.4 ps and hold -6.1 ps, where sign-off
read +4.0 and +4.3 ps. The final stage kept the layout tool's aim at
sign-off, whose default factors (a share of 1.04 on late data, coupling 2)
read far more pessimistically than sign-off's plain tables. Two further
differences came out of reading the same layouts in probe sessions:

* with both corners loaded in one session, the port budgets refer to another
  register than in sign-off's sessions of one corner, and the top's worst
  port path read 8.8 ps against 2.3 ps in a session of the slow corner alone;
* the layout tool's extraction gives the partition 8.6% more wire
  capacitance than sign-off's (47.9 against 44.1 pF). Timed on sign-off's
  parasitics, the partition read +76.6 ps, 1.5 ps from sign-off.

Each level's timing of record now comes from one session a corner and a mode
(``flow/lib/stage_timing.tcl``, ``make LEVEL-timing``), plainly, with the
mode's own constraints and the final stage's extraction. On run 008's
layouts:

=============  ===================  ===================  =============
Level          Timing of record     Sign-off (run 008)   Difference
=============  ===================  ===================  =============
partition      +71.6 / +10.3 ps     +78.1 / +10.2 ps     6.5 / 0.1 ps
top            +2.3 / +4.5 ps       +4.0 / +4.3 ps       1.7 / 0.2 ps
=============  ===================  ===================  =============

The figures are setup at the slow corner and hold at the fast corner. The
partition's setup differs by more than 5 ps because of the extraction. On
this run's layouts the differences are in the last section.

Hold buffers by class
---------------------

``make hold-classes`` sorts each layout's hold buffers by the paths they
serve and reads each class's hold without them on estimated wires. On run
008's layouts:

==============  ===============  ============  ===============  =============
Class           Partition (008)  Top (008)     Partition (009)  Top (009)
==============  ===============  ============  ===============  =============
SRAM inputs     3,393            1,298         145              115
partition port  500              1,650         277              49
top port        -                1,054         -                850
scan paths      2,947            3,885         2,133            1,633
crossings       0                0             0                0
others          792              4,541         529              528
all             7,632            12,428        3,084            3,175
==============  ===============  ============  ===============  =============

Read plainly, most of them had nothing to mend. Without its buffers, only
65 of the partition's 231 port endpoints and 33 of its 714 register file
endpoints missed hold, and at the top 1 of 579 partition port endpoints and
10 of 538 SRAM endpoints. With the aim the same readings gave 188, 618, 483
and 161 misses. The repairs had been sized by the aim's pessimism. They now
read plainly from the clock tree on and keep 10 ps of setup and 5 ps of hold
(``flow/lib/settings.tcl``).

The partition's register files were hung on the tree up to 20 ps after the
register mean, and 15 of their 32 clock pins came at or after the flops that
feed them, whose every input asks for 50 ps of hold. They are now hung at
least 10 ps before the mean, where their inputs keep over 100 ps of setup.

The largest class left is the scan paths between flops, whose hold misses
come from skew between neighbouring flops of a chain on different leaves.
The chains are stitched by location before the tree exists, and no
reordering by leaf was tried.

Clock buffer piles
------------------

The spine's units stand in guide regions, and the legalizer keeps a cell out
of a region unless it belongs to the region's group. The tree builder's
buffers belong to none, so they stood at the regions' edges: 80 in one 5 um
square under the beam row's south edge, and more along the centre band and
the north strip. Making the regions only suggested while the tree was built
changed nothing, because the tree builder keeps its cells clear of them
itself. Every leaf buffer, and every buffer behind a clock gate, is now
placed at the centre of its loads and joins the region it stands in, while
the main tree above the leaves stays as balanced. The busiest 5 um square
of the final top holds 16 tree buffers.

The same rule had pushed the top's port buffers out of the south region, up
to 60 um from their pins, where repair hung chains of up to ten long-wire
buffers on the sample inputs (trial 5 below). A port buffer now moves onto
the edge of a region within 5 um of its port and joins it.

Trials
------

Each row is one trial layout. Slack is the timing of record, setup at the
slow corner and hold at the fast corner, unless sign-off is named.

====  ==================================================  ====================  ====================
No.   Change                                              Partition             Top
====  ==================================================  ====================  ====================
1     plain repairs with margins of 10 and 5 ps, leaf     +10.0 / +2.3 ps,      +24.7 / +2.5 ps,
      buffers placed among their loads (RTL c02c8e3)      2,539 hold buffers    3,357 hold buffers
2     RTL 3f03abe, partition hold margin 8 ps             +10.0 / +9.5 ps       -
3     hold margin 5 ps, port hold margin 6 ps             +10.0 / +7.5 ps,      +15.8 / +5.6 ps, 41
                                                          50.6% full            tree buffers in one
                                                                                5 um square
4     gated branches placed at every depth                -                     +7.0 / +6.3 ps
5     partition core for 1.11 times the synthesized       +10.0 / +7.4 ps;      -11.3 / +0.7 ps
      cells, so a smaller die                             sign-off: 37 pins
                                                          over 320 ps, two
                                                          outputs unbuffered
6     port buffers join the south guide                   -                     +0.9 / +3.1 ps
7     top setup margin 15 ps, ECO repairs under the       -                     +3.7 / +3.2 ps
      full margin
8     port margins of the top alone (15 ps setup, 10 ps   +10.0 / +7.6 ps;      +16.1 / +8.1 ps
      hold), output ports buffered, slews under 270 ps    sign-off: 12 pins
                                                          over 320 ps
9     slews repaired with scan_en free after the tree     +10.0 / +7.6 ps;      -492.6 / +5.3 ps
      and on the global routes                            sign-off +11.8 /
                                                          +7.6 ps (this run)
10    no slew repair on the top's global routes           -                     +20.3 / +5.0 ps;
                                                                                sign-off +26.5 /
                                                                                +2.7 ps (this run)
====  ==================================================  ====================  ====================

Trial 1 missed hold on ports: the partition's rst_n and the top's
smp_data[10] read 5.4 and 3.8 ps worse in the timing of record than in the
ECO, whose two-corner session refers the port budgets to another register.
Trial 2's margin covered that but padded every path. Trial 3 gave the ports
a margin of their own in the flow's copy of the constraints, but make kept
the partition's copy from before the change, so only the top took it. At the
top, tree buffers behind the table gates' second level still piled up,
because the pattern took only the first level (trial 4 mends it). The
partition was 50.6% full, under the own check's 51%, because plain repairs
grew its cells 1.10 times after synthesis against 1.20 under the aim.

Trial 5's smaller die moved the south band, and the legalizer pushed the
top's port buffers, which join no group, out of the south guide, up to 60 um
from their pins. Repair hung chains of up to ten long-wire buffers on the
sample inputs. Trial 7 showed the second cause of the port differences: in
the ECO's two-corner session the col_ready paths read 13 ps better than in
the timing of record (+16.7 against +3.7 ps) and the scan outputs 9 ps
better in hold. Trial 8 keeps 15 ps of setup and 10 ps of hold in hand on
the top's ports alone, which the timing of record then confirmed.

Sign-off failed trials 5 and 8 on slew. In trial 5 one BUFx2 drove 26
inverters at 361 ps, which the layout tool read within its limit, and two
scan outputs had lost the hold buffers that had stood before their ports.
Trial 8's 12 pins were on the scan enable's tree, which setup repair had
rebuilt with scan_en held low, where it sees no slew. The clock tree stage
now repairs slews with scan_en free, and the flow keeps slews under 270 ps.
Repeated on the top's global routes (trial 9), that repair read the spine's
long nets slow and put 4,016 buffers on 3,769 nets, so the top leaves it out.

Figures
-------

==========================================  ====================  ====================  ====================  ====================
Figure                                      Partition, run 006    Partition, this run   Top, run 008          Top, this run
==========================================  ====================  ====================  ====================  ====================
Setup slack, sign-off (ps)                  +78.1                 +11.8                 +4.0                  +26.5
Setup slack, timing of record (ps)          +71.6 (read later)    +10.0                 +2.3 (read later)     +20.3
Hold slack, sign-off (ps)                   +10.2                 +7.6                  +4.3                  +2.7
Hold slack, timing of record (ps)           +10.3 (read later)    +7.6                  +4.5 (read later)     +5.0
Setup TNS, sign-off (ps)                    0                     0                     0                     0
Hold buffers                                7,632                 3,084                 12,428                3,175
Cells, without fill (flow)                  -                     53,160                85,240                73,021
Cell area, sign-off (um2)                   7,714                 7,261                 9,441                 8,461
Power, sign-off (mW)                        28.05                 27.42                 236.28                232.91
Static drop, VDD                            0.12%                 0.12%                 2.30% (north strip)   1.38% (beam row)
Static drop, VSS                            0.12%                 0.14%                 2.40% (beam row)      1.24% (beam row)
Port skew, slow corner (ps, at most 44.4)   -                     40.5                  43.7                  29.8
Worst register clock slew, typical (ps)     -                     27.5                  54.1                  23.7
SLVT share of the level's own cells         21.4%                 6.4%                  13.8%                 9.5%
Outline (um)                                117.9 x 177.1         115.3 x 172.8         464.4 x 362.9         459.2 x 354.2
==========================================  ====================  ====================  ====================  ====================

The flat timing across both levels (``make own-flat-timing``) reads +7.2 ps
of setup at the slow corner and +5.0 ps of hold at the fast corner (run 008:
+37.7 and +4.0 ps).

The timing of record against sign-off on this run's layouts:

=============  ====================  ====================  ====================
Level          Timing of record      Sign-off              Difference
=============  ====================  ====================  ====================
partition      +10.0 / +7.6 ps       +11.8 / +7.6 ps       1.8 / 0.0 ps
top            +20.3 / +5.0 ps       +26.5 / +2.7 ps       6.2 / 2.3 ps
=============  ====================  ====================  ====================

At the top the setup differs by more than 5 ps. In the same session on
sign-off's own parasitics the timing of record reads +24.9 ps of setup and
+2.7 ps of hold, within 1.6 ps of sign-off, so the difference is the layout
tool's extraction, which gives more wire capacitance than sign-off's. It
errs on the safe side for setup and by 2.3 ps on the unsafe side for hold.

The top's static drop with the bump arrays moved by half their pitch
(``make hylia_bf-ir-shifts``, each ``--only ir`` on its own configuration
under ``build/``):

==================  ====================  ====================
Bump arrays         Drop on VDD           Drop on VSS
==================  ====================  ====================
as committed        1.38%                 1.24%
moved 25 um east    1.30%                 1.29%
moved 25 um north   1.51%                 1.29%
==================  ====================  ====================

In each the worst spot is the main tree's buffer clkbuf_6_2__f_clk at
(202.2, 57.0), under the beam row's south edge, which the tree builder
placed there and the leaf placement does not move. The same analysis on run
008's layout with the arrays moved 25 um east read 2.19% on VDD and 2.49% on
VSS at the piles of run 008.

Sign-off
--------

Both whole runs were made with ``--record``, the partition's first, and
passed every check that applies::

    PASS  slack        36 of 36 items passed, 966 s
    PASS  clocks       10 of 10 items passed, 1469 s
    PASS  ir           2 of 2 items passed, 1699 s
    PASS  mutants      2 of 2 items passed, 3040 s
    SIGNOFF PASS bf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed, 1094 s
    PASS  clocks       16 of 16 items passed, 2100 s
    PASS  ir           2 of 2 items passed, 2433 s
    PASS  mutants      2 of 2 items passed, 5336 s
    PASS  drc          3 of 3 items passed, 6041 s
    SIGNOFF PASS hylia_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst drop is at clkbuf_6_2__f_clk (202.2, 57.0) on both rails.
Its port registers of ``clk`` lie at most 29.8 ps from their mean (limit
44.4 ps) and the worst register clock pin sees 23.7 ps at the typical
corner. Mutants caught 29 of 30 at the top (the not-yet-written boundary
survives) and 27 of 30 in the partition. The DRC deck ran on 332 of the top's
1,656 windows. The own checks (``make own-checks``) read flat timing at
+7.2 ps setup and +5.0 ps hold, SLVT at 6.4% in the partition and 9.5% among
the top's own cells, and pass scan shift through every chain of both levels.
A rebuild of the partition from the committed flow files in a separate build
folder gave a bit-identical DEF.

Not checked
-----------

The SRAMs and the partition's register files have no layout and stay black
boxes in the GDS. The top's hold margin at sign-off is 2.7 ps, on a scan
path between two sine table registers, and the flow reads it 2.3 ps better
than sign-off because of its extraction. The partition's whole run was made
before the last two test-data commits of the straddle case (bb2b1be and
c2fb612), which change no design file; the top's run includes them.

``make handoff`` on these layouts wrote every view and read back both levels'
views, but its flat timing read-back with the stand-alone SDC failed::

    flat_timing fast func: fast  func  hold  WNS      -0.8 ps  TNS        -0.8 ps
    handoff: flat timing FAILED: fast/func fast/shift

The worst path ends at ``scan_out[8]``. The stand-alone SDC refers each port
budget to one register for every corner, where sign-off takes the register
nearest the mean at each corner and reads +2.7 ps at its worst.
