The band slot chosen in the cycle of the take, and the lane's delay check at its use
====================================================================================

Run: the top laid out again from the RTL and flow files of commit e157230,
stage by stage with the make targets that ``make signoff`` calls, in the
build folder of run 014. The partition keeps run 014's layout: its RTL
changed only in a simulation check, and synthesis of the new RTL wrote a
netlist byte-identical to run 014's (sha256 9cbca71e...), so every later
stage of the partition kept its database. Both levels were signed off whole
with ``--record``, the partition first, and each had its release run
(``--release``) after its whole run. The own checks and the hand-off
followed.

Cause and fix
-------------

The pixel engine chose a band's slot one cycle ahead of the descriptor's
take. When all three slots were named it fell back to ``done_slot``, the
slot of the completed acquisition, but in the cycle of ``acq_done`` that
register still held the slot of the acquisition before. A band whose first
descriptor was taken in the cycle after the closing acquisition of the band
before completed, while two passes were held, therefore copied its grid over
a held pass's grid. The choice and the flag that all slots are named are now
made in the cycle of the take, from what names each slot then. This also
frees a slot that a pass gives up in the cycle before the take, which the
registered choice still counted. The spine lost three flops (10,932).

The lane's delay range assertion checked every write-back, also the one
after the last step, whose root for r_K + 8 no step reads. At r_K = 65,479 q
that root is about 65,542 q and the assertion stopped a legal run. The lane
now flags a write-back whose root leaves the range and fails when a step
reads that entry. With the start depth 8 q deeper, so that the last step
reads R past 65,535 q, the check fires::

    bf_lane: delay of pair 0 out of range, root -65523 error 1085809

Two bench cases were added, each seen to fail on the RTL of run 014:
slot_full in the band run (499 column mismatches, band B's columns those of
grid D) and root_limit in the clamped run (``bf_lane: delay update out of
range, root -65528`` in ``u_part_ne``). The model can now hold a pass
request, drop one, and run held passes later; every other case it writes is
unchanged.

Sign-off
--------

The whole runs and the release runs::

    SIGNOFF PASS bf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hylia_bf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hylia_bf: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the top's whole run::

    hold/func/FF | 0.00643 ns (at least 0), u_geom_tables.g_angle[2].u_tanp.value[2]$_SDFF_PP0_/QN to u_geom_tables.g_angle[1].u_tanp.value[6]$_SDFF_PP0_/SI
    setup/func/SS | 0.027195 ns (at least 0), u_part_nw/scan_out[7] to u_smp_dist.port_data[60]$_DFF_P_/SI
    port_skew/func/SS/clk | 0.028206 ns (at most 0.044444), u_beam_adder.beam_data[9]$_SDFFE_PP0P_/CLK at 0.6124, mean 0.5842; 0 of 531 port registers over
    mutants all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    note: the runs took 84 s in all; over 40 s makes gatesim and mutants slow

The release runs' record checks read every figure within its tolerance of
the whole runs' (``PASS  record  16 of 16`` and ``17 of 17``). The
partition's figures equal run 014's, as its layout does. The top's port
hold stage found no input end under 5 ps at the fast corner and added no
buffer. The top's timing of record reads +27.3 / +6.4 ps, within 0.1 ps of
sign-off. ``runs/signoff.csv`` holds the figures that the whole runs wrote.

``make own-checks`` on these layouts and the whole runs' reports::

    slow  func  setup WNS      11.8 ps  TNS         0.0 ps
    fast  func  hold  WNS       6.4 ps  TNS         0.0 ps
    ir: worst static drop 1.130% of the supply (at most 2.5%)
    own-checks: all 12 checks pass

``make own-checks-bad`` then saw every check fail on its bad input
(``own-checks-bad: every check failed on its bad input``).

``make handoff`` then wrote every view from the final databases, checked
that the copies are the files that the whole runs judged, and read each
back::

    handoff: all 44 views present and read back, manifest in build/handoff/MANIFEST.txt
    handoff-check-bad: the check failed on all three planted faults

The landing checks (``.ci/run``) passed in a clean clone of commit e157230
with an empty home folder (``ci: all checks passed``), beside the top's
release run.

Before and after
----------------

Sign-off's whole runs of the top in run 014 and run 015; hold buffers and
cells are the flow's counts, slacks in ps:

========================  ===============  ===============
Figure                    Top, 014         Top, 015
========================  ===============  ===============
Sign-off                  PASS, 29         PASS, 29
Setup WNS / TNS           +28.6 / 0        +27.2 / 0
Hold WNS                  +2.6             +6.4
Hold buffers              1,236            1,806
Port hold buffers         22               0
Cells (flow)              74,999           75,938
Cell area (um2)           8,832.7          8,858.0
Registers                 10,935           10,932
Spine cells (synthesis)   42,370           42,259
Power (mW)                230.75           230.81
Drop, VDD / VSS           1.11% / 1.02%    1.13% / 1.06%
Port skew (ps)            37.1             28.2
Worst clock slew (ps)     23.5             22.6
Wire (um)                 626,305          630,578
Mutants caught            30 of 30         30 of 30
========================  ===============  ===============

The hold buffers rose by 570 while the cell area rose by 25 um2. The new
spine netlist changed the placement and the tree, and the count of hold
buffers follows such changes, as it did in runs 010 to 012.

Hold buffers by class
---------------------

``make hold-classes`` on these layouts, with run 013's counts beside them
(the class counts of run 014 were not taken). Each chain of hold buffers is
classed by its worst path, and the slack is that of the chain's worst path
on the extracted parasitics, read with the flow's constraints:

=================  ====================================  ====================================
Class              Partition: buffers, worst, median     Top: buffers, worst, median
=================  ====================================  ====================================
SRAM inputs        58 (013: 248), +20.3, +30.2           51 (013: 28), +15.7, +20.6
partition ports    464 (013: 484), +9.2, +19.8           0 (013: 0)
top ports          -                                     829 (013: 730), +9.9, +34.4
scan paths         81 (013: 110), +11.6, +21.7           225 (013: 192), +7.6, +19.5
crossings          0                                     0
others             99 (013: 128), +13.6, +29.0           701 (013: 491), +6.6, +23.5
total              702 (013: 970)                        1,806 (013: 1,441)
=================  ====================================  ====================================

The top's rise from run 013 lies in its own paths between flops (others,
+210) and its input ports (+99, on 232 chains against 201). The causes of
the port class are those that run 013's record gives. The rise of the other
class was not traced to its paths.

Static drop with the bump arrays moved
--------------------------------------

``make hylia_bf-ir-shifts`` on these layouts (three ``--only ir`` runs, each
SIGNOFF PARTIAL with its one check passing), against 2.5%:

==========================  ==============================================  ==============================================
Bump arrays                 VDD                                             VSS
==========================  ==============================================  ==============================================
as committed                1.130% at ``clkbuf_4_9_0_clk`` (254.8, 172.5)   1.057% at ``sram_clock26456`` (258.4, 139.9)
moved 25 um east            1.066% at ``clkbuf_4_9_0_clk`` (254.8, 172.5)   1.059% at ``sram_clock26461`` (202.1, 337.5)
moved 25 um north           1.139% at ``clkbuf_4_9_0_clk`` (254.8, 172.5)   0.996% at ``sram_clock26456`` (258.4, 139.9)
==========================  ==============================================  ==============================================

The run with the arrays as committed reads the same as the whole run.

Not run
-------

* ``make signoff`` as one command from an empty build folder: the stages ran
  from the same make targets in run 014's build folder, with every stage
  whose inputs had not changed kept, the partition's among them.
* The bench's time on a quiet machine; the sign-off runs give 84 s under
  their own load.
