Deeper FIFOs, the pass queue and the fast-corner port hold stage
=================================================================

Run: both levels built from the RTL and flow files of commit a2f4429, in one
build folder, stage by stage with the make targets that ``make signoff``
calls, and each level signed off whole with ``--record``: the partition
first, and the top beside the partition's second run, once the top's layout
was final. The own checks followed.

Cause and fix
-------------

The RTL changed in four places. The lane and alignment FIFOs overflowed at
legal settings when the straddle band swept across neighbouring lanes, so
both now hold 16 entries, the bound that the step throttle gives. The
partition had no room for the 768 flops on its eight chains of at most 1,000
flops, so the lanes' three-cycle latency pad (480 flops) moved to a single
28-bit stream after the beam adder in the spine; every ``beam_`` cycle stays
as it was. After a dropped partial sum the block hung in its drain and every
later sum of the partition mixed two lines, so each time zero now empties the
FIFOs and restarts the line count, and a drain ends after 1,024 cycles at
most. The lanes kept tau in 18 bits and read bit 17 as its sign, while the
register limits let it reach 163,837 q, so they now carry tau + 2^15, which
fits the same 18 bits for every legal value. The pixel engine dropped a
second pass request while no pass ran, let a waiting pass take a later
band's grid, fell one grid behind after an aborted ``tx_last`` acquisition
and checked only one parity for overruns, so it now holds two requests,
keeps each band's grid in one of three slots until the band's last pass
ends, closes a band only when its ``tx_last`` acquisition completes, and
checks every parity that a pass reads against the deepest write since that
parity's last completed acquisition.

The flow wrote ``-min 10`` on every output of the layout's constraints,
which loosened output hold by 10 ps instead of keeping 10 ps in hand; it
now writes ``-min -10`` on outputs as on inputs.

On the first layout of the new RTL the top's timing of record read hold
-10.6 ps at the fast corner on six input ends, while the flow had read
them at +8.0 ps::

    Startpoint: col_ready (input port clocked by clk)
    Endpoint: u_col_out.queue_count[0]$_SDFFE_PP0P_
                        302.35  302.35   clock network delay (propagated)
                        362.66  362.66   clock network delay (propagated)
                                -10.63   slack (VIOLATED)

The flow's sessions hold both corners, where the port budgets count from a
register that lies near the mean at both, and sign-off's fast-corner session
counts from another one. A port hold margin of 25 ps instead of 10 ps made
the top read hold +6.5 ps but setup -9.3 ps, because the repair padded the
``col_ready`` paths that its setup-critical ends share. The margin went back
to 10 ps, and a new stage after the ECO (``flow/hylia_bf/port_hold.tcl``)
reads the layout at the fast corner alone with the committed constraints and
puts a buffer at the pin of each input end under 5 ps::

    port hold: 21 input ends under 5.0 ps at the fast corner
    port hold: u_col_out.queue_count[0]$_SDFFE_PP0P_/D at -7.69 ps
    port hold: round 1, 21 buffers in all, 1 ends still under 5.0 ps
    port hold: round 2, 22 buffers in all, 0 ends still under 5.0 ps

The timing of record then read setup +28.6 ps and hold +2.8 ps at the top.

The partition's first whole run failed gate-level simulation of the
straddle run from random and all-ones starts, on the new stand-alone
partition test: its counters ran from time 0 and took a window error pulse
from before the reset as one after the new time zero. The counters now start
with the test, and the partition's second whole run passed.

Sign-off
--------

The partition's first whole run, on the bench before commit a2f4429, and
its second; the top's first whole run beside the partition's second, and the
top's second::

    SIGNOFF FAIL bf_part (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL hylia_bf (not signed off): 26 passed; failed: power, ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS hylia_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first run read the partition's report while the partition's second
run had emptied its folder::

    error run macro.report: there is no file build/signoff/bf_part_full/report.json

Its other 26 checks passed. The top's second run started after the
partition's had ended. Lines of the passing runs::

    port_skew/func/SS/clk | 0.041677 ns (at most 0.044444), g_lane[2].u_lane.win_wslot[2]$_DFFE_PP_/CLK at 0.3069, mean 0.2652; 0 of 206 port registers over
    hold/func/FF | 0.002569 ns (at least 0), col_ready to u_col_out.col_valid$_SDFFE_PP0P_/D
    port_skew/func/SS/clk | 0.037123 ns (at most 0.044444), u_ahb_core.tab_wdata[11]$_DFFE_PP_/CLK at 0.5745, mean 0.6116; 0 of 577 port registers over
    mutants all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    note: the runs took 103 s in all; over 40 s makes gatesim and mutants slow

The first two lines are the partition's port skew and the top's hold, the
next two the top's port skew and mutants, and the last the partition's
bench. ``runs/signoff.csv`` holds the figures that the passing runs wrote.
The timing of record reads +11.3 / +7.5 ps in the partition and +28.6 /
+2.8 ps at the top, within 0.3 ps of sign-off. ``make own-checks`` passed
all twelve own checks after the top's second run (``own-checks: all 12
checks pass``); after the first it had failed only the top's IR share, which
reads the top's report. ``make own-checks-bad`` passed, each check failing
on its bad input.

Before and after
----------------

Sign-off's whole runs of run 013 and run 014; hold buffers and cells are the
flow's counts, slacks in ps, setup at the slow corner and hold at the fast
one:

======================  ===============  ===============  ===============  ===============
Figure                  Partition, 013   Partition, 014   Top, 013         Top, 014
======================  ===============  ===============  ===============  ===============
Sign-off                PASS, 28         PASS, 28         PASS, 29         PASS, 29
Setup WNS / TNS         +10.8 / 0        +11.6 / 0        +39.5 / 0        +28.6 / 0
Hold WNS                +7.4             +7.5             +6.5             +2.6
Hold buffers            970              702              1,441            1,236
Cells (flow)            51,400           51,028           71,139           74,999
Cell area (um2)         7,140.5          7,205.1          8,299.5          8,832.7
Registers               7,574            7,846            -                10,935
Power (mW)              27.89            26.62            234.76           230.75
Drop, VDD / VSS         0.16% / 0.11%    0.13% / 0.13%    1.25% / 1.17%    1.11% / 1.02%
Port skew (ps)          31.1             41.7             28.6             37.1
Worst clock slew (ps)   23.2             25.0             23.0             23.5
Wire (um)               270,370          267,537          611,982          626,305
Mutants caught          27 of 30         27 of 30         29 of 30         30 of 30
======================  ===============  ===============  ===============  ===============

The partition's port skew rose from 31.1 to 41.7 ps of the 44.4 ps allowed
(the latest port register is a lane's window write slot), and the top's hold
margin fell from 6.5 to 2.6 ps, at ``col_ready``. The top's 22 port hold
buffers are not in its hold buffer count.

Not run
-------

* The release runs (``--release``), the hand-off, ``make hold-classes`` and
  ``make hylia_bf-ir-shifts`` on these layouts.
* ``make signoff`` as one command from an empty build folder: the stages ran
  from the same make targets in one folder, with stages whose inputs had not
  changed kept, and the top's sign-off ran beside the partition's second run.
* Nothing was tried against the top's port class of hold buffers.
