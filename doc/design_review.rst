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
     - bench ``latency``, which runs the phase test too
     - closed: 28 cycles, spread 0 on RTL; 28 on the final netlist of runs
       record 09 (netlist latency check)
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
     - closed: passes on RTL; for two passes after the blank the oldest tap of
       some kicks may still hold the partial first turn (rows V1 and B1,
       stated in section Blanking, fixed at ECO 2 and at 16 taps)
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
     - closed on runs record 09: each SRAM clock pin has its own chain from
       the trunk, ``core_clk`` skew 0.445 ns slow and 0.288 ns fast on
       sign-off's parasitics, hold buffers 0.49% of the cell area; hold still
       misses by 0.076 ns at two SRAM data inputs (``signoff/pending``)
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
     - the ``harmonic_up`` and ``harmonic_down`` cases (128 to 256 and 256 to
       128, with 116 and 57 kicks in flight that must be used after the
       change), played by bench ``harmonic`` and, until the bench's runs were
       merged, by ``harmonic_kicks``; model unit tests
     - closed on RTL: ``harmonic`` and ``harmonic_kicks`` pass; the RTL before
       the fix fails ``harmonic_kicks`` with 20 misses
   * - S4
     - A forced read parity cannot make latency repeat after ``rst_n``.
     - serious
     - ``ALIGN_EDGE`` selects the rising or falling core edge for the first
       synchronizer stage of the write pointer.
     - the phase test, in bench ``latency``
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

Clock trunk and SRAM supply
---------------------------

The clock trunk with its region and gate taps, the SRAM clock lead, the SRAM
Metal5 straps and the pad strap strips were reviewed before the closure run
was routed. The figures below are our arithmetic from the kit's SRAM and cell
Liberty at 0.1 ns slews and from the technology LEF, unless a run is named.
Trunk stage arrivals are taken as about 0.2 ns a stage at the slow corner, so
the clock path that launch and capture do not share is 1.3 ns (south tier) to
2.3 ns (north tier) on each side. Cell delays fall by 1.88 to 1.98 (buffers)
and 2.13 to 2.19 (delay cells) from the slow to the fast corner, and wire
delays only by the RC corners.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - C1
     - The 5% derate on the unshared clock costs 0.22 ns of hold at a
       north-tier SRAM input, which nearly cancels the 0.25 ns lead. The slow
       fix is then 0.54 ns on address and 0.69 to 0.75 ns on data pins. Sized
       at slow, it shrinks to 0.25 ns at the fast corner, where an address
       pin with a 0.09 ns lead needs 0.26 ns, so the fast corner binds there.
     - moderate
     - Hold is repaired at slow and fast with a 0.05 ns margin, so the plan
       stands. The typical corner is not repaired, and our arithmetic leaves
       it 0.03 ns on address pins.
     - sign-off's slack (hold at every corner)
     - closed on runs record 11 (release 1.0): hold met at slow, typical and fast in both modes, +0.015 ns worst, after an ECO round that repairs hold on the extracted routes (runs record 09 had missed by up to 0.076 ns)
   * - C2
     - The larger SRAM input fix could push hold buffers past 8% of the cell
       area.
     - minor
     - At most 946 SRAM inputs (432 data, 432 mask, 58 address, 24 control)
       with two ``sg13g2_dlygate4sd3_1`` each add 30,900 um2, 4.3% of
       720,000 um2. With the rest of the repair (1.54% in runs record 07)
       that is 5.8%.
     - ``check_hold_buffers.tcl``
     - closed: 5.8% at most against 8%
   * - C3
     - Fast-corner hold from SRAM outputs is named as the main risk.
     - minor
     - The fast clock-to-output is 1.80 to 2.01 ns. Less 5%, the largest fast
       lead and the derate on the unshared clock (0.19 and 0.12 ns), about
       1.3 ns of hold slack remains at every SRAM output.
     - sign-off's slack (fast hold)
     - closed: about 1.3 ns of slack
   * - C4
     - Register and gate taps hang from the trunk, so the derate costs 0.13
       to 0.23 ns of setup on every path (up to 3.2% of 7.2727 ns), and 0.26
       ns more on the SRAMs' 5.22 ns access. No budget holds this.
     - moderate
     - Accepted. One tap for gates and registers would share one more
       ``sg13g2_buf_16`` and save about 0.015 ns. The SRAM read slack should
       be stated with the derate.
     - sign-off's slack (slow setup)
     - closed on runs record 15: every register-to-register path meets setup at slow, +0.074 ns worst (run 20: 0.055 ns short on one endpoint; run 15: 0.147 ns on 16; runs record 12: 0.495 ns on 66; release 1.0: 1.489 ns on 129); the derate is part of every figure, and the flow reads sign-off's capacitance scale since run 17. The ``irq`` output, 0.949 ns late against a one-period budget until release 1.1, is now an asynchronous output (row D1); release 1.2 meets every path, +0.087 ns worst at slow
   * - C5
     - Chains balanced at slow do not stay balanced at fast. The north tier
       has 0.8 ns of pad chain where the middle band has four trunk stages
       (0.64 ns of cells, 0.16 ns of wire), and it arrives about 0.08 ns
       earlier at fast.
     - minor
     - Fast skew comes to 0.36 to 0.43 ns with routing, against 0.60 ns at
       slow, so the slow corner still binds.
     - ``check_clocks.tcl`` at slow and fast
     - closed on runs record 11: 0.586 ns slow, 0.300 ns fast, so slow binds; runs record 12 had 0.746 ns slow (over the limit) and 0.327 ns fast, run 15 (runs record 13) 0.411 ns slow and 0.189 ns fast, run 20 (runs record 14) 0.546 ns slow and 0.246 ns fast, run 23 (runs record 15) 0.546 ns slow and 0.255 ns fast
   * - C6
     - The kit's SRAM Liberty has no internal clock path, so skew is taken at
       ``A_CLK``. Its windows sample address and data 0.73 to 0.99 ns after
       ``A_CLK`` at slow (0.23 to 0.37 ns at fast), and ``A_MEN`` and
       ``A_WEN`` at the edge. The specification does not say how each
       macro's own clock timing enters the skew.
     - moderate
     - The specification should state that skew is read at ``A_CLK`` and
       that the macros' own timing is carried by their setup, hold and
       clock-to-output arcs in the slack check.
     - ``check_clocks.tcl``, sign-off's clocks and slack
     - open: the SRAM Liberty has no internal clock path, so the clock check takes the arrival at ``A_CLK``
   * - C7
     - Insertion is counted from ``p2c``, while the limit runs from the pad,
       which adds 0.29 ns (runs record 06) to 0.39 ns (clock report of runs
       record 07) at slow.
     - minor
     - A 2.72 ns target, 0.15 ns above it and 0.15 ns of routing give 3.31 to
       3.41 ns from the pad, within 3.5 ns.
     - ``check_clocks.tcl`` (pad delay given beside the insertion)
     - closed on runs record 11: insertion counted from the pad, 3.297 ns at slow at a falling-edge sink, whose branch now aims 0.3 ns early (runs record 10 had 3.595 ns)
   * - C8
     - The skew budget allows 0.05 ns for an SRAM chain's miss, but the
       branch tuning keeps misses up to 0.1 ns without a warning.
     - minor
     - A chain over 0.05 ns spends the routing share, and the routed miss is
       measured at both corners.
     - ``check_clocks.tcl``
     - open: the tree stage warns at 0.1 ns, not at 0.05 ns; skew 0.586 ns at slow in runs record 11, 0.746 ns in runs record 12 (the tracker's step gate, 735 um from its leaf, ended 0.3 ns after the mean); run 15 (runs record 13) 0.411 ns, inside the 0.35 ns aim plus the 0.25 ns routing share, with no branch over 0.1 ns off at the tree stage; runs 20 and 23 (runs records 14 and 15) 0.546 ns, over that aim but inside the limit, since the register target moved later with sign-off's capacitance scale
   * - C9
     - A trunk stage drives up to 0.28 pF and draws 60 uA at 137.5 MHz. Up
       to four ``sg13g2_buf_16`` (a stage, taps, a tree root) may share one
       75.6 um Metal1 rail segment, 0.24 mA against 0.44 mA.
     - minor
     - Within the limit even when fed from one side. The 12.9 mW of clock
       power (runs record 07) is 10.8 mA spread over the core.
     - ``check_dc_current.py``
     - closed on runs record 11: worst Metal1 rail segment at 0.34 of its limit (DC current check)
   * - C10
     - The trunk nets carry no DC current. Their charging current (25 to 46
       uA) is under 11% of a minimum Metal2 to Metal5 wire (0.42 mA), but
       the LEF has no RMS or peak limit for their 2 to 3 mA edges.
     - minor
     - No change. A wider routing rule on the trunk is the remedy if RMS
       limits are wanted.
     - sign-off's electrical (slew and load only)
     - closed for DC by arithmetic, RMS unchecked
   * - C11
     - The SRAM Metal5 straps must carry each macro's current.
     - minor
     - A macro read every cycle at the fast corner draws at most 9.3 mA
       (256x64) and 2.6 mA (256x16), 0.41 and 0.37 mA a strap over 23 and 7
       pairs, against 5.62 mA. The Via4 arrays hold hundreds of cuts, and
       28 to 92 TopMetal1 crossings of about six TopVia1 cuts share the
       current.
     - ``check_dc_current.py``
     - closed: 0.07 of the limit
   * - C12
     - The pad strap strips (16.5 to 27.5 um) must carry the core current.
     - minor
     - A TopMetal2 strip carries at least 264 mA. The core draws 32 mA, 6.4
       mA a pad on average, so the whole current in one strip is 12% of its
       limit. Where a strap meets the ring over the grid's own array, its
       five TopVia2 cuts carry 50 mA.
     - ``check_dc_current.py``, sign-off's ir
     - closed: 0.12 of the limit at most
   * - C13
     - ``check_dc_current.py`` reads the cut limits as mA per cut. LEF's own
       unit for a cut layer is mA per um2, which allows a Via1 to Via4 cut
       0.014 mA and a TopVia2 cut 8.1 mA.
     - moderate
     - The SRAM and pad straps pass either way (a 600-cut Via4 array carries
       8.7 mA, five TopVia2 cuts 40 mA). A rail stack of five Via1 cuts
       (0.07 mA) would not carry the cluster of C9 under the strict reading,
       so the specification should name the reading and its source.
     - ``check_dc_current.py``
     - open: the unit of the cut limits is not confirmed from the LEF standard
   * - C14
     - Two of every three SRAM bar pairs reach a strap only through the
       macro's internal grid, which neither the drop analysis nor the current
       check sees.
     - minor
     - No change. The abstract declares every bar of a net one pin.
     - sign-off's ir and grid, up to the strapped bars
     - open: inside the macro unchecked

Closure decisions
-----------------

These cases came from the closure runs rather than from a review of the plan.
Each needed a decision on the interface or the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - D1
     - ``irq`` missed a one-period output budget against ``core_clk`` by
       0.949 ns at the slow corner (run 24). About 3.0 ns of clock insertion,
       0.4 ns from clock to output and 4.4 ns through the pad into 10 pF
       cannot fit in 7.27 ns, and three different layouts missed it. No board
       clock captures ``irq``, so the budget had no receiver.
     - moderate
     - ``irq`` is an asynchronous output. It changes within two core periods
       (14.545 ns) of the ``core_clk`` edge at its pad, counted with the
       insertion, and has no hold check. One register drives its pad through
       buffers only, so the level cannot glitch.
     - sign-off's slack (the bound), ``check_irq_path.sh`` on the final
       netlist, the board timing sheet
     - closed in release 1.2
   * - D2
     - The stricter antenna deck read 257 (220 may stand) on two gates of
       coefficient SRAM C's ``A_ADDR[5]`` in release 1.1, and 236 in release
       1.2. Our routing gave 165 of it, mostly a Metal4 run down the macro
       edge to the driver, and the macro's own pin metal 71 more. OpenROAD's
       check leaves the pin metal out and read 186.5 against 200, so antenna
       repair never saw the net. This holds for every SRAM input: the SRAM
       LEFs state up to 72 of pin ratio (``ANTENNAMAXAREACAR``).
     - minor
     - Every stage reads a copy of each SRAM LEF whose input gate areas are
       scaled by (200 - pin ratio) / 200, written by ``flow/sram_antenna.py``,
       so that OpenROAD's ratio on our wires reaches 200 exactly where wires
       and pin metal together do, and repair treats each SRAM input as the
       kit's deck does.
     - ``strict_antenna.sh``, ``trace_antenna_net.py``
     - closed in release 1.3: worst 200, none over 220 (A_ADDR[5] at 102 on run 29's GDS)
   * - D3
     - With ``adc_clk`` stopped through ``rst_n`` and the sweep, or stopped in
       traffic, the FIFO read side took words captured before the reset as
       its first samples. They set ``STATUS.ADC_OVR`` and ``irq``, and after
       a datapath reset could reach a kick through the oldest tap.
     - moderate
     - The specification says which clocks must run through each reset, and
       the read side aligns no earlier than the fourth write-pointer move
       after a reset. Latency is unchanged (28 cycles).
     - bench ``adc_stopped`` (fails on the earlier RTL with 4 misses)
     - closed
   * - D4
     - The interface gave no outcome for ``rst_n`` or a datapath reset that
       meets an ``SRAM_CMD`` write or read in flight.
     - minor
     - The meeting table gives the outcome for each cycle of a command: a
       write stays once the SRAM has taken it, a read is dropped, a FIFO slip
       leaves the command intact, and ``CTRL.DP_RESET`` cannot meet one.
     - bench ``command_resets``, every target at core-edge offsets 0 to 9
     - closed
   * - D5
     - ``core_clk`` insertion reached 3.503 ns at the slow corner in release
       1.2, against 3.5 ns, at the FIFO synchronizer's four falling-edge
       flops. Their insertion carries the pad's fall delay (0.951 ns), and
       they are also the earliest sinks, so their window was 2.437 to 2.549 ns
       from ``p2c``, 0.11 ns wide, narrower than the tree stage's estimate
       error (0.153 ns).
     - moderate
     - The window is widened at its cause. The history gates take a gate tap
       in their channel, the branch tuning no longer leaves late branches
       (every branch within 50 ps, against 20 over 100 ps), and the target
       moved 0.093 ns instead of 0.263 ns. The falling-edge branches aim at
       the middle of the window, reckoned with the estimate-to-routed shifts
       measured on release 1.2's database.
     - ``check_clocks.tcl`` on sign-off's parasitics
     - closed in release 1.3: skew 0.508 ns, insertion 3.404 ns at slow
   * - D6
     - The next change to the chip is to be made in metals and vias only, and
       after this release no cell can be added.
     - moderate
     - 480 spare cells in ten groups over every standard-cell region, inputs
       tied through 150 tie cells of their own groups, flops with their clock
       tied low and off the chains (specification, section Spare cells).
     - floorplan check, which fails on a copy without one group (in CI)
     - closed in release 1.3: 480 spares, none connected

ECO 1 review
------------

The change of release 1.4, ``CTRL[4]`` with offset-binary DAC words made in
metals and vias on release 1.3 (specification, section Offset-binary DAC
words), was reviewed before the patch was written. The bench runs named here
are those of the patched bench (``eco/bench.patch``), and the runs are those of
the ``tfb_chip_eco1`` level.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - E1
     - Inverted at the interpolator's output word, blanked and zero words
       still leave as 0x0000, negative full scale on an offset-binary DAC. A
       plain XOR at the register's D pin also inverts the hold term, so bit 15
       flips on every rise of ``dac_clk``. An XOR after the register lets an
       update land inside the DAC's hold window, unseen, since the DAC hold
       check rests on the multicycle exception.
     - serious
     - ``dac_data[15]`` loads (loaded bit XOR ``CTRL[4]``) on every load,
       blank and zero loads included, and holds otherwise, with nothing but
       the pad's buffers after it. The RTL patch and the ECO take that form.
     - bench ``reload +offset_binary=case`` (words, blanked words and a
       mid-turn switch in both formats against the patched model);
       sign-off's equiv and rtl
     - closed in release 1.4: bench passes on RTL and both netlists, equiv and rtl proved
   * - E2
     - Without ``clock_tree`` kept, nothing reports the reconnected spare
       flop, and an ``except`` that matches no change fails the check.
     - moderate
     - ``clock_tree`` is kept in the locked ``[frozen]`` table, and
       ``signoff/tfb_chip_eco1.toml`` lists exactly the ``CTRL[4]`` flop under
       ``except``.
     - sign-off's frozen
     - closed in release 1.4: 11 of 11 items, no unmatched name
   * - E3
     - The reset tree fills every leaf to the fanout limit of 8 but a few, so
       a ninth ``RESET_B`` on the ``CTRL`` leaf breaks the limit, and no
       buffer can be added.
     - moderate
     - The ECO stage takes the nearest leaf with room of the tree that clears
       the other ``CTRL`` bits, and the nearest ``core_clk`` leaf with room
       whose arrival lies within 30 ps of the ``CTRL`` register's.
     - sign-off's electrical and slack; recovery and removal at slow and
       fast from ``eco/eco1_paths.tcl``
     - closed in release 1.4: clock leaf 7 to 8 loads, reset leaf 5 to 6; recovery +3.442 ns slow, removal +1.038 ns fast
   * - E4
     - Software arms a harmonic change (0x0009), the turn start applies it
       between a read and a write of ``CTRL``, and the write of 0x0019 sets
       ``ARM`` again, so the next turn toggles the map bank back with the
       harmonic unchanged.
     - serious
     - The interface and the specification say that ``CTRL`` is written from
       software's own copy, with ``ARM`` and ``DP_RESET`` at 0 unless they
       are meant, and give the outcome.
     - bench ``reload +offset_binary=case``: a ``CTRL[4]`` write with ``ARM``
       at 0 across the turn start where the change applies, with exactly one
       change seen; the read-modify-write order fails it (seen once)
     - closed in release 1.4
   * - E5
     - Sign-off counts every net whose shapes differ, neighbours that the
       router moves included, so a bound on rerouted nets drawn from the
       change is missed by an amount that nobody can predict.
     - minor
     - ``nets_rerouted`` is recorded as a goal without a bound. The ECO
       stage writes the nets that it touched to ``reports/eco_nets.txt``.
     - sign-off's frozen and goals
     - closed in release 1.4: 100 rerouted, 27 touched

ECO 1 cases
-----------

A second review worked cases through the requirements, the specification and
the change's section, without a part in the change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - case
     - severity
     - outcome
     - covered by
     - state
   * - R1
     - ``CTRL.DP_RESET`` or a FIFO slip with the bit set or clear.
     - none
     - The bit is kept, and blanked words leave as 0x8000 (0x0000 with the
       bit clear) through the reset, the sweep and the blanking count. One
       slot processed before the reset may still leave unblanked, as in
       release 1.3.
     - bench ``dpreset +offset_binary=resets`` (1,024 blanked words at
       0x8000 at least)
     - closed in release 1.4
   * - R2
     - ``rst_n`` with the bit set: the DAC takes no word while ``rst_n`` is
       low, then 0x0000, negative full scale, from the third ``core_clk`` edge
       after the release until software sets the bit, about 1 ms with the
       programming order. A ``CTRL`` write in the first core cycle after
       ``rst_n`` cannot happen, since the earliest SPI write lands about 170
       core cycles later.
     - moderate
     - The specification's reset table and the integration notes give the
       code, ``kick_blank`` as the board's guard, and ``CTRL[4]`` in the first
       ``CTRL`` write after reset (programming order, step 2).
     - bench ``dpreset +offset_binary=resets``: bit set in the first allowed
       frame after ``rst_n`` and after ``DP_RESET``, 0x0000 after ``rst_n``
       until it is set
     - closed in release 1.4
   * - R3
     - The new register is on no scan chain. A shift runs the bus logic with
       scanned values, so pattern generation takes the bit as unknown, and
       ``dac_data[15]`` and ``bus_read_data[4]`` capture an unknown after a
       shift. The requirements ask for full scan.
     - moderate
     - Not fixed: a metal-only change cannot stitch the flop without moving
       the chains' ends, and the change keeps it off the chains. The
       specification states it as the one exception to full scan, and
       ``rst_n`` clears the bit before functional use.
     - scan flush of the ECO's netlist (chains unchanged)
     - open: listed exception
   * - R4
     - A clock leaf below a clock gate would lose writes, and the SPI frame
       reset would clear the bit at the end of the frame that set it.
     - serious if taken
     - The specification names the leaf kinds: a ``core_clk`` register tap's
       leaf reached through buffers only, and the tree of the core reset
       synchronizer. The ECO stage walks from the trunk through buffers only,
       and from the ``CTRL`` register's reset pin up to that tree's root; its
       log names both leaves and the root.
     - ECO stage log; sign-off's clocks and slack
     - closed in release 1.4: ``clknet_leaf_25_clock_tap_middle_north_net``, ``u_core/core_rst_n`` tree
   * - R5
     - The update edge is inside the chip, so the first new-format word needs
       a rule at the ports.
     - minor
     - The interface's meeting table gives it: old format before the write's
       last ``spi_sck`` rise, new format more than 14 core cycles after it,
       one change in between.
     - bench: the first new-format word 2 to 14 core cycles after the last
       bit (5 and 6 seen); an extra fixed stage of a few cycles would still
       pass
     - closed in release 1.4
   * - R6
     - A probe or a switch while kicks leave sends words offset by half
       scale, and one write that clears ``OUT_EN`` and sets the bit lets four
       loads leave unblanked in the new format.
     - serious
     - The specification and the integration notes set the bit only during
       initialization, before ``OUT_EN``, and probe only with ``OUT_EN`` at 0
       and ``STATUS.BLANK`` at 1.
     - text only; no bench run writes the unsafe order
     - closed: text
   * - R7
     - At an alignment that stretches a low phase of ``dac_clk``, the
       register loads on two edges in a row, so bit 15 may change on an edge
       where ``dac_clk`` stays low.
     - minor
     - The specification's section Switching says so; the DAC's windows allow
       it as they allow any load.
     - text; no bench run lands a switch on a stretch
     - closed: text
   * - R8
     - A read-modify-write across the apply turn makes the new harmonic run
       on the old bank's map with a stale ``MAP_RATIO``.
     - serious
     - The specification and the interface state the consequence and keep
       ``CTRL[4]`` out of traffic.
     - as E4
     - closed in release 1.4
   * - R9
     - Timing of the new paths and the place of the inversion.
     - none
     - The ECO uses the register's existing hold select, so the ``dac_clk``
       net takes no load, and the read-back term acts only while ``CTRL`` is
       read.
     - ``eco/eco1_paths.tcl`` on the ECO's extraction; sign-off's slack;
       ``make handoff-check`` on the ECO
     - closed in release 1.4: ``dac_data[15]`` setup +2.986 ns slow (base +4.614 ns)
   * - R10
     - Statements from release 1.3 read wrongly next to the bit: the blanked
       code called zero, the latency, the board's alternative and the
       meeting table.
     - minor
     - Reworded to the zero code in the selected format; the meeting table
       and the programming order carry the bit.
     - text only
     - closed: text

Derivative review
-----------------

The derivative ``tfb_chip_t16`` (specification, section Derivative at 16 taps)
changes the architecture, so its plan went through the same review, on the
requirements and the plan alone. No serious fault was shown. The review's
recomputed budgets agreed with the plan to within a few per cent: the macro
area, the pads, channels above 150 um, hold cells at about 1.2% of the cell
area, 16 multiplier slots for 15 stored taps and the newest, and 0x1C to 0x1F
free for the new taps. The bench runs named here are those of the derivative's
bench at 16 taps, and the runs are those of the ``tfb_chip_t16`` level. Each
row stays open until its test or run has been done. Run 33 is the derivative's
first full pass (runs record 20).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - T1
     - ``CTRL[4]`` set, then ``CTRL.DP_RESET``. The registers keep the bit,
       and the blank lasts the sweep and 17 turn starts. If the forced zero
       were applied after the format, the DAC would sit at negative full
       scale through the blank and then step by half its range.
     - serious if taken
     - None new. ECO 1's form (E1) applies the bit on every load, blank and
       zero loads included, so blanked words leave as 0x8000. The derivative
       keeps that form in its RTL.
     - bench at 16 taps with the bit set across a datapath reset, a FIFO
       realignment and a turn-tag mismatch, every blanked word 0x8000
     - closed: the derivative's ``slip`` run with ``+t16=offset_binary``
       finds every blanked word 0x8000 through a datapath reset and a FIFO
       realignment and every word 0x8000 during a tag miss, at 16 taps on
       RTL and on both netlists (sign-off ``bench`` and ``gatesim``, run 33)
   * - T2
     - The base's south tier places history 2 alone with a macro's back
       across its channel, and its channel split counts four halos. Four
       history macros in two mirrored pairs need six halos and other
       orientations, so a shared script must change. That puts the base's
       byte-identical rebuild and ECO 1 at risk, and the floorplan check's
       orientations differ by level.
     - moderate
     - Each level states its macro order, tier and orientation in a table in
       its level file, which the unchanged placement code and the floorplan
       check read. Every change to a shared script is followed by ``make
       check-base``.
     - ``make check-base`` equal to run 30's checksums after the derivative's
       script changes; the floorplan check on both levels (``make
       check-floorplan``, ``make t16-check-floorplan``)
     - closed: ``make check-base`` after the script changes gave run 30's
       ``final.odb`` and ``final.gds`` and ECO 1 on it release 1.4's
       (runs record 20); the floorplan check's macro table line passed on
       the base's and the ECO's released databases and on the derivative's
       placed and final ones (run 33), and fails on a copy with history 1
       turned
   * - T3
     - With a third level, a miss on the derivative would make the whole
       ``make signoff`` run OPEN, and the released base and ECO 1 would read
       as reopened. CI also grows.
     - minor
     - The README gives each level's verdict, and a row of the derivative
       does not reopen the base or ECO 1. CI's time with three levels is
       measured and held within its 20 minutes.
     - the README's verdict table per level; the CI log's time
     - closed: the README gives each level's verdict on its own row, and
       CI with the derivative's steps (sources, model, function checks,
       placement and early run, beside the base's) passed 17 of 17 steps in
       606 s on a clean clone (runs record 20); ``make signoff`` with three
       levels has not run whole
   * - T4
     - Sixteen full-scale products reach 2^34 and need 36 bits. A sum sized
       for 12 taps would wrap in that case.
     - serious if taken
     - None in the RTL. The tap accumulator and the filter sum are 36 bits at
       every tap count, which holds sixteen full-scale products, and the
       saturation acts after the gain as in the base.
     - bench case at 16 taps with every coefficient and history value at
       full scale of both signs, against the model at 16 taps
     - closed: the derivative's ``ramp`` run with ``+t16=fullscale``
       reaches 2^34 in the all-0x8000 case and saturates both ways in the
       mixed-sign case, equal to the model (run 33); a 35-bit sum fails it
   * - T5
     - The south channels' gate taps sit about 70 um further from the centre
       line, an estimated 10 to 20 ps more branch delay, against 96 ps of
       margin (3.404 ns at slow in run 30 against 3.5 ns).
     - minor
     - The derivative's tree uses the base's target and taps, and its first
       tree is judged on insertion and skew with each SRAM clock pin
       counted.
     - ``check_clocks.tcl`` at slow and fast on the derivative's first routed
       database, on sign-off's parasitics
     - closed, with little room: run 33 gives ``core_clk`` insertion
       3.464 ns and skew 0.586 ns at slow, 1.659 ns and 0.306 ns at fast,
       with all nine SRAM clock pins counted. Insertion came 60 ps later
       than the base's, not 10 to 20 ps. Release 1.5 missed it (3.571 ns
       at slow); release 1.6, with the derivative's falling-edge trim
       stage, gives 3.488 ns and 0.580 ns at slow, 1.720 ns and 0.257 ns
       at fast (runs records 21 and 22)

Derivative cases
----------------

A second review of the derivative worked four cases through its section
(specification, section Derivative at 16 taps), the sections that it relies
on, the requirements and the derivative's RTL, the frozen RTL with ECO 1's and
the derivative's patches applied, without a part in the section. Where a case
needed it, the model ran at 16 taps, or a unit simulation (Icarus) of
``tfb_fir`` at 16 taps with a behavioural stand-in for the 256x64 macro. Those
runs are the review's own and are not kept in the repository. No bench, flow
stage or sign-off ran for the review. No bench run at 16 taps exists yet, because the
derivative's bench patch is not in the repository, so every row stays open
until its bench case or run has been done.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - V1
     - ``rst_n``, or ``CTRL.DP_RESET`` with ``CTRL[4]`` set, then 17 turn
       starts. The blank, the zero code (0x0000 after ``rst_n``, which clears
       ``OUT_EN`` and the bit, and 0x8000 after ``DP_RESET``), the sweep of
       all four history SRAMs and the count are as stated. The first crossing
       after the alignment is turn start 1, because ``marker_pending`` is one
       after either reset. That turn runs from the alignment to the first turn
       marker, so it is partial and its slots are numbered from an arbitrary
       bucket. When the blank lifts at the 17th turn start, some reads take
       kicks filtered in turn 16. These are the kicker reads that wrap into
       turn 16 at a same-pass offset and, with ``OFFSET_TURNS = 1``, every
       read of turn 17 that finds its kick. Their ``FIR_COEF15`` tap holds
       turn 1, which is another bunch's value where turn 1 reached the slot
       and the sweep's zero elsewhere. The claim of section Blanking that
       every tap holds a real turn before a kick leaves therefore fails for
       one pass. The base has the same gap at its 13th
       turn start, so row 11 is only partly closed.
     - moderate
     - Either the blank holds until turn start ``FIR_TAPS + 2``, the 18th at
       16 taps (``TURNS_NEEDED`` in ``tfb_core.v`` and the model's count), or
       section Blanking states that the first pass after the blank may carry
       the partial first turn or the sweep's zeros in its oldest tap. The
       choice concerns every level, since the base counts the same way.
     - The model at 16 taps, with 32 buckets, two samples a bucket, the
       alignment 10 buckets after a marker and only ``FIR_COEF15`` set, gives
       7 kicks of turn 17 that differ from the filter on real turns at a
       12-bucket offset, and 29 at a 2-bucket offset with
       ``OFFSET_TURNS = 1``. None differ with the alignment on a marker or
       after turn 17, and 12 taps give the same counts at turn 13. A bench
       case at 16 taps with that set-up must check against a filter of real
       turns, because the model follows the same count.
     - closed: fixed in the derivative's RTL (the blank lifts at turn start
       ``FIR_TAPS + 2``, commit ``ed5c941``) and stated for the released
       levels in section Blanking, whose frozen RTL keeps the count. The
       bench's real-turn case at 16 taps (``+test=offset +t16=real_turns``)
       failed on the old count and passes on the new (runs record 21). It is
       not run at the released levels, where it would fail by design. That
       first fix was one turn short at ``OFFSET_TURNS = 1`` (row B1).
   * - V2
     - Harmonic 128 to 256 and back, with history 3 holding ``hist[13]`` to
       ``hist[16]``. Every history SRAM is read at the source row and written
       at the home row in the same cycles, and history 3's lane 0 takes
       history 2's lane 3 from the same read. After 128 to 256, rows 128 to
       255 of all four SRAMs hold new slots 0 to 127 and rows 0 to 127 hold
       new slots 128 to 255, each with old slot ``s >> 1``'s values behind its
       newest. History 3's values carry, and slots ``2j`` and ``2j + 1`` are
       filtered on old slot ``j``'s history for 15 turns. Back at 128, new
       slot ``s`` keeps row ``map[2s]`` in all four SRAMs. The answer is
       right, but section Harmonic change and the map still gives 12 turns to
       a row and the SRAM slot table lists history 0 to 2, and the
       derivative's section does not say that history 3 follows the same
       rows. The harmonic cases write only ``FIR_COEF0`` to ``FIR_COEF11`` and
       arm the first change after 16 turn starts, so at 16 taps history 3
       never reaches the DAC and the change meets the turn start where the
       blank lifts.
     - minor
     - One sentence in section Derivative at 16 taps: history 3 is read at
       the source row and written at the home row like the others, and a row
       holds 16 turns. The derivative's harmonic cases write 16 coefficients
       with ``FIR_COEF12`` to ``FIR_COEF15`` nonzero and arm the change after
       the 17th turn start.
     - Unit run of ``tfb_fir`` at 16 taps at the full bucket rate with the
       maps of section Harmonic change and the map. Its 896 kicks and every
       word of the four history SRAMs agree with a row model, and no slot
       reads a row already rewritten in its turn. A mutant that feeds history
       3 from history 1 gives 256 differing words. Bench ``harmonic``,
       ``harmonic_up`` and ``harmonic_down`` at 16 taps.
     - closed: the sentence is in section Derivative at 16 taps, and the
       derivative's ``harmonic`` run (cases regenerated at 16 taps with
       ``FIR_COEF12`` to ``FIR_COEF15`` nonzero, the change armed after the
       blank, and the generator's check that the kicks after each change
       depend on history 3) passed in run 33
   * - V3
     - Every coefficient and every history value at full scale of both signs
       at 16 taps. The section is right and complete. Each product is at most
       2^30, and the two 28-bit partial sums of each cycle hold the four
       split products with room to spare. The 36-bit accumulator and filter
       sum hold 16 x 2^30 = 2^34, which needs all 36 bits. After the shift,
       2^19 fits the 21-bit register, and the gain products and the 29-bit
       shifted sum hold 2^19 x 65,535 / 256 before the saturation. Nothing
       wraps.
     - none
     - None to the text. The bench case of row T4 must fill the history
       through the ADC input, with the resampler saturated for 16 turns,
       because history 3 has no SRAM command target. It also needs 16
       coefficients.
     - Unit run of ``tfb_fir`` at 16 taps against the section's formula.
       With everything at -32768 the sum is 2^34, 524,288 after the shift,
       and the kick is 0x0800, 0x7FFF and 0x7FFF at ``GAIN`` 0x0001, 0x0100
       and 0xFFFF. With -32768 against 32767 the shifted sum is -524,272 and
       the kick 0xF800, 0x8000 and 0x8000. With 32767 squared it is 524,256
       and 0x07FF. 64 random buckets at the full rate agree. The bench case
       of row T4.
     - closed: the derivative's ``ramp`` run with ``+t16=fullscale``, which
       fills the history through the ADC input, passed in run 33 (row T4)
   * - V4
     - ``CTRL[4]`` through resets and scan. The section and section
       Offset-binary DAC words give it correctly. ``rst_n`` clears it through
       the core reset synchronizer (``rst_n`` itself in test mode). The
       datapath reset, a FIFO slip and a tag miss leave it alone, and the
       ``dac_data`` register loads blanked and zero words as 0x8000 while it
       is 1. A tag miss gives 0x8000 only where no neighbouring kick overlaps
       the slot, as the section's wording allows. ``scan_replace`` makes the
       register a scan flop on a ``core_clk`` chain, so a shift shows chain
       data on ``dac_data[15:8]`` and a capture loads a known bit. One point
       is missing. The ``CTRL`` write that requests ``DP_RESET`` also loads
       bit 4 from its own word, like ``OUT_EN``, so a write of 0x0002 clears
       the bit. The reset keeps it, but the write does not.
     - minor
     - The section says that the write which requests the datapath reset
       carries bit 4 from software's own copy of ``CTRL``.
     - Bench at 16 taps: ``dpreset +offset_binary=resets``, and ``slip`` and
       ``offset`` with the bit set, every blanked word 0x8000 (row T1). The
       scan shift simulation through every chain of the derivative's netlist,
       with the ``CTRL[4]`` flop in a ``core_clk`` chain's list, and the
       four-state simulation after ``rst_n``.
     - closed: the sentence is in section Derivative at 16 taps; in run 33
       the bench runs of row T1 passed, the scan check found the register on
       chain 4, and the four-state check passed
   * - V5
     - Software on a 0x7FB2 chip programs it after ``rst_n`` from the
       integration notes, which name no derivative. Step 1 of the programming
       order expects ``ID`` 0x7FB1, ``CTRL[4]`` is given for release 1.4
       only, and step 4 does not say that ``FIR_COEF12`` to ``FIR_COEF15``
       must be written. The derivative's section relies on these notes for
       the board's part of the bit.
     - minor
     - The integration notes give each level's ``ID``, ``CTRL[4]`` on
       ``tfb_chip_t16`` and its 16 coefficients.
     - text only
     - closed: section 16-tap derivative of the integration notes
   * - V6
     - The section says that the bench checks the derivative against the
       model at 16 taps. At 16 taps the model takes target 6 as history 3,
       because its history targets (3 to ``2 + FIR_TAPS / 4``) are tested
       before the delay target, and it returns ``ID`` 0x7FB1. A two-word
       ``SRAM_STREAM`` load to target 6, address 5, writes lanes 12 to 15 of
       history row 5 and leaves delay word 5 at zero, where the RTL writes the
       delay word. Case ``readback`` reads the delay SRAM in traffic, so its
       expected words would be wrong at 16 taps. The derivative's bench patch
       does not exist yet, and the bench and ``generate.py`` still have 12
       taps and 0x7FB1.
     - moderate
     - The model takes at most three history targets (3 to 5) at every tap
       count and its ``ID`` by level. The derivative's bench patch sets 16
       taps, 0x7FB2 and the cases' 16 coefficients.
     - A model unit test at 16 taps for a load and read of target 6 and for
       ``ID``. Case ``readback`` at 16 taps.
     - closed: the derivative's bench patch gives the model its history
       targets 3 to 5 at every tap count and ``ID`` by tap count, with model
       checks at 12 and 16 taps (38 of 38), and ``readback`` at 16 taps
       passed in run 33

Blank count and later levels
----------------------------

These rows concern the blank count and the checks of each level after release
1.6, with ECO 2 (specification, section Second metal-only change) as the
fourth level. Bench runs are those of the level named, and CI and release runs
are those of every level.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - B1
     - The count ``FIR_TAPS + 2`` of row V1 is one turn short at
       ``OFFSET_TURNS = 1``. Take 12 taps and harmonic 16 at two samples a
       bucket, so that ``D * inc`` is 5 buckets, ``KICK_OFFSET_INT`` 7 (below
       the same-pass 8.5 buckets, hence ``OFFSET_TURNS = 1``), only
       ``FIR_COEF11`` set and the alignment 2 buckets after a marker, so that
       slots 14 and 15 keep the sweep's zero in turn 1. At the 14th turn
       start the kicker reads slot 14 with ``kturn`` 13 and ``tk`` 12, and
       turn 13's word for that slot lands only 3 samples later, so turn 12's
       kick is used, whose oldest tap is the zero. The output interpolator
       also spreads turn 13's last reads, with ``tk`` 12, into the first
       slots of turn 14. With ``OFFSET_TURNS = 1`` and an offset between
       ``D * inc`` and ``(D + WRITE_SAMPLES) * inc``, a read that wraps back
       at a turn start finds the word of two turns before, so a kick that
       leaves in turn ``L`` can have been filtered in turn ``L - 2``. The
       derivative has the same gap at 16 taps, and its real-turn case (24, 17
       and 4 half buckets) never put a read in that window.
     - moderate
     - The blank lifts at turn start ``FIR_TAPS + 3``, which holds for every
       offset: the 15th at ``tfb_chip_eco2`` (in metal) and the 19th at
       ``tfb_chip_t16`` (RTL). Section Blanking gives the filter turn of a
       kick by ``OFFSET_TURNS`` and derives the count. ``tfb_chip`` and
       ``tfb_chip_eco1`` keep ``FIR_TAPS + 1``, so their blank can lift up to
       two turns early (row V1). The model counts by level.
     - The real-turn case (``+test=offset +real_turns``) at 12 taps with
       ``FIR_COEF11`` on ``tfb_chip_eco2`` and at 16 taps with
       ``FIR_COEF15`` on ``tfb_chip_t16``, with sub-cases at
       ``OFFSET_TURNS = 1`` and 14 and 11 half buckets beside those at 24, 17
       and 4, at the alignment on a marker and 2 and 10 buckets after one.
       Copies of the RTL with the count at ``FIR_TAPS + 1`` and ``+ 2`` at 12
       taps and at ``FIR_TAPS + 2`` at 16 taps must fail it.
     - closed on RTL: the case passed in sign-off's bench at
       ``tfb_chip_eco2`` and ``tfb_chip_t16``, 97 or 129 kicks checked in
       each sub-case. Run alone (``+test=real_turns``) on copies of the RTL,
       it failed at 12 taps on ``FIR_TAPS + 2`` in the 14 and 11 half-bucket
       sub-cases aligned 2 and 10 buckets after a marker (10 misses), at 12
       taps on ``FIR_TAPS + 1`` from the 14 half-bucket sub-case aligned on a
       marker on, ``OFFSET_TURNS = 0`` included (stopped at 20 misses), and
       at 16 taps on ``FIR_TAPS + 2`` in the same four sub-cases as at 12
       taps (10 misses). The earlier sub-cases passed on ``FIR_TAPS + 2``.
   * - B2
     - ECO 2 changes ``ID`` to 0x7FB3. Each level's bench compared ``ID``
       with a constant of its own, and nothing held those constants to the
       interface's table of registers by level, so a level could carry the
       ``ID`` of another with a bench that agrees.
     - minor
     - Each level's bench takes ``ID`` from the interface (section Registers
       by level): 0x7FB1 at ``tfb_chip`` and ``tfb_chip_eco1``, 0x7FB3 at
       ``tfb_chip_eco2`` and 0x7FB2 at ``tfb_chip_t16``. It reads ``ID`` in
       the first frame after ``rst_n``, in every case program and among the
       reset values, and a wrong value fails the run. The model and the
       four-state bench give the same value by level.
     - bench ``latency``, ``spi``, ``resets`` and every case run at each
       level
     - closed on RTL: every level's bench passed with its own ``ID``, and
       ECO 2's bench failed its ``spi`` run on ECO 1's RTL, which reads
       0x7FB1 (4 misses)
   * - B3
     - No checksum for the derivative. ``make signoff`` and ``make
       check-base`` compare the base's and ECO 1's ``final.odb`` and
       ``final.gds`` with their releases' checksums, but nothing records or
       compares the derivative's, so a rebuild that differs from the release
       would pass unseen.
     - minor
     - The derivative's full checksums of ``final.odb`` and ``final.gds`` are
       recorded from release 1.7 in the runs folder and compared by the
       checksum step of ``make signoff`` and ``make check-base``.
     - the release's checksum step; the run is in runs record 23
     - closed: release 1.7 (run 40) recorded the derivative's and ECO 2's
       checksums, and from then on ``make signoff`` compares every
       checksum file in the runs folder and ``make check-base`` compares
       them after the base and ECO 1. No run has compared them yet. Run 40
       built the derivative equal to its development build, run 38.
   * - B4
     - No early run on the ECO levels. CI runs ``signoff run --early`` on the
       base's and the derivative's placed databases only. ECO 1's and ECO 2's
       patched RTL is simulated but never synthesized in CI, so a fault in
       their netlists' constraints or taps would first show at the metal-only
       stage.
     - minor
     - CI synthesizes each ECO level's patched copy and runs ``signoff run
       --early`` on its netlist.
     - CI's log with four early verdicts; the run is in runs record 23
     - closed: CI on a clean clone of ``8f6e288`` gave SIGNOFF PARTIAL on
       all four early runs. On the ECO netlists the early run's
       exception item is open on a row that starts with 'tool:', because
       the two ``llrf_data`` exceptions end on scan inputs that only the
       placement's stitching joins
