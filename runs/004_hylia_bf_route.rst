Clock tree and routing of the top
=================================

Run: ``make -f flow/flow.mk hylia_bf-final`` from the placed top of run 002,
placed again on the abstract of the routed partition (68,799 cells, setup
-23.5 ps at placement with ideal clocks). The stages are the partition's
abstract from its routed database (``bf_part-routed-abstract``), the clock
trees (``hylia_bf-cts``), global routing with repair (``hylia_bf-global``),
detailed routing with repair on extracted wires (``hylia_bf-route``), a last
repair on exact parasitics (``hylia_bf-eco``), and fill, netlist, extraction
and the merged GDS (``hylia_bf-final``). Every stage times the partitions by
their routed views, repairs setup at the slow corner and hold at the fast one,
and saves its database under ``build/hylia_bf``.

Partition views
---------------

The top was first placed on the abstract of the placed partition, written
before the partition's floorplan last moved its pins. Its LEF put five of the
partition pins up to 60 um from where the routed partition has them, so the
top was placed again on a fresh abstract (same pins as the routed one, checked
by comparing the two LEFs). The routed views give the partition's clock pin an
insertion delay of 247.7 to 329.0 ps at the slow corner and 143.6 to 183.5 ps at
the fast one.

Clock tree
----------

The first tree took the partitions and the SRAMs as sinks. The tree builder
hung all of them on one macro tree and deepened the register tree to match the
partitions' insertion delay. The register mean came to 731.8 ps at the slow
corner, against 546 ps without the partitions, and setup repair started from
-531.7 ps.

The clock stage now takes the SRAM and partition clock pins off before the tree
is built, and joins them afterwards:

* Each partition is fed from the clock port on a chain of its own, with a
  BUFx16f every 80 um along the south band and up the port column beside it,
  and one BUFx24 at the port for all four chains. Hung straight on the root
  net, their registers came 208 to 359 ps after the register mean. The chains
  reach the northern pins in 393 ps, so the register tree is delayed by seven
  buffers and the southern chains are padded until every partition's
  registers sit within 20 ps of the mean (-12.2 to +19.5 ps).
* Each SRAM gets a BUFx8 of its own on the net above its nearest leaf. Hung on
  the leaf itself, the 25 fF of two SRAM pins made that leaf late, and one such
  leaf clocked the column output's registers, whose input ``col_ready`` then
  took the hold buffers that broke its setup (-454.4 ps after the clock stage).
  With their own buffers the SRAMs come -24.3 to +17.7 ps from the mean.
* The top's tree gets no skew on purpose. Under the 30 ps bound that the
  partition uses, the tree builder kept 68 ps of the tree for skew on purpose,
  and the top's units came up to 180 ps apart. With none, the units' means lie
  within 20 ps of each other before the delay chain, except the clock-gated
  tables of ``u_geom_tables`` (mean +70 ps).

===========================================  ==============  ==============  ==============
At the end of the clock stage                Partitions as   Chains, SRAMs   Chains, SRAM
                                             sinks           on leaves,      buffers, no
                                                             30 ps bound     skew on purpose
===========================================  ==============  ==============  ==============
Register mean latency, slow corner (ps)      731.8           not read        748.8
Setup WNS, slow corner (ps)                  -531.7 (start)  -441.3          -156.2
Setup TNS (ps)                               -423,539        -150,568        -29,980
Hold buffers                                 not run         7,696           5,153
===========================================  ==============  ==============  ==============

Routing
-------

Global routing ended with no overflow, using 9.3% of the resources on M2 to M7
(16.3% on M3). Its tightest place, at (155.0, 164.2) um beside the image banks,
is 119% of what detailed routing can fill. Repair at global route brought setup
to -112.8 ps (TNS -16,313 ps) with hold met. Left out of the worst 3,000 ends,
``col_ready`` accounts for 239 of them, and the rest miss by at most 35 ps.
Detailed routing reached no violation in its fifth iteration, and the router's
check on the filled layout found no marker.

The repair after routing took ``col_ready`` from -86.7 to -13.0 ps, and the
last repair on exact parasitics reads setup +67.0 ps and hold -7.0 ps (TNS
-89.3 ps). The worst hold ends are two beam bank SRAM data inputs and two
scan inputs into the bridge's read data::

    -6.93 u_beam_banks.station_wdata[7]$_DFFE_PP_ -> u_beam_banks.bank[4].u_ram
    -5.77 scan_in[0] -> u_ahb_core.ack_data[30]$_DFFE_PP_

The repair itself prices these ends at +4.5 ps and changes nothing, so they
stay for an ECO on sign-off's parasitics. The repair also leaves 90 pins over
a slew or capacitance limit, because every round that cut them to 11 or 12
lost more total slack than it won.

.. image:: pictures/hylia_bf_route.png
   :alt: The routed top, with the four partitions at the corners and the two SRAM rows in the spine
   :width: 50%

The picture shows M5 to M7 with the four partitions at the corners, the image
banks above the centre band and the beam banks below it.

Figures
-------

===========================================  ==============  ==============  ==============
Figure                                       Clock stage     Global route    Routed, exact
===========================================  ==============  ==============  ==============
Setup WNS, slow corner (ps)                  -156.2          -112.8          +67.0
Setup TNS (ps)                               -29,980         -16,313         0
Hold WNS (ps)                                +1.3            +1.6            -7.0
Hold buffers                                 5,153           10,882          10,883
Cells, without fill                          74,681          81,010          81,168
Cell area (um2)                              9,104           9,601           9,615
Utilization (%)                              80.2            80.5            80.5
Global route overflow                        -               0               -
Router markers                               -               -               0
===========================================  ==============  ==============  ==============

On extracted wires the clock reaches the first partition pin at 182 ps and
the latest of the top's registers at 569 ps at the slow corner (98 and 294 ps at the
fast one). The latest registers are the clock-gated tables of
``u_geom_tables``.

Sign-off
--------

The run (``signoff run signoff/hylia_bf.toml --out
build/signoff/hylia_bf_full -j 6``) passed timing at both corners, with hold at
the fast corner +6.6 ps, and passed electrical, grid, placement, corners and
the bench. Three checks had failed when this record was written::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
    FAIL  slack        fail min_period/func/SS: -0.000692 ns (at least 0), u_part_ne/clk
    FAIL  lvs          fail gds/cells: ... only the GDS has a bf_part at 338.256 172.800 um, ...

``htrans[0]`` is an input that the RTL never reads. The minimum period is the
partition's own, from its timing view, 0.7 ps over the period. The lvs miss
was the GDS merge's: the partition's LEF was named by a relative path, which
the reader looks for beside the DEF, so it drew the partition from a dummy
macro and put the two mirrored copies one partition's width too far west. The
LEF is now named by its full path, and the new GDS has the east pair at 338.256
to 448.848 um, but drc and lvs have not run on it yet.

Not checked or not closed
-------------------------

Drc, lvs, power, IR drop and the levels check on the corrected GDS are still
to run. The partition's own sign-off failed its bench, so the levels check
cannot pass on this partition. The SRAMs and the partitions' register files
have no layout and stay black boxes in the GDS.
