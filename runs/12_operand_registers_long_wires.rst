Run 12: operand registers ahead of the multipliers, long-wire ECO
=================================================================

Release 1.0 missed setup by 1.489 ns, and every path of the worst group had
the same shape: a ``stage`` register, six buffers of its fanout tree, the
resampler's coefficient and sample selects, then a 16 x 7 multiply. The select
and its decode took about 2 ns before the first partial product. The FIR's
lane-0 value select (``stage[2]``, 64 loads behind six buffers) cost it about
1.3 ns in the same way.

RTL change
----------

We moved the selects off the multiplier inputs without a change of cycle:

- The resampler's ``coef_a`` and ``coef_b`` load the SRAM word at ``t0+5``
  and shift down by one coefficient after each tap multiply, so both
  multipliers always read bits ``[15:0]``.
- The sample select leaves a register of its own (``early_first``,
  ``early_second``, equal to ``stage[2] | stage[3]``). Synthesis merged the
  two into one.
- Each FIR multiplier's ``value_ahead`` takes lane 0 straight from its history
  SRAM's output at ``t0+5``, beside the datapath register, so the multiplier
  reads a register for every lane but the newest tap's.

Two SRAM outputs now pass one multiplexer before their register, which the
specification records (SRAM slots). The read paths had 1.19 ns (coef) and
1.27 ns (history) of slack in release 1.0. The bench's first try caught a
coefficient entry that stopped shifting one tap early (11 of 17 runs failed);
after the fix the bench passed 17 of 17, with latency 28 cycles as before.
The 128 resampler coefficient registers are no longer held at their SRAM
pins, since their D input is the multiplexer's (624 registers held, against
752).

Flow stage by stage
-------------------

Flow figures are the stages' own (placement estimate, then global routes, then
the flow's extraction without derate). Run 12 is commit ``129e978`` through
detailed routing; the ECO stages below are from commit ``537472c``, rerun on
run 12's routed database (both at ``THREADS=10``).

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0
     - run 12
   * - placement, setup
     - -0.182 ns
     - +0.091 ns
   * - clock tree, setup (``irq`` excluded)
     - -1.035 ns
     - met (``irq`` -1.205 ns)
   * - global routing, after the third session
     - -1.544 ns, TNS -71.1 ns, overflow 799
     - -1.151 ns (``irq``; core -0.91 ns), TNS -18.9 ns, overflow 264
   * - detailed routing, router violations
     - 0
     - 18
   * - routed, worst setup (flow extraction)
     - -2.296 ns
     - -3.194 ns (``u_turn_delay/sram_address[1]``)

Two new faults came from the routed database:

- A ``sg13g2_a22oi_1`` in the turn delay drove 481 fF straight into
  ``sram_address[1]`` (6.1 ns of slew). The ECO's ``repair_design`` did not
  touch it, because in that session the resizer judges nets by wire load
  (EST-0027), not by the extraction. The ECO now reads the violators of
  ``report_check_types`` on the extracted parasitics and puts a
  ``sg13g2_buf_8`` beside each weak driver (39 of 88 nets; pads, macros, tie
  cells and strong buffers are left alone).
- The router left 18 shorts between two SRAM tie nets (``net431``,
  ``net364``), the supply and a clock net near history 2. The repair round
  kept them, because those nets had not changed. A signal net named in the
  input's router report is now routed again with the changed nets.

The ECO's repair round then routed to 0 violations, and its extraction read
core setup -0.17 ns and ``irq`` -1.03 ns. The hold round added 3 delay cells
and routed clean.

Sign-off
--------

``SIGNOFF FAIL``, 24 checks passed. Of the eight own checks, six passed; the
whole sign-off and the clock targets failed. The only failing item was the ``clocks``
pending row, which had nothing left to cover (clock slew 142 ps, against 175
ps in release 1.0), and which is now removed. Open: mutants, routing (the
'tool:' row only), slack and electrical. With the row removed, sign-off's
slack, clocks and electrical checks ran again on the same database
(``--only``): clocks passed and the other two are open under their rows. The
whole run was not repeated.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run 12
   * - setup, slow, func (sign-off)
     - -1.489 ns, 129 endpoints
     - -0.495 ns, 66 endpoints (``u_turn_delay/sram_address[6]``)
   * - outputs late
     - ``irq`` -1.062 ns
     - ``irq`` -1.081 ns, five ``dac_data`` pins up to -0.412 ns
   * - setup, typical
     - met
     - +0.278 ns
   * - hold, worst of both modes and three corners
     - +0.015 ns
     - +0.028 ns
   * - ``core_clk`` skew slow / fast (own)
     - 0.586 / 0.300 ns
     - 0.746 / 0.327 ns, fails at slow
   * - ``core_clk`` insertion slow (own)
     - 3.297 ns
     - 3.405 ns
   * - clock slew, typical
     - 2 pins over (175 ps)
     - 0 over (142 ps)
   * - slew / load / fanout pins over, slow
     - 88 / 34 / 1
     - 40 / 28 / 1
   * - router violations, DRC, LVS, antenna
     - 0, clean, clean, 0
     - 0, clean, clean, 0
   * - static IR drop VDD / VSS
     - 0.47% / 0.36%
     - 0.39% / 0.34%
   * - power at the workload, typical
     - 41.0 mW
     - 40.8 mW
   * - hold buffers (own)
     - 0.87% (395 cells)
     - 0.99% (445 cells)
   * - DC current (own)
     - 0.34 of the limit
     - 0.77 of the limit (Metal1 rail)
   * - cell area
     - 737,296 um2
     - 732,776 um2

The missing endpoints are now the register file's SRAM write data (24) and
FIR coefficient registers (14), FIR history products (14), five
``kick_offset_frac_reg`` bits, four ``bus_read_data`` bits, two resampler
products and the turn-delay address bit. Electrical misses left are mostly
tied SRAM inputs (BIST data and mask pins) at the end of long tie nets, and
the ``test_mode`` pad's core-side net, which the long-wire rule leaves alone
because a pad drives it.

Clock skew
----------

The own clock check fails at the slow corner: ``core_clk`` spreads over 0.746
ns. The latest sink is ``u_tracker/step_start`` at 3.220 ns from ``p2c``,
below the tracker's step clock gate. That gate's tree (88 registers) measured
0.872 ns below the gate at the tree stage and set the registers' target
(2.864 ns); after routing it comes out about 0.3 ns later than the mean. Its 88
registers spread over 490 x 380 um (x 590 to 1,083 um, y 1,311 to 1,689 um)
behind 31 tree buffers, and ``step_start`` sits at the far corner from the gate
(848, 1,500 um). The next run must build the step gate's tree shallower, for
example with one gate for each half of its registers, or place the gate at
their centre. Not tried here, because the change needs the tree stage
and a whole run again.

'tool:' row tried again
-----------------------

Sign-off 1.6d's ``routing`` check again counted the 53 signal ports' bond pad
pins on TopMetal2 as routing above Metal5. The row stays.

Stricter antenna deck
---------------------

``scripts/strict_antenna.sh`` ran once on run 12's GDS (29 minutes): 6 gates
at a ratio up to 207 on each of Metal4, Metal5, TopMetal1 and TopMetal2 (24
markers), none over 220. Release 1.0 had 2 gates at 201.

Left out
--------

``make handoff`` was not run on this database; release 1.0's views stand. The
pad order, board timing and clock report tables in ``doc/`` were written from
this database by ``make board-docs``.
