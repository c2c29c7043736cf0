Design review
=============

The architecture plan was reviewed against the requirements before design
work, by reviewers who had no part in it, and a second review of the plan
followed. Each row below is a failing case that the reviews showed, with the
fix that the specification now carries and the test or run that covers it.
Bench runs are the ``+test=`` runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - 1
     - At a change from harmonic 128 to 256, slots read rows that earlier
       slots of the same turn have already rewritten, so most bunches filter
       another bunch's history for 11 turns.
     - serious
     - The map stays in the address path with a source row (change turn) and
       a home row; the specification gives the loading rule and the 128 to
       256 and 256 to 128 maps.
     - bench ``harmonic``
     - closed: passes on RTL
   * - 2
     - The tracker's residue is a phase, so the interpolation point is off by
       up to 5.8 ns and drifts through the ramp.
     - serious
     - The residue is divided by the increment through a reciprocal formed
       when each increment arrives.
     - bench ``ramp``; model unit test
     - closed: passes on RTL
   * - 3
     - The kick is placed with the fraction stored a turn earlier, at another
       bucket's time.
     - serious
     - The kicker takes the live fraction of its own crossing.
     - bench ``ramp``, ``offset``
     - closed: passes on RTL
   * - 4
     - A fixed bucket offset reads this pass at one spacing and last turn's
       kick at another.
     - serious
     - A turn tag and epoch in each delay word, an offset of turns and
       buckets, a blanked kick and ``TAG_MISS`` on a mismatch, and a stated
       least same-pass offset.
     - bench ``offset``
     - closed: passes on RTL
   * - 5
     - The latency differs by a cycle between resets.
     - serious
     - Output cadence and divider start from the FIFO alignment event, which
       the ADC phase alone decides; ``ALIGN_EDGE`` keeps the synchronizer
       clear of the ADC edge.
     - bench ``latency``, ``phase``
     - closed on RTL: 28 cycles, spread 0; netlist not run
   * - 6
     - Ending an SPI frame toggles the request and the core sees a phantom
       write.
     - serious
     - Toggles and held word are reset by ``rst_n`` only.
     - bench ``spi``, ``resets``
     - closed: passes on RTL
   * - 7
     - The first SPI frame after reset loses two bits to a synchronizer on a
       stopped clock.
     - serious
     - The SPI-domain reset is asserted and released asynchronously; least
       time from reset to the first ``spi_sck`` edge stated.
     - bench ``spi``, ``resets``
     - closed: passes on RTL
   * - 8
     - The south tier with four macro columns does not fit the core width.
     - serious
     - Delay and map move to the north tier beside coef C.
     - floorplan run (runs record 02), first routed database (runs record 07)
     - closed: the macros fit; the channels were sized by their lanes before
       routing (runs record 06)
   * - 9
     - The sizing rule picks 16 taps and nine SRAMs.
     - serious
     - ``FIR_TAPS`` stays at 12; counts at 8, 12 and 16 are recorded and the
       planned size is corrected to the count at 12.
     - first synthesis at three sizes (runs record 01)
     - closed
   * - 10
     - Turned SRAMs' Metal4 supply bars run parallel to Metal5 straps, so the
       macro grid reaches none of them.
     - serious
     - Vertical TopMetal1 straps with stacked vias from Metal4.
     - ``check_power_grid`` on every SRAM supply pin in the power grid stage,
       sign-off's grid and drop checks
     - closed: all 24 pins reached; static drop 0.36% in runs record 07
   * - 11
     - Kicks resume on a partly empty history after a datapath reset.
     - moderate
     - Blanking holds until ``FIR_TAPS + 1`` turn starts after alignment.
     - bench ``dpreset``
     - closed: passes on RTL
   * - 12
     - A gap in ``adc_clk`` makes reads meet writes and nothing flags it.
     - moderate
     - The fill is checked on every read; a slip flags, interrupts, blanks
       and realigns.
     - bench ``slip``
     - closed: passes on RTL
   * - 13
     - Coefficient loads reach coef A and coef B 3.2 us apart, and buckets
       in between use mixed taps.
     - moderate
     - A staged 128-bit entry is written to both macros in one cycle.
     - bench ``reload``
     - closed: passes on RTL
   * - 14
     - One early SRAM clock offset cannot cover hold at both corners.
     - moderate
     - The offset is stated per corner and one delay cell is budgeted per SRAM
       input.
     - skew and hold-buffer scripts on the first clock tree
     - open: hold buffers 1.54% of the cell area, but ``core_clk`` skew is
       0.918 ns at the slow corner and the SRAM taps land from 0.58 ns early
       to 0.17 ns late (runs records 06 and 07)
   * - 15
     - The die height leaves no room for the fillers that supply pads need.
     - moderate
     - The height is derived with the fillers that the first pad-ring DRC
       asks for.
     - DRC of the first pad ring (runs record 02), DRC of the first GDS (runs
       record 07)
     - closed: no junction needed a filler, and no rule fired at a pad
       junction in the whole chip

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - Loading the next harmonic's map overwrites home rows that the current
       harmonic still uses.
     - serious
     - Two home-row banks per map entry, loaded separately; the change turn
       reads the source row from the old bank at the old slot that
       ``MAP_RATIO`` gives.
     - bench ``harmonic``
     - closed: passes on RTL
   * - S2
     - The fixed pipeline delay is a fixed time, so kicks slide onto the next
       bunch as the spacing shrinks.
     - serious
     - The kicker position adds ``D`` samples times the live increment and a
       programmable offset with a fractional part.
     - bench ``ramp``, ``offset``
     - closed: passes on RTL
   * - S3
     - A harmonic change misdirects or drops the kicks held in the turn
       delay.
     - serious
     - Next offsets apply with the harmonic at the turn start. A kick written
       before the change is read at the old slot that ``MAP_RATIO`` gives, in
       the old epoch, and a rise in harmonic moves the new kicks to the other
       half of the delay SRAM, so no old word is overwritten before its read.
     - bench ``harmonic_kicks`` (128 to 256 and 256 to 128, with 116 and 57
       kicks in flight that must be used after the change); model unit tests
     - closed on RTL: ``harmonic`` and ``harmonic_kicks`` pass; the RTL before
       the fix fails ``harmonic_kicks`` with 20 misses
   * - S4
     - A forced read parity cannot make latency repeat after ``rst_n``.
     - serious
     - ``ALIGN_EDGE`` selects the rising or falling core edge for the first
       synchronizer stage of the write pointer.
     - bench ``phase``
     - closed on RTL: no spread at either setting
   * - S5
     - Losing ``adc_clk`` stops ``dac_clk``, so the DAC holds its last kick.
     - serious
     - ``dac_clk`` runs whenever the core is out of reset; an alignment
       stretches one low phase instead of stopping it.
     - bench ``slip``
     - closed: passes on RTL
   * - S6
     - A reset inside an SPI frame turns the rest of the frame into commands.
     - serious
     - After ``rst_n`` the core ignores requests until it has seen
       ``spi_cs_n`` high.
     - bench ``resets``
     - closed: passes on RTL
