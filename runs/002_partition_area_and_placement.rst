Partition area pass and first placement of both levels
======================================================

Runs: synthesis, floorplan, scan swap and placement of ``bf_part`` on the RTL of
commit 642fb30, then of ``hylia_bf`` with the partition as a hardened block,
both at the slow corner with 5% derates and the uncertainties of the limits,
placement parasitics and ideal clocks. Commands: ``make -f flow/flow.mk
bf_part-place`` and ``hylia_bf-place``.

Cause and fix
-------------

Run 001 left the partition at 53,807 cells and 11,138 registers, too many for
eight scan chains of at most 1,000 flops. Three changes in the partition's
micro-architecture removed most of it without changing a port, a value or a
cycle: the lane FIFO became a circular buffer with a clock gate per entry (no
multiplexer on every stored bit), the path correction dropped from seven to
three pipeline stages, and the element positions are derived from two loaded
values and the pitch instead of 32 stored words. The partition's scratch bench
matched bit for bit and cycle for cycle, and the top-level runs passed on it.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
cells (synthesis)           53,807       43,570
registers                   11,138       7,574
cells after placement       58,668       47,833
cell area (um2)             8,396        6,791
partition outline (um)      119.2 x 179.3  110.6 x 166.3
utilization after placement 55.1%        55.1%
setup WNS, slow (ps)        -6.9         +12.0
==========================  ===========  ===========

Top level
---------

The die is 449.7 by 341.3 um, with the four partitions 110.6 by 166.3 um
against the spine, the east pair mirrored, and a channel of 4.3 um between the
two partitions of a side. The spine counts 38,819 cells and 10,139 registers at
synthesis and 68,518 cells after placement. Setup WNS at the slow corner after
placement is +43.6 ps.

Not checked here
----------------

Hold (no clock tree yet), routing and the spine's scan chains. The spine's
size (38,819 cells against a ceiling of 30,000 in its limits) is open.
