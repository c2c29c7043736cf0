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
