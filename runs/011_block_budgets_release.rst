Port budgets of the flat netlist and release 1.0 again
======================================================

Run: a fresh clone of commit 87014a8 with an empty build folder, where
``make signoff`` built both levels to GDS, read their timing of record, ran
the whole sign-off of each (the partition's beside the top's layout), the
own checks and their bad cases. ``signoff run signoff/bf_part.toml
--release`` and ``signoff run signoff/hylia_bf.toml --release`` ran on the
same layouts, each with its own ``--out``, and ``make handoff`` followed in
the same clone. The RTL is that of commit 3f03abe, and the flow files build
the layouts of run 010 bit for bit.

The flat netlist against the block's budgets
--------------------------------------------

Run 010 left the own flat timing check at -2.6 ps of hold at
``scan_out[8]``. The flat session read the committed constraints on the
flat netlist, so ``at_mean_arrival`` tied every ``clk`` budget to the register
nearest the mean arrival of all 40,477 ``clk`` registers, a register inside
``u_part_ne``. The top's sign-off sees each partition through its timing
views, takes the mean over the top's own registers and ties the same
budgets to a spine register. The two readings promised the SoC two
different interfaces for one block.

The block has one interface, the one that its sign-off and its views give.
The flat session now reads the top's constraints resolved at its own
corner on the top's routed layout with the partition's timing views, so each
budget names the same top register as the top's stand-alone SDC
(``u_smp_dist.part_ld_data[15]`` at the slow corner and
``u_pix_engine.grid_slot1[11]`` at the fast one, for ``clk``). The flat
hand-off SDC is that file, read at the same corner on the flat netlist. On
the layouts of this run the own check reads::

    slow  func  setup WNS      10.7 ps  TNS         0.0 ps
    slow  func  hold  WNS      20.2 ps  TNS         0.0 ps
    fast  func  hold  WNS       7.5 ps  TNS         0.0 ps
    fast  shift hold  WNS       7.5 ps  TNS         0.0 ps
    own-flat-timing: pass

The worst setup path lies inside ``u_part_se``
(``g_lane[2].u_lane.next_pair[0]`` to ``lookup_weight[0]``), 1.1 ps under the
partition's own sign-off. Hold equals the top's sign-off reading.

Release runs
------------

Each step's wall time, on the 15 cores of this machine with other runs
beside it:

==================================================  ============  =============================================
Step                                                Wall time     Result
==================================================  ============  =============================================
partition to GDS and its timing of record           9 min         +11.7 / +7.6 ps
partition's whole sign-off, beside the top layout   63 min        SIGNOFF PASS, 29 passed
top to GDS and its timing of record                 14 min        +23.5 / +7.5 ps
top's whole sign-off                                104 min       SIGNOFF PASS, 30 passed
own checks and their bad cases                      2 min         12 of 12 pass, every bad input fails
``make signoff`` in all                             2 h 59 min    both levels signed off, every own check passed
partition's release run                             91 min        SIGNOFF PASS, 29 passed
top's release run                                   135 min       SIGNOFF PASS, 30 passed
``make handoff``                                    22 min        all 44 views read back clean
==================================================  ============  =============================================

The partition's release run started when the partition's timing of record
had been read, beside its whole run and the top's layout. The top's release
run started when the partition's whole run ended, and at 11 minutes the
kernel's out-of-memory killer stopped it: four sign-off runs and a
testbench compile were running side by side, each sign-off run holding 6 to
8 GB. It was started again 7 minutes later, beside the top's whole run,
and judged the same layouts. The figures of both whole runs equal run
010's::

    figures: ... cell_area_um2=7260.9 wire_length_um=2.6117e+05 power_mw=27.418 period_ns=0.88889 setup_slack_ns=0.011802 hold_slack_ns=0.007621 ...
    SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=8532.7 wire_length_um=6.0521e+05 power_mw=232.84 period_ns=0.88889 setup_slack_ns=0.023965 hold_slack_ns=0.007484 ...
    SIGNOFF PASS hylia_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks read, among their lines::

    threshold: SLVT 6.4% of the cells (at most 32%)
    threshold: SLVT 6.2% of the cells (at most 32%)
    ir: drop/VDD: pass: 1.2359 % (at most 2.5), 8.65 mV at partition_clock23758 (203.472, 56.97)
    ir: drop/VSS: pass: 1.214 % (at most 2.5), 8.5 mV at sram_clock23788 (201.636, 340.74)
    latency: 768 beam latencies checked against the step rule
    own-checks: all 12 checks pass

The DRC deck ran on 44 of the partition's 216 windows and 332 of the top's
1,656, and the markers of the rules that stock blocks also break were not
judged. Mutants caught 27 of 30 in the partition and 29 of 30 at the top,
with the survivors of run 010.

``make handoff`` wrote every view and read each one back, and its bad
cases failed on their three planted faults. The manifest passes all 44
views. The flat SDC names the top's reference registers (for ``clk``
``u_smp_dist.part_ld_data[15]`` at the slow corner,
``u_pix_engine.grid_slot1[11]`` at the fast one and
``u_geom_tables.g_angle[6].u_tanp.value[10]`` at the typical one), and
OpenSTA's read-back of it reports the hold of the layout tool's flat timing
(+7.5 ps at the fast corner) and 2.8 ps more setup at the slow corner (+13.5
against +10.7 ps). The 307 drivers that its flat session leaves without
parasitics are the top's 127 and each partition copy's 45, which the read-back
of each level leaves too. The manifest of this commit still calls the flat
timing "the own check with the committed SDC", which a later commit
corrects.

The record check of every whole and release run passed against
``runs/signoff.csv`` as it stood (16 items on the partition, 17 at the top,
each within 2%). The file held run 009's figures of the top. A run of the top's
size, placement, routing, power, slack, constrained and exceptions checks
with ``--record`` (``--only``) on the release layouts renewed them, and the file now holds the release figures of both levels,
written by sign-off::

    hylia_bf,cell_area_um2,8532.65      (was 8461.15)
    hylia_bf,hold_slack_ns,0.007484     (was 0.002699)
    hylia_bf,power_mw,232.842           (was 232.909)
    hylia_bf,setup_slack_ns,0.023965    (was 0.026511)
    hylia_bf,wire_length_um,605209      (was 606089)

The layouts equal run 010's, so the pictures in ``runs/pictures`` stand.
The flow files of commit 0b35253, with the leaf order off, built both levels
again in an empty build folder and gave the same DEF at both levels and the
same timing of record.
Not run: the leaf-ordered top had no whole sign-off (see below), and
the throttle below had no layout or sign-off run.

Leaf-ordered scan chains, buffered before setup repair
------------------------------------------------------

Run 010's trial top with leaf-ordered chains spent 2.5% more cell area than
the release top. After the restitch its setup repair started from 177
violating endpoints and -176.6 ps at ``u_ahb_core.ack_data[21]/SI``, where
the release top started from 35. The new scan nets were still unbuffered,
and setup repair mended their long hops by sizing and rebuffering, and then
spent 2.47% of area on near misses. The tree stage now runs a slew and
length repair on the restitched nets before setup repair, in the leaf order
only. Both levels built again with ``SCAN_ORDER=leaf`` (commit 2245bd2),
read by the timing of record and ``make hold-classes``:

==============================  ==================  ==================  ==================  ==================
Figure                          Partition, release  Partition, leaf     Top, release        Top, leaf
==============================  ==================  ==================  ==================  ==================
Hold buffers                    3,084               1,356               4,168               2,434
of them on scan paths           2,133               173                 2,295               469
on top ports                    0                   0                   998                 1,039
Cells, without fill (flow)      53,160              51,392              74,037              72,705
Cell area, flow (um2)           7,333.0             7,179.6             8,928.1             8,923.7
Timing of record (ps)           +11.7 / +7.6        +11.6 / +7.1        +23.5 / +7.5        +22.2 / +7.5
==============================  ==================  ==================  ==================  ==================

The top's setup repair after the tree now starts from 47 violating
endpoints, the worst at an SRAM input (-99.8 ps), and no near-miss pass
runs. The top keeps its cell area with 1,734 fewer hold buffers.
The four partitions lose 6,912 hold buffers between them. The largest class
left is the top's port class (1,039). The partition's cell area falls by
2.1%, more than the 2% that the record check allows, so turning the order on
needs a sign-off run with ``--record``. A whole run of the leaf partition
ran three times. The first was stopped after 27 minutes, when the top's
release run had been killed for memory (see above), and the second after it
had passed 14 checks, to leave the cores to the release's DRC. The third,
with ``--record``, started as the top's release run ended and says SIGNOFF
PASS (28 passed, the record written rather than compared)::

    figures: ... cell_area_um2=7107.6 wire_length_um=2.6346e+05 power_mw=27.408 period_ns=0.88889 setup_slack_ns=0.011893 hold_slack_ns=0.007077 ...
    SIGNOFF PASS bf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its port skew is 39.7 ps, its worst clock slew 27.1 ps, its drop 0.14% and
its mutants 27 of 30. The figures it recorded were not committed, because
the top on this partition has had no whole run and the flow keeps the
location order.

A partition with leaf order under a top with location order
(``SCAN_ORDER_bf_part=leaf``, before the repair above) gave the top
+5.9 / +5.2 ps, 4,673 hold buffers and 9,217.5 um2, worse than the release
top on every figure, although only the partition's views had changed. The
top's repairs stay sensitive to its block's views.

Depth of the lane and alignment FIFOs
-------------------------------------

A throttle that keeps both FIFOs at 12 entries was tried on the cycle model,
the RTL and the testbench, outside the release. Step k reaches the lanes 14
cycles after ``beam_valid`` of line 4 of sample k - 2, in place of 24
cycles after line 7 of sample k - 3, with at most two steps outstanding.
All twelve testbench runs passed, the sweep case inside the straddle run
with both FIFOs at 11 of 12 and exact beam sums, and the workload figures
did not move (200.74 M/s, 0.90 pixels a busy cycle). The cost is in the
window: during sweeping bursts lanes fall up to 389 cycles behind the step
path (77 before), and at the edge of the window budget one of 36 modelled
settings read an overwritten sample (ERRORS[3]). The same model scan found
that the current throttle fills both FIFOs to 13 entries at 0 degrees in
the workload's geometry after a late first step. No layout, equivalence
or sign-off run was made with the new throttle, so it is not in the design.
