Runs
====

One line per run that decided something. Slack is in ps at the slow corner for
setup and at the fast corner for hold; ``-`` means not measured at that stage.
Each record (``NNN_*.rst``) gives the reports, the cause and the fix.

=====  =========  ========  =======  =======  =======  =========  =====  ===========  ==========
Run    Level      Stage     WNS      TNS      Hold     Overflow   DRC    Area (um2)   Commit
=====  =========  ========  =======  =======  =======  =========  =====  ===========  ==========
001    bf_part    synth     -        -        -        -          -      10,183       3ffe2d0
001    spine      synth     -        -        -        -          -      -            dc09a4e
002    bf_part    place     +12.0    0        -        -          -      6,791 cells  642fb30
002    hylia_bf   place     +43.6    0        -        -          -      8,534 cells  642fb30
=====  =========  ========  =======  =======  =======  =========  =====  ===========  ==========
