First synthesis and the lane count
==================================

Run: synthesis of each level at the slow corner (SS, 0.63 V, 100 C) with all three
threshold flavours, 888.889 ps, registers kept by name, on the RTL of commit
3ffe2d0 (partition) and dc09a4e (spine). The spine was synthesized with the
partitions as black boxes.

Counts
------

======================================  ==========  ==========  ================
Level or unit                           Cells       Registers   Plan
======================================  ==========  ==========  ================
``bf_part``, lane FIFO 8 deep           48,318      10,319      26,000
``bf_part``, lane FIFO 12 deep          53,807      11,138      26,000
``bf_part`` at ``LANES`` = 4            26,221      5,554       (see below)
spine (``hylia_bf`` own cells)          39,277      10,139      15,000
block, four partitions and spine        254,505                 119,000
======================================  ==========  ==========  ================

By unit, in the partition (12-deep FIFO): each lane about 4,860 cells (the
lane's own logic 3,862 and four correction steps of about 250), each lane FIFO
1,202, the load and step control 4,154, the partition adder and port registers
about 1,200. In the spine: ``pix_engine`` 9,506, ``geom_tables`` 3,702,
``env_detect`` 3,271, ``start_calc`` 4,492 with its multiplier and root,
``beam_banks`` 2,797, ``col_out`` 2,303, ``smp_dist`` 2,068, ``img_banks``
2,067, ``tx_seq`` 1,515, the four alignment FIFOs 5,810, ``beam_adder`` 1,100,
the AHB-Lite bridge 558.

Lane count
----------

``LANES`` stays at 8. At 4 the partition counts 26,221 cells, nearest the
plan, but the RTL then serves 16 of its 32 channels, and a lane of eight
channels would need a second window register file or a 64-sample window. With
four parallel lines the block forms a 128-channel beam sample every 8 cycles
and 100 M/s, below the 200 M/s that the sustained workload must show
(``bench_beam_msps`` of the limits). Eight lanes are the only setting that
keeps 80 SRAMs, four-channel lanes and the throughput target.

Diagnosis and what followed
---------------------------

The partition is 1.8 times and the spine 2.6 times the plan. In the partition
the registers dominate: every enabled register costs a multiplexer per bit
because the library has no enable flip-flop, the lane FIFO was a shift register
with a three-way multiplexer on every bit, and the six-step path correction
kept a pipeline register after every step. The 11,138 registers also exceed
what eight scan chains of at most 1,000 flops can hold. Run 002 records the
area pass on the partition.

Not checked here: timing after placement, and the spine's counts with the
alignment FIFOs rebuilt.
