Runs
====

One line per run that decided something. Slack is in ps at the slow corner for
setup and at the fast corner for hold; ``-`` means not measured at that stage.
Each record (``NNN_*.rst``) gives the reports, the cause and the fix.

=====  =========  ========  =======  =======  =======  =========  =====  ==========  ==========
Run    Level      Stage     WNS      TNS      Hold     Overflow   DRC    Cell area   Commit
=====  =========  ========  =======  =======  =======  =========  =====  ==========  ==========
001    bf_part    synth     -        -        -        -          -      -           3ffe2d0
001    spine      synth     -        -        -        -          -      -           dc09a4e
002    bf_part    place     +12.0    0        -        -          -      6,791       642fb30
002    hylia_bf   place     +43.6    0        -        -          -      8,534       642fb30
003    bf_part    route     +85.1    0        +10.3    0          0      7,831       235afb9
004    hylia_bf   route     +67.0    0        -7.0     0          0      9,615       bb8c689
005    bf_part    route     +0.8     0        +5.2     0          0      -           bb8c689
006    bf_part    route     +78.1    0        +10.2    0          0      7,714       9471c9c
007    hylia_bf   route     +30.1    0        +9.7     0          0      10,127      9471c9c
008    hylia_bf   route     +4.0     0        +4.3     0          0      9,842       84bd409
=====  =========  ========  =======  =======  =======  =========  =====  ==========  ==========

Cell area is in um2, without macros or fill. Run 005's slack is the flow's reading on its own
extracted wires, with no sign-off run. Run 003's slack and hold are sign-off's, on the partition's whole run. Run
004's are the flow's own reading on exact parasitics; sign-off read hold at
the fast corner as +6.6 ps on that layout before the run was stopped.
Runs 006, 007 and 008 give sign-off's slack and hold from the whole runs of
each level, on the layouts that the flow files of the commit in the last
column build; their cell areas are sign-off's for 006 and the flow's for 007
and 008.
