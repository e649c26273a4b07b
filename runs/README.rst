Runs
====

One line per run that decided something. Slack is in ps, setup at the slow
corner and hold at the fast corner, and the column "Read by" says whose
reading it is: sign-off's whole run of the level, or the flow's own report.
From run 009 on, the flow's final report of each level is its timing of
record, read one corner and one mode a session as sign-off reads, and the
table gives sign-off's figures beside it. ``-`` means not measured at that
stage. Each record (``NNN_*.rst``) gives the reports, the cause and the fix.

=====  =========  ========  ========  =======  =======  =======  =========  =====  ==========  ==========
Run    Level      Stage     Read by   WNS      TNS      Hold     Overflow   DRC    Cell area   Commit
=====  =========  ========  ========  =======  =======  =======  =========  =====  ==========  ==========
001    bf_part    synth     -         -        -        -        -          -      -           3ffe2d0
001    spine      synth     -         -        -        -        -          -      -           dc09a4e
002    bf_part    place     flow      +12.0    0        -        -          -      6,791       642fb30
002    hylia_bf   place     flow      +43.6    0        -        -          -      8,534       642fb30
003    bf_part    route     sign-off  +85.1    0        +10.3    0          0      7,831       235afb9
004    hylia_bf   route     flow      +67.0    0        -7.0     0          0      9,615       bb8c689
005    bf_part    route     flow      +0.8     0        +5.2     0          0      -           bb8c689
006    bf_part    route     sign-off  +78.1    0        +10.2    0          0      7,714       9471c9c
007    hylia_bf   route     sign-off  +30.1    0        +9.7     0          0      -           9471c9c
008    hylia_bf   route     sign-off  +4.0     0        +4.3     0          0      9,441       84bd409
009    bf_part    route     sign-off  +11.8    0        +7.6     0          0      7,261       f2d94c2
009    hylia_bf   route     sign-off  +26.5    0        +2.7     0          0      8,461       f2d94c2
010    bf_part    route     sign-off  +11.8    0        +7.6     0          0      7,261       268b564
010    hylia_bf   route     sign-off  +24.0    0        +7.5     0          0      8,533       268b564
010L   bf_part    route     flow      +11.0    0        +7.3     0          0      7,187       5763d85
010L   hylia_bf   route     flow      +23.6    0        +6.9     0          0      9,168       5763d85
011    bf_part    route     sign-off  +11.8    0        +7.6     0          0      7,261       87014a8
011    hylia_bf   route     sign-off  +24.0    0        +7.5     0          0      8,533       87014a8
011P   hylia_bf   route     flow      +5.9     0        +5.2     0          0      9,218       a148a64
011L   bf_part    route     flow      +11.6    0        +7.1     0          0      7,180       2245bd2
011L   hylia_bf   route     flow      +22.2    0        +7.5     0          0      8,924       2245bd2
012L   bf_part    route     sign-off  +11.9    0        +7.1     0          0      7,108       2245bd2
012L   hylia_bf   route     sign-off  +21.4    0        +7.5     0          0      8,528       2245bd2
012A   hylia_bf   route     flow      +21.5    0        +5.3     0          0      8,846       trial
012B   bf_part    route     flow      +11.9    0        -0.0     0          0      7,134       trial
012B   hylia_bf   route     flow      +7.4     0        +2.0     0          0      9,000       trial
012C   bf_part    route     flow      +11.6    0        +4.1     0          0      7,177       trial
012C   hylia_bf   route     flow      +45.2    0        +4.3     0          0      8,683       trial
012    bf_part    route     sign-off  +10.8    0        +7.4     0          0      7,140       8209b5a
012    hylia_bf   route     sign-off  +41.2    0        +6.6     0          0      8,299       8209b5a
013    bf_part    route     sign-off  +10.8    0        +7.4     0          0      7,140       ea79e47
013    hylia_bf   route     sign-off  +39.5    0        +6.5     0          0      8,299       ea79e47
014A   hylia_bf   route     flow      +28.6    0        -10.6    0          0      -           69db84a
014B   hylia_bf   route     flow      -9.3     -204.1   +6.5     0          0      -           414b2ea
014    bf_part    route     sign-off  +11.6    0        +7.5     0          0      7,205       a2f4429
014    hylia_bf   route     sign-off  +28.6    0        +2.6     0          0      8,833       a2f4429
015    bf_part    route     sign-off  +11.6    0        +7.5     0          0      7,205       e157230
015    hylia_bf   route     sign-off  +27.2    0        +6.4     0          0      8,858       e157230
=====  =========  ========  ========  =======  =======  =======  =========  =====  ==========  ==========

Cell area is in um2, without macros or fill, from the same reading as the
slack. Rows 014A and 014B are the top on the RTL of run 014, read by its
timing of record: 014A with the 10 ps port hold margin, before the port hold
stage, and 014B with a 25 ps margin; neither was signed off, and their cell
area was not kept. Run 014 is the new RTL with the port hold stage, signed
off whole at both levels. Sign-off's cell area of run 007 was not kept (the flow read 10,127).
Run 009's timing of record read +10.0 / +7.6 ps on the partition and
+20.3 / +5.0 ps on the top; its record compares them with sign-off. Run
010's, on the extraction of record, read +11.7 / +7.6 ps and +23.5 / +7.5 ps.
Run 010 is release 1.0, from a fresh clone, and its partition is run 009's
layout. Rows 010L are its trial of leaf-ordered scan chains (``SCAN_ORDER=leaf``),
read by the timing of record, with the flow's cell area.
Run 011 rebuilt release 1.0 from a fresh clone on the layouts of run 010,
with the flat timing held to the block's own port budgets. Row 011P is a
top with location order on a partition with leaf order, and rows 011L both
levels with leaf order and the restitched nets buffered before setup
repair, each read by the timing of record with the flow's cell area.
Rows 012L are both levels with leaf order (commit 2245bd2 with
``SCAN_ORDER=leaf``), signed off whole. Rows 012A to 012C are trials of run
012's hold repair, read by the timing of record with the flow's cell area,
whose flow files differ from commit 8209b5a as described and did not land:
012A the top without hold repair on the global routes, 012B every hold
repair to a 5 ps margin alone, 012C that with the partition's ports given
the top's 10 ps port hold margin. Run 012 is the same with an 8 ps margin
(commit 8209b5a), signed off whole: the partition passed, and the top failed
only its clocks check (port skew 48.5 ps against 44.4 ps), so those files
were reverted, and run 012L's layouts stayed the ones that the flow built
until run 013. Run 013 is run 012's flow with the top's ECO stage delaying
a port register that is clocked too early (commit ea79e47), signed off
whole; its partition is run 012's. Run 015 keeps run 014's partition, whose
synthesized netlist the RTL of commit e157230 leaves byte-identical, lays out
the top again with the pixel engine's new slot choice, and signs off both
levels whole; ``make signoff`` builds its layouts.
Run 004's slack is the flow's reading on exact parasitics, under the layout
tool's aim; sign-off read hold at the fast corner as +6.6 ps on that layout
before the run was stopped. Run 005's is the flow's reading on its own
extracted wires, with no sign-off run. Runs 003 and 006 to 015 (012L
included) give sign-off's figures from the whole runs of each level, on the
layouts that the flow files of the commit in the last column build.
