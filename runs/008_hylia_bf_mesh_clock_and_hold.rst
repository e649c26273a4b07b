Top supply mesh, clock leaves and hold buffers
==============================================

Run: ``make bf_part-final`` and ``make bf_part-signoff`` on a fresh machine,
then ``make hylia_bf-place`` and ``make hylia_bf-final`` on the flow files of
commit bf37791, and the top's whole sign-off with ``--record`` on the
configuration of commit 84bd409. The partition is the layout of run 006,
rebuilt from the committed files, and its whole run again says SIGNOFF PASS
with the same figures (setup +78.1 ps, hold +10.2 ps).

Run 007 left three misses at the top: static IR drop (3.27% on VDD, 3.93% on
VSS), the clock slew of one leaf (61.9 ps against 60 ps) and the record of
its figures. Four trial layouts led to the fix. Only the last one is built by
the committed files. The first three are described here with the sign-off
lines that decided them, from ``signoff run ... --only slack,ir,clocks``.

Supply mesh and bumps
---------------------

The top's drop came from its M8 and M9 mesh, whose straps the deck allows no
wider than 2 um, and from bump rows that ended 55 to 80 um short of the grown
die's north edge. The mesh now has a 1.6 um strap of each rail every 12.5 um
on both layers, twice as many as before, and each rail's 50 um bump array
covers the whole die (``signoff/bumps.py`` prints the feed points).

Clock leaves
------------

A larger driver had taken the worst leaf only from 65.2 to 61.9 ps, so its
slew was in the wire. The ECO stage now gives each leaf over 56 ps at the
slow corner a copy of its buffer, fed from the same net, that drives the
farther half of its sinks. On the final layout it split 18 leaves::

    eco: clock net clknet_leaf_12_clk at 85.5 ps, 9 of its sinks moved to a copy of clkbuf_leaf_12_clk
    eco: 18 clock nets split

The first trial layout had the new mesh and the split leaves. Its clock check
passed, and the drop fell but still failed, at a pile of clock buffers::

    fail drop/VDD: 2.77 % (at most 2.5), 19.4 mV at clkbuf_leaf_168_clk (207.468, 180.09)
    fail drop/VSS: 3.1647 % (at most 2.5), 22.2 mV at clkbuf_5_9__f_clk (207.36, 180.9)
    figures: period_ns=0.88889 setup_slack_ns=0.002811 hold_slack_ns=0.011059

Clock buffer piles
------------------

The tree builder wants many of its buffers inside the SRAM rows, and where
the centre band is full they end on the nearest free rows. Forty leaf
buffers stood in 4 x 2 um at one row end beside the image row, fed from one
via stack per rail 3 um away, and 190 stood under the beam row's south edge.
The second trial placed every tree buffer with 12 free sites on both sides.
IR passed (1.86% on VDD, 2.30% on VSS), but the spread pushed port buffers
of the south band up to 70 um from their ports, and setup failed::

    fail setup/func/SS: -0.08248 ns (at least 0), col_ready to u_col_out.beats_held[2]$_SDFFE_PP0P_/D; 385 of 22781 endpoints miss, by 21.29 ns in all

The committed clock stage spreads only the tree buffers from the beam row's
top edge to the image row's top edge (334 of 741). A trial that also spread
the rest by 6 sites read -168 ps at the ECO stage and was stopped.

Hold buffers on the input paths
-------------------------------

The layout tool's aim at sign-off reads early edges at the input ports so
pessimistically that input paths carried up to seven hold buffers with 67 to
177 ps of hold slack left when read plainly, as sign-off reads them. The
``col_ready`` paths missed setup by 82 ps behind five of them. The ECO stage
now reads plainly. It takes back hold buffers on paths that miss setup while
30 ps of hold stays, repairs, and then takes back up to 24 more on paths
within 12 ps of setup while 60 ps of hold stays::

    eco: 16 hold buffers taken back within 0 ps of setup
    eco: 4 hold buffers taken back within 12 ps of setup
    eco: worst setup slack 12.54 ps
    eco: worst hold_0 slack 4.52 ps

With only the first pass, the third trial missed setup by 6.8 ps on
``smp_data[49]``, whose plain reading was 9 ps better than sign-off's, and
VSS dropped 2.73% under the beam row's south edge (VDD 2.46% at the north
strip's clock buffers).

Bump arrays
-----------

Each rail keeps a 50 um array over the whole die. The VSS rows now start at
17 um and the VDD rows at 42 um, which puts a VSS bump 4.5 um from the pile
under the beam row and a VDD row 8 um below the north strip's clock buffers.
On the final layout sign-off's slack, IR and clock checks passed::

    PASS  slack        36 of 36 items passed, 335 s
    figures: period_ns=0.88889 setup_slack_ns=0.003955 hold_slack_ns=0.004279

and the IR analysis read 2.30% on VDD and 2.40% on VSS.

Figures
-------

===========================================  ==============  ==============
Figure                                       Run 007         This run
===========================================  ==============  ==============
Die (um)                                     464.4 x 362.9   464.4 x 362.9
Cells, without fill (flow)                   88,574          85,240
Cell area (um2, flow)                        10,127          9,842
Hold buffers (flow)                          15,154          12,428
Setup, sign-off (ps)                         +30.1           +4.0
Hold, sign-off (ps)                          +9.7            +4.3
Static drop, VDD                             3.27%           2.30%
Static drop, VSS                             3.93%           2.40%
Worst register clock slew, typical (ps)      61.9            54.1
===========================================  ==============  ==============

Sign-off
--------

The whole run (``signoff run signoff/hylia_bf.toml --out
build/signoff/hylia_bf_full -j 4 --record``, after the partition's whole run
on the same machine) passed every check and wrote the top's figures to
``runs/signoff.csv``::

    PASS  clocks       16 of 16 items passed, 1118 s
    PASS  ir           2 of 2 items passed, 1438 s
    PASS  mutants      2 of 2 items passed, 2784 s
    PASS  drc          3 of 3 items passed, 3579 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=236.28 period_ns=0.88889 setup_slack_ns=0.003955 hold_slack_ns=0.004279
    SIGNOFF PASS hylia_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop peaks at 2.30% on VDD (clkbuf_leaf_498_clk, north strip) and 2.40%
on VSS (clkbuf_leaf_70_clk, under the beam row). The worst register clock
pin sees 54.1 ps at the typical corner, and the port registers of ``clk``
lie at most 43.7 ps from their mean against 44.4 ps. Mutants caught 29 of
30 (the not-yet-written boundary of a lane survives, as on the partition),
and 19 of 20 control mutants (a lane FIFO entry that only a 12-deep burst
reaches). The DRC deck ran on a sample of 348 of the die's 1,739 windows
and found no marker outside the 15 rules that stock blocks also break.

The own checks (``make own-checks``) on this layout read flat timing across
both levels at +37.7 ps setup (slow corner) and +4.0 ps hold (fast corner),
13.8% SLVT among the top's own cells, channels of 4.32 um, the top's IR
share from the report above, and scan shift through every chain of both
levels. All 12 own checks passed, and ``make own-checks-bad`` saw each fail
on its bad input.

Not checked
-----------

The SRAMs and the partitions' register files have no layout and stay black
boxes in the GDS. The margins are small: setup +4.0 ps, hold +4.3 ps, port
skew 0.7 ps and IR 0.1 points under the top's share. The IR margin rests on where the bump
arrays stand against two piles of clock buffers that any new tree moves.
The flow's own final report keeps the aim and reads setup -124.4 ps and
hold -6.1 ps on this layout.
