========================
Hylia-BF design review
========================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it: area and pins against the
floorplan, budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Only faults that could be shown with a failing
case were kept. Rows DR1 to DR11 are those findings. Rows SR1 to SR4 come from
a second review of the plan. Each of those cases held for the plan as written
and is now settled by a rule of the Hylia-BF specification.

The last column names the testbench run, model check, assertion, synthesis
run or layout run that covers each row. The testbench runs are described in
the Test plan section of the Hylia-BF specification. A check or run marked
planned does not exist yet. The column says what covers a row, not whether it
passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Lanes ran on their own and formed a sample as soon as their own samples
       were in, and ``ps_`` has no ready. At 8 degrees of steering
       ``u_part_sw`` and ``u_part_ne`` need samples 65 apart, so one partition
       runs 2,925 cycles ahead and 520 partials queue in the spine, where the
       FIFOs hold tens.
     - high
     - The spine issues each step to all 32 lanes once the newest sample that
       any active pair needs is written, with at most two earlier steps
       outstanding. Lanes then differ only by straddles, and the lane and
       alignment FIFOs (16 entries each) follow from the worst straddle
       bursts. One outstanding step was not enough: with lanes taking turns
       to straddle whole samples, the steps fell behind at about 182 M/s.
     - bench runs workload and extremes (FIFO and window error bits), bench
       run straddle (alignment and lane FIFOs at 8 entries)
   * - DR2
     - A constant second difference cannot follow the delay. For an
       unsteered line, an element 3 mm off it and a start depth of 10 mm, the
       error passes 1/4 sample after 127 steps and reaches 47 samples after
       1,024.
     - high
     - Each entry tracks the squared receive path, which is exactly quadratic
       in depth, and steps the path by the correction its error selects. The
       square root sets only the start values.
     - reference model delay check over 4,096 steps at the extremes, bench
       run straddle, bench run extremes
   * - DR3
     - A one-cycle ``rst_n`` is shorter than an ``hclk`` period, so the
       fabric side misses it and ``hreadyout`` stays low for good. After
       ``hresetn`` alone, a stale acknowledge completes the first read with
       old data and shifts every later read by one.
     - high
     - ``core_ready`` stays low until 16 cycles after ``rst_n`` rises and is
       synchronised into ``hclk``. While it is low, accesses end with ERROR.
       After ``hresetn`` the fabric side takes the acknowledge as high until
       it reads it low.
     - bench runs rst_core and rst_fabric
   * - DR4
     - Only the column output cleared image words. After power-up the pixels
       of the first band are unknown. After a reset in mid-band the next band
       adds onto stale sums and counts, and the 4-bit count can wrap. A reset
       during column output cut a column short with no framing.
     - high
     - All eight image banks are cleared in parallel after ``rst_n`` before
       the first pass. ``col_last`` marks the end of a column, and a reset
       discards the band.
     - bench runs rst_core and compound
   * - DR5
     - Each pass started at line 7 of the previous group. When a second
       angle starts its sweep after the first ends at the far side of the
       band, the span is empty or rebuilds 24 columns from two unrelated
       frames. The first group after a reset or a band close has the same
       fault.
     - high
     - The span starts at the previous group only when that group was the
       neighbour at the same angle in the same band with no reset between,
       and otherwise at line 0.
     - bench run compound
   * - DR6
     - On the 390 by 300 um outline of the plan, the macro powers alone give
       about 0.9 W/mm2 and the flop clock pins
       add about 34 mW. With bumps fed at points 50 um apart, that density
       drops about 2.0% before the clock tree, data switching and leakage,
       so the top cannot meet its share.
     - high
     - Each bump is modelled as a 16 um pad on the M9 straps, and the drop is
       shared as 0.5% in a partition and 2.5% at the top.
     - IR analysis with the workload's power: the partition in run 006
       (0.12% against its 0.5% share); the top in run 008 reads 2.30% on
       VDD and 2.40% on VSS against its 2.5% share, after its M8 and M9
       mesh was doubled and piles of clock buffers were spread (3.27% and
       3.93% in run 007)
   * - DR7
     - A sample period with correlated straddles runs to 64 cycles, so a read
       of a channel's newest word can meet the next beat's masked write to
       the same word, where the register file is undefined.
     - medium
     - A write to the word being read waits one cycle.
     - lane assertion that no cycle writes and reads one window word, bench
       run straddle
   * - DR8
     - Lanes numbered beats from ``tx_sync``. With 12 cycles of deserializer
       latency about eight groups deliver sample -1 after ``tx_sync``, and
       their channels are summed one sample (90 degrees) off.
     - medium
     - The stream delivers every beat of one sample time before any beat of
       the next, and ``tx_sync`` is a stream boundary.
     - bench run syncpos
   * - DR9
     - Four 128x64 macros stand 134.4 um tall and eight 32x46 also
       134.4 um, in a partition 135 um tall, with no room for halos.
     - medium
     - The 32x46 macros stand in two columns of four. The partition was
       planned at about 96 by 144 um and, after first synthesis, is about
       112 by 168 um.
     - partition floorplan with the floorplan check in every landing (run
       002: both macro columns fit the 166 um core with their halos)
   * - DR10
     - The cell estimates leave out the SRAM hold buffers (about 9,900 in a
       partition) and the spine's bank registers, stations and return muxes
       (about 12,700 of its 15,000 cells).
     - medium
     - The floorplan leaves room for them, bank channels are wider and logic
       moves to the south band. Cells are counted at first synthesis and after
       placement.
     - cell counts by level and unit in run 001, first synthesis, run 002
       after placement and run 003 after the clock tree (6,667 hold buffers
       in the partition)
   * - DR11
     - Start values could be loaded only after the acquisition ended, and
       1,024 roots of 16 cycles take 15 us, which cuts a 4,096-sample
       transmit to an average of 183 M/s.
     - medium
     - Preparation overlaps the round trip to the start depth, which needs
       no dead time from 2,917 q on for a step lead of 0, and from
       2,917 q - lead / 2 for a negative lead. ``beam_msps`` is measured over
       acquisitions.
     - bench run workload with back-to-back transmits, bench run descriptor
       (a sync during preparation and one during an acquisition)
   * - SR1
     - A short core reset left an orphan partial sum. The reset emptied the
       spine's alignment FIFOs at once but reached the partitions about two
       cycles later through their registered copy. ``u_part_sw`` sent a
       partial in between, which entered its FIFO after the spine had left
       reset. The other partitions were reset and never sent its partners, so
       every later beam sum was misaligned.
     - high
     - The partitions, the return stations and the beam adder are held in
       reset until 3 cycles after ``core_ready`` rises, which itself rises
       16 cycles after ``rst_n``, and leave it in the same cycle.
     - bench run rst_core (one-cycle reset in mid-acquisition)
   * - SR2
     - After a short fabric reset, an old acknowledge completed a new access.
       A read of A was in progress when ``hresetn`` pulsed for one cycle, and
       its acknowledge had not yet crossed the synchroniser. The fabric side
       then saw the acknowledge low, raised a request for B, and A's late
       acknowledge completed B with A's data.
     - high
     - After ``hresetn`` the fabric side holds its request low and answers
       with wait states for QUIET = 8 ``hclk`` cycles, then takes the
       acknowledge as high until it reads it low.
     - bench run rst_fabric
   * - SR3
     - A descriptor sent before the previous acquisition ended had no
       defined outcome, and could be lost or taken twice.
     - medium
     - ``tx_valid`` is captured at any time into a one-entry pending register
       and taken when the acquisition ends. A pulse while it is full is
       dropped and sets ERRORS[0].
     - bench run descriptor
   * - SR4
     - Nothing said where the next image band lies or when a new grid origin
       takes effect.
     - medium
     - Software writes the grid origin for each band. The engine copies the
       grid registers into one of three band slots when the band's first
       descriptor is taken, and keeps the copy until the band's last pass
       ends.
     - bench run band
