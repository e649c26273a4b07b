Top placed and routed around the larger partition
=================================================

Run: ``make hylia_bf-place`` and ``make hylia_bf-final`` on the flow files of
commit 9471c9c, around the partition of run 006, then ``make hylia_bf-signoff``.
The die grows from 449.7 x 341.3 um to 464.4 x 362.9 um with the partition,
and the channels stay 4.32 um.

Timing at the top
-----------------

The flow's own reading keeps the repairs' aim, and at the top it missed setup
where sign-off met it. After the ECO stage the flow read -25.9 ps of setup on
two input ports, ``col_ready`` and ``rst_n``, and -9.7 ps of hold on three
shift paths into ``u_pix_engine.issue_u``. Sign-off's timing and electrical
checks on that layout read setup +32.8 ps and hold +9.7 ps, and passed::

    PASS  electrical   13 of 13 items passed, 685 s
    figures: period_ns=0.88889 setup_slack_ns=0.032806 hold_slack_ns=0.009732

The input paths are long because the registers behind them are clocked 58 to
78 ps before the register mean that the port budgets count from, and the
input budgets of the specification take 355 and 400 ps of the period.

Clock slew
----------

The same early run failed the clock check on one leaf of the core tree::

    fail slew/func/TT: 65.244 ps (at most 60), u_start_calc.u_root.pending_bits[18]$_DFF_P_/CLK; 22 of 10271 pins over

The leaf's BUFx12 drives 22 registers spread over the south band. Read at the
typical corner on the flow's extraction it came to 61.0 ps, and 70.4 ps at
the slow corner. The ECO stage now gives every clock net whose registers see
more than 58 ps at the slow corner the next larger buffer, and routes the
touched nets again before its timing repair. On this layout that strengthened
11 leaves::

    eco: clock net clknet_leaf_46_clk at 69.7 ps, clkbuf_leaf_46_clk now BUFx16f_ASAP7_75t_R
    eco: 11 clock drivers strengthened

Flat timing
-----------

The own flat timing check (``make own-flat-timing``) read both routed
netlists with the flow's SPEF of the top and of the partition at each of
its four places, one corner and mode a session::

    slow  func  setup WNS      59.2 ps  TNS         0.0 ps
    fast  func  hold  WNS       3.8 ps  TNS         0.0 ps

Figures
-------

===========================================  ==============  ==============
Figure                                       Run 004         This run
===========================================  ==============  ==============
Die (um)                                     449.7 x 341.3   464.4 x 362.9
Cells, without fill (flow)                   81,168          88,574
Cell area (um2, flow)                        9,615           10,127
Hold buffers (flow)                          10,883          15,154
Setup, slow corner, flow reading (ps)        -               -35.2
Setup, sign-off (ps)                         not run whole   +30.1
Hold, sign-off (ps)                          +6.6            +9.7
SLVT share of the top's own cells            -               13.0%
Channels between partitions (um)             4.32            4.32
===========================================  ==============  ==============

Sign-off
--------

The whole run (``signoff run signoff/hylia_bf.toml --out
build/signoff/hylia_bf_full -j 4``, beside the partition's second run)
passed 27 checks, among them slack, electrical, LVS on the corrected merge,
equivalence and rtl, gate-level simulation, coverage, mutants (29 of 30, the
same survivors as on the partition's boundary check and a lane FIFO entry)
and power, and failed IR and clocks::

    FAIL  ir           0 of 2 items passed, 2496 s
            fail drop/VDD: 3.268 % (at most 2.5), 22.9 mV at clkbuf_leaf_498_clk (256.932, 349.65)
            fail drop/VSS: 3.9261 % (at most 2.5), 27.5 mV at clkbuf_leaf_175_clk (207.468, 180.36)
    FAIL  clocks       14 of 16 items passed, 2940 s
            fail slew/func/TT: 61.861 ps (at most 60), u_start_calc.u_root.pending_bits[18]$_DFF_P_/CLK; 20 of 10271 pins over

The DRC deck on the merged GDS passed after 114 minutes, on a sample of 348
of the die's 1,739 windows (197,715 markers of 15 rules that stock blocks also
break are not judged), and the levels check found the partition's whole run passed
on the same GDS and RTL. The record check had no row for the top yet, since
this run was made without ``--record``::

    PASS  drc          3 of 3 items passed, 6848 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=236.08 period_ns=0.88889 setup_slack_ns=0.030076 hold_slack_ns=0.009732
    SIGNOFF FAIL hylia_bf (not signed off): 27 passed; failed: ir, clocks, record; not applicable: frozen, antenna, rebuilt, faults

A first run on the same layout had failed equivalence and rtl on the 32
partition scan inputs, which the RTL ties low and the layout stitches to the
spine's chain segments. A partition leaves them unread with ``scan_en`` low,
which its own equivalence proves, so the top's functional comparison now
holds them at the RTL's value.

IR drop
-------

The drop by 50 x 40 um tile peaks over the spine's two SRAM rows and the
centre band (22 to 28 mV), with 9 to 12 mV elsewhere on VSS. The bump array
was drawn for the smaller die and its rows end 80 um (VDD) and 55 um (VSS)
short of the north edge, where the VDD peak lies. The top's grid has 1.6 um
straps on M8 and M9 every 25 um and 0.544 um straps on M7 every 10.8 um.
Bumps over the whole die and a denser grid over the bank rows have not been
built.

Clock slew
----------

The larger driver took the leaf from 65.2 to 61.9 ps, so most of its slew is
in the leaf's wire across the south band. The leaf needs splitting, which has
not been built.

Not checked
-----------

The SRAMs and the partitions' register files have no layout and stay black
boxes in the GDS. The flow's own timing of the top keeps the repairs' aim and
reads setup -35.2 ps and hold -1.1 ps where sign-off reads +30.1 and +9.7 ps.
