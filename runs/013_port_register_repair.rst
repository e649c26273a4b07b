Hold repaired to its margin, with the early port register delayed
=================================================================

Run: both levels built by the flow files of commit ea79e47 (hold repaired to
its 8 ps margin alone, the partition's ports given the top's 10 ps port hold
margin, and the top's ECO stage delaying a port register that is clocked too
early, the registers at the scan ports among them). The runs below were made
on an earlier build machine, from flow files whose content equals that of
commit ea79e47; the commits made there did not land, and their changes were
committed again as 7af6ad9, 54c6f26 and ea79e47. The layouts were first
built in a trial worktree, from run 012's files with the ECO repair added,
where both levels were signed off whole with ``--record`` and the partition
also had its release run. A fresh clone of the first version of the ECO
stage, whose list left out the registers at the scan ports, then rebuilt
both levels in an empty build folder to the same DEF, netlist and SPEF and
the same GDS apart from its date stamps. In that clone the partition had its
whole run and its release run again, on its own GDS, and the top its
release run; the clone also read the timing of record, the own checks, the
hold classes, the drop with the moved bump arrays and the hand-off. The
stage's list then took the registers at the scan ports, as below; a clone of
that version, in a copy of the first clone's build folder, ran the top's ECO
stage and the stages after it again, and wrote the same ECO database, DEF,
netlist and SPEF and the same GDS apart from its date stamps. ``make
signoff`` at commit ea79e47 builds these layouts. The RTL is that of commit
3f03abe.

Cause and fix
-------------

Run 012 held every hold repair to the flow's 8 ps margin and took the hold
buffers from 1,356 to 970 in the partition and from 2,434 to 1,441 at the
top, but the top's whole run failed the clocks check: the register that
samples ``rst_n`` (``u_core_reset.rst_core``) was clocked 48.5 ps before the
mean register arrival at the slow corner, against the 44.4 ps that a
register on a port path may lie from it. The partition's new views had
changed the top's synthesis, placement and tree, and no stage of the flow
read the port registers' arrivals.

The tree stage is too early to repair that: on placement estimates the same
register read -23.5 ps there. The top's ECO stage now reads the port
registers of ``clk`` on the extracted routes, after the clock nets are
split, and puts a BUFx2 on the clock pin of each that is more than 38 ps
before the mean at the slow corner. The changed nets are routed again and
extracted before the ECO's timing repair. The port registers are the
endpoints of the inputs and the startpoints of the outputs. The first
version of the stage left the scan ports out and found 484 registers of
``clk``, where sign-off's clocks check counts 556. A session on the final
layout that read the same fanout and fanin with the scan inputs and outputs
taken, and ``scan_en`` left out, found exactly sign-off's 556 of ``clk`` and
87 of ``hclk``, so the stage takes them. On these layouts the stage
then reports::

    eco: 556 port registers, earliest u_core_reset.rst_core$_DFF_P_ at -45.6 ps, latest u_start_calc.u_mult.part_mid[23]$_DFF_P_ at +26.2 ps from the mean at the slow corner
    eco: 1 port registers delayed, earliest now u_col_out.queue3[19]$_DFFE_PP_ at -25.8 ps, latest u_start_calc.u_mult.part_mid[23]$_DFF_P_ at +26.1 ps

``scan_en`` is held constant in each mode, and the flow's constraints leave
it free, so its fanout (every flop) is left out of the list.

Sign-off
--------

In the trial worktree, the partition's whole run with ``--record``, its
release run and the top's whole run with ``--record``::

    SIGNOFF PASS bf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hylia_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    port_skew/func/SS/clk pass 0.02855 ns (at most 0.044444), u_start_calc.u_mult.part_mid[23]$_DFF_P_/CLK at 0.6164, mean 0.5878; 0 of 556 port registers over

In the fresh clone, the partition's release run, its whole run (its record
check within 2% of the figures above) and the top's release run::

    SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hylia_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    levels bf_part pass build/signoff/bf_part_full/report.json says PASS
    record power_mw pass 234.76, recorded as 234.76 (within 4.7)

The top's release run was first started in the clone beside a copy of the
trial's partition run, and failed two checks::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bf_part: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 123.2, recorded as 234.76 (within 4.7)

The trial's partition run had judged the trial's GDS, which differs from the
clone's in its date stamps, so sign-off did not take the partition as
signed off and counted none of its power (234.76 - 4 x 27.89 = 123.2 mW).
The partition's whole run was then made in the clone on its own GDS, and the
top's release run started again after it. Every other check of the failed
run passed.

``runs/signoff.csv`` holds the figures that the two whole runs wrote. The
timing of record reads +10.6 / +7.3 ps in the partition and +41.1 / +6.5 ps
at the top, within 0.2 ps and 1.6 ps of sign-off.

Before and after
----------------

Sign-off's whole runs of run 012L (the layouts that the flow built until
now), of run 012 (hold to its margin, top failed) and of run 013. Hold
buffers and cells are the flow's counts on the same layouts; slacks in ps,
setup at the slow corner and hold at the fast one; the drop is the worst
static drop of each rail with its place:

======================  ===============  ===============  ===============  ===============  ===============
Figure                  Partition, 012L  Partition, 013   Top, 012L        Top, 012         Top, 013
======================  ===============  ===============  ===============  ===============  ===============
Sign-off                PASS, 28         PASS, 28         PASS, 29         FAIL, 28 of 29   PASS, 29
Setup WNS / TNS         +11.9 / 0        +10.8 / 0        +21.4 / 0        +41.2 / 0        +39.5 / 0
Hold WNS                +7.1             +7.4             +7.5             +6.6             +6.5
Hold buffers            1,356            970              2,434            1,441            1,441
Cells (flow)            51,392           51,400           72,705           71,138           71,139
Cell area (um2)         7,107.6          7,140.5          8,528.3          8,299.4          8,299.5
Power (mW)              27.41            27.89            232.92           234.76           234.76
Drop, VDD               0.120%, (1)      0.158%, (2)      1.286%, (4)      1.253%, (6)      1.253%, (6)
Drop, VSS               0.144%, (3)      0.114%, (1)      1.236%, (5)      1.167%, (7)      1.167%, (7)
Port skew (ps)          39.7             31.1             30.2             48.5             28.6
Worst clock slew (ps)   27.1             23.2             23.7             23.0             23.0
Wire (um)               263,462          270,370          651,174          611,975          611,982
Mutants caught          27 of 30         27 of 30         29 of 30         29 of 30         29 of 30
======================  ===============  ===============  ===============  ===============  ===============

Places of the worst drop: (1) a lane's delay memory,
``g_lane[6].u_lane.u_delay`` at (29.0, 31.6) in 012L and
``g_lane[5].u_lane.u_delay`` at (29.0, 52.8) in 013; (2)
``clkbuf_2_0__f_clk`` at (85.3, 119.1); (3) ``clkbuf_leaf_2_clk`` at (79.4,
105.3); (4) ``clkbuf_6_4__f_clk`` at (202.5, 58.1); (5) ``rebuffer712`` in
the north strip, at (201.8, 340.7); (6) ``clkbuf_3_3__f_clk`` at (201.6,
87.8); (7) ``sram_clock24689`` at (201.6, 337.5). The partition of run 013
is that of run 012, and the top differs from run 012's by the one delay
buffer and its routes.

Against run 012L, the partition carries 386 fewer hold buffers and the top
993 fewer, and the top's cell area is 2.7% smaller; the top's setup slack
rose from +21.4 to +39.5 ps, since the top's hold buffers no longer load
paths that setup needs. The partition's power rose by 1.7% and its wire by
2.6%, and its setup slack fell by 1.1 ps; the top's power rose by 1.84 mW
(0.8%), less than the 1.92 mW that its four partitions added. Port skew at
the top fell from 30.2 to 28.6 ps of the 44.4 ps allowed.

Hold buffers by class
---------------------

``make hold-classes`` on these layouts, with run 012L's counts beside them
(chains of hold buffers, each classed by its worst path; the slack is that
of the chain's worst path on the extracted parasitics, read with the flow's
constraints, whose port budgets carry the 10 ps port margin):

=================  ====================================  ====================================
Class              Partition: buffers, worst, median     Top: buffers, worst, median
=================  ====================================  ====================================
SRAM inputs        248 (012L 156), +23.3, +32.6          28 (012L 92), +15.8, +42.9
partition ports    484 (012L 293), +8.5, +13.8           0 (012L 173)
top ports          -                                     730 (012L 1,039), -6.6, +12.8
scan paths         110 (012L 173), +12.3, +20.5          192 (012L 469), +6.5, +22.0
crossings          0                                     0
others             128 (012L 734), +13.7, +28.3          491 (012L 661), +7.4, +27.8
total              970 (012L 1,356)                      1,441 (012L 2,434)
=================  ====================================  ====================================

The counts are run 012's, since the ECO's delay buffer is on a clock pin and
moved no hold buffer. The top's port class reads -6.6 ps at its worst here
because the flow's constraints give every input a minimum budget of -10 ps;
sign-off's constraints read the top's hold at +6.5 ps. The padding is gone
at its cause at both levels, and the scan class stays small. The largest
class left is the top's port class, 730 buffers on 201 chains, for the
reason that run 012's record gives: an input's minimum budget counts from a
reference register, and sign-off gives no credit for the clock path that the
reference and the port register share, so both carry the full 5% OCV derate
on about 590 ps of insertion delay at the slow corner. All 201 of its chains
start at an input (``smp_data``, ``scan_en``, the AHB-Lite inputs and the
others); without their buffers the estimate puts the median end at -57.8 ps
and the worst at -104.6 ps, and the worst setup slack on those ends is +49.2
ps. Clocking the input registers earlier would trade that setup slack for
hold: within the port window of 44.4 ps at the slow corner, which shrinks
with the insertion delay at the fast corner where hold is read, it would
leave most ends short of hold and the setup margin thin, so it was not
tried. The partition's port class grew from 293 to 484 buffers, because its
ports now carry the top's 10 ps port hold margin.

Static drop with the bump arrays moved
--------------------------------------

``make hylia_bf-ir-shifts`` on these layouts (three ``--only ir`` runs, each
SIGNOFF PARTIAL with its one check passing), against 2.5%, with run 012L's
beside them:

==============================  ===============================================  ===============================================
Bump arrays                     VDD                                              VSS
==============================  ===============================================  ===============================================
run 012L, as committed          1.286% at ``clkbuf_6_4__f_clk`` (202.5, 58.1)    1.236% at ``rebuffer712`` (201.8, 340.7)
run 012L, moved 25 um east      1.203% at ``clkbuf_6_4__f_clk`` (202.5, 58.1)    1.286% at ``clkbuf_6_2__f_clk`` (202.0, 57.2)
run 012L, moved 25 um north     1.407% at ``clkbuf_6_4__f_clk`` (202.5, 58.1)    1.281% at ``clkbuf_6_2__f_clk`` (202.0, 57.2)
run 013, as committed           1.246% at ``clkbuf_3_3__f_clk`` (201.6, 87.8)    1.160% at ``sram_clock24689`` (201.6, 337.5)
run 013, moved 25 um east       1.147% at ``clkbuf_6_10__f_clk`` (202.4, 171.5)  1.196% at ``clkbuf_3_3__f_clk`` (201.6, 87.5)
run 013, moved 25 um north      1.327% at ``clkbuf_3_3__f_clk`` (201.6, 87.8)    1.119% at ``clkbuf_leaf_34_clk`` (201.8, 64.3)
==============================  ===============================================  ===============================================

No shifted array fails. Each worst point is a clock buffer of the spine at
x = 201.6 to 202.4 um. The ``--only ir`` run with the arrays as committed
reads 1.246% and 1.160%, against 1.253% and 1.167% in the whole run of the
same layout, at the same places; the cause of the 0.007-point difference was
not traced.

Own checks and hand-off
-----------------------

``make own-checks`` on these layouts and the whole runs' reports::

    threshold: SLVT 6.2% of the cells (at most 32%)
    threshold: SLVT 7.5% of the cells (at most 32%)
    utilization: 53.0% of the core, target 54% +- 3 points
    slow  func  setup WNS      12.1 ps  TNS         0.0 ps
    fast  func  hold  WNS       6.5 ps  TNS         0.0 ps
    latency: 768 beam latencies checked against the step rule
    own-checks: all 12 checks pass

The flat timing's worst setup path lies inside each partition
(``g_lane[7].u_lane.wait_weight[5]`` to ``part_data[23]``), and its worst
hold path is the top's own (+6.5 ps). ``make own-checks-bad`` then saw every
check fail on its bad input. The own checks ran twice in the clone, beside
the trial's partition run and again after the clone's own, and passed both
times.

``make handoff`` then wrote every view from the final databases and read
each back (``all 44 views present and read back``), and its bad cases failed
on their three planted faults. It ran with ``TOP_SIGNOFF`` set to the top's
release run, since the top's whole run of record judged the trial's GDS,
which differs from the clone's in its date stamps, and the hand-off copies
only files that the named run judged.

Rebuilt on the current build machine
------------------------------------

The build machine of the runs above was replaced before their commits
landed. On its successor, ``make signoff SIGNOFF_JOBS=8`` ran as one command
in a fresh clone of commit ea79e47 with an empty build folder. It rebuilt
both levels to the same figures: the partition with 51,400 cells and 970
hold buffers, the top with 71,139 cells and 1,441 hold buffers, the ECO's
one delayed port register, and timing of record +10.6 / +7.3 ps and +41.1
/ +6.5 ps. The partition's whole run first failed only its record check
(wire 270,370 um against 263,462), because the clone's ``runs/signoff.csv``
still held run 012L's figures: that file changed in the record commit
after ea79e47. The clone then took that commit, whose files change no
stage's inputs, and ``make signoff`` ran again; every layout stage kept its
database. Its whole runs and own checks::

    SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hylia_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       17 of 17 items passed, 0 s
    own-checks: all 12 checks pass
    own-checks-bad: every check failed on its bad input
    signoff: both levels signed off and every own check passed

Every figure that the two runs report equals the figure recorded in
``runs/signoff.csv`` above (top: setup +39.5 ps, hold +6.5 ps, 8,299.5 um2,
234.76 mW; partition: +10.8 / +7.4 ps, 7,140.5 um2, 27.89 mW). The drop
with the moved bump arrays, the hold classes and the hand-off were not run
again on this machine.

Weaknesses
----------

The repair can only delay a register: one clocked more than 44.4 ps after
the mean would still fail sign-off, and the latest lies 28.6 ps after it in
sign-off's reading. The 38 ps guard leaves 6.4 ps for the difference between
the ECO's reading (both corners in one session, on the layout tool's
extraction) and sign-off's, which was 2.9 ps on the register that it
delayed (-45.6 against -48.5 ps). The port registers' arrivals still depend
on where the top's tree puts them, which the partition's views move (run
012).

Not run
-------

The top's whole run with ``--record`` was not run again in the clone; its
release run there, on the same layout, passed every check of the whole run
and compared each recorded figure within 2%. ``make signoff`` from an empty
build folder, as one command, ran only on the current build machine (above).
The timing of record and the hold classes were read on the
clone of the first version, whose layouts equal those of commit ea79e47.
