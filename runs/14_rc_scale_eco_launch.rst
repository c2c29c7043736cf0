Runs 17 to 19: sign-off's capacitance scale, ECO order, early launch
=====================================================================

Run 15 left setup 0.147 ns short at slow, 16 slew and 24 load misses and
``dac_data[7]`` 0.035 ns outside its board window, while the flow's own
extraction had read the core's paths as met. These runs changed the parasitics
that every stage reads, the scan stitching and the ECO stage. The RTL and
synthesis are run 15's.

Causes read on run 15's database
--------------------------------

- Capacitance scale. Sign-off extracts once and writes each corner's SPEF with
  its own capacitance unit: ``*C_UNIT 1.12 PF`` at slow, ``0.88`` at fast and
  ``1`` at typical. The flow estimated and extracted every corner at 1. Read in
  a flow session with sign-off's scale, run 15's final database gave sign-off's
  own figures (-0.147 ns on ``second_high[22]``, the same 16 slew and 24 load
  misses), where the flow had read a ``sg13g2_nor3_1`` into 126 fF at 2.49 ns of
  slew, under its 2.51 ns limit, and sign-off 2.77 ns.
- ``dac_data[7]``. Scan stitching, which runs after the output registers are
  placed at their pads, ended a chain on ``dac_data[7]``'s register, so its Q
  also drove the ``dac_data[1]`` pad's scan-out mux 555 um away: 128 fF and
  0.89 ns from clock to output. The flow never sees this path, because the
  placement SDC leaves out the forwarded ``dac_clk``.
- SRAM outputs. The ECO's long-wire pass skipped nets driven by a macro, and
  the resizer leaves them alone, so history 2's outputs kept up to 126 fF
  against 64 fF.

Changes
-------

- ``flow/rc.tcl`` sets each corner's layer and wire estimates at sign-off's
  scale, with sign-off's cut resistances, for every stage, and reads a stage's
  SPEF into each corner through a copy with that corner's ``C_UNIT``
  (``extract.tcl``, ``eco.tcl``). Commit ``1e667dd``.
- Each chain's last register drives its scan-out mux through a
  ``sg13g2_buf_4`` beside it (``flow/stitch.tcl``). Commit ``1e667dd``.
- The ECO's long-wire pass puts a ``sg13g2_buf_4`` at an SRAM output over its
  limit. Commit ``1e667dd``.
- ECO order (run 18, commit ``39ce669``): the wire buffers come before setup
  repair, and the second round repairs slew, load and setup again on the first
  round's routes.
- ECO clock slew and early launch (run 19, commits ``efb15fa`` and
  ``47b0f7a``): see below.

Run 17: the flow at sign-off's scale
------------------------------------

Run 17 (commit ``1e667dd``) ran every stage from the floorplan, with run 15's
synthesis. With the slow corner's capacitance 12% higher, the placement ended
at -0.036 ns (run 15: +0.026 ns) and the tree stage moved its register target
to 2.980 ns from ``p2c`` (run 15: 2.734 ns), because the latest gate branch
came out 0.360 ns late against 0.224 ns. The falling-edge flops stay pinned
below the insertion limit, so the registers' spread grew: ``core_clk`` skew
0.524 ns at slow (run 15: 0.411 ns).

The ECO's own extraction now reads what sign-off reads. Its setup repair
reached every core path, but the critical-wire buffers that followed it and
the routes of its 540 changed nets left 11 endpoints short:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.28929 ns (at least 0),
     u_core/u_resampler/early_second$_DFF_PN0_/Q to u_core/u_resampler/first_high[21]$_DFF_P_/D;
     11 of 8878 endpoints miss, by 1.32 ns in all
   fail slew/func/typ_1p20V_25C: 187.94 ps (at most 150),
     u_core/u_fir/command_data[7]$_DFF_P_/CLK; 2 of 4146 pins over

Sign-off: ``SIGNOFF FAIL``, on clock slew. A leaf of the FIR command gate's tree
reached two registers 320 um from the other three. The worst setup path starts
at the resampler's sample select register, which its leaf clocked at 3.253 ns
(late derate) against 2.840 ns (early derate) at the product register, with
only 0.073 ns of common path credited: each branch below the trunk has delay
cells of its own, and the 5% derates on them are not shared. ``dac_data[7]``
met its window, and the SRAM outputs were within their load.

Run 18: ECO order
-----------------

Run 18 (commit ``39ce669``) repeated run 17's ECO from its routed database,
with the wire buffers ahead of setup repair and a second repair on the first
round's routes. The critical-wire buffers took the flow's setup TNS from -15.1
to -24.6 ns before repair, which then reached every core path again. After the
second round's routes the flow's own extraction read 2.614 ns of TNS, irq
included, worse than run 17's. Its sign-off was stopped, since it carries run
17's clock slew miss.

Run 19: clock slew and early launch
-----------------------------------

Run 19 (commit ``47b0f7a``) repeated the ECO on run 17's routed database with
two more passes in it. Sinks whose clock slew is over 0.17 ns at slow get a
``sg13g2_buf_8`` of their own (one, for the two FIR command registers). A
register that launches a failing path, arrives after the registers' mean and
has 0.5 ns at its own input is clocked one level higher in its leaf tree
(specification, section Launch registers):

.. code-block:: text

   ECO early launch: u_core/u_resampler/early_second$_DFF_PN0_ from clknet_leaf_1_clock_tap_middle_north_net
     to clknet_4_5__leaf_clock_tap_middle_north_net (clock 3.264 ns, mean 3.041 ns, input slack 3.804 ns)
   ECO early-launch registers: 10
   ECO early-launch registers: 5
   ECO after early launch   worst slack max -0.878   tns max -10.712

A first version of the pass matched register names with brackets as glob
patterns, so one register counted once for each failing endpoint, and it
moved the SPI bus address registers up into a tap's delay cells. That run was
stopped before its routes and is not counted.

Sign-off found one endpoint 0.055 ns short (the sample select into
``first_high[21]``), ``irq`` 0.949 ns late, and no slew, load or clock slew
miss. Its verdict was ``SIGNOFF FAIL`` only because ``signoff/pending`` still
held the electrical row, which sign-off asks to remove once nothing fails
under it.

Runs 20 and 21
--------------

Run 20 ran ``make signoff THREADS=10`` at commit ``47b0f7a`` from a clean
checkout with an empty ``build/``. Every database from synthesis to the GDS
came out bit-identical to runs 17 and 19 (SHA-256 of ``final.odb``
``2ffbca7081b4...`` in both). Its first sign-off still read the electrical row
in ``signoff/pending`` and gave ``SIGNOFF FAIL`` for that reason alone, so
``make signoff`` ran again in the same checkout at commit ``9c72ac0``, which
changes no flow file: every stage was found up to date and only sign-off and
the own checks ran:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.054814 ns (at least 0), u_core/u_resampler/early_second$_DFF_PN0_/Q
     to u_core/u_resampler/first_high[21]$_DFF_P_/D; 1 of 8878 endpoints miss, by 0.05481 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.94895 ns (at least 0), u_core/u_regs/irq$_DFF_PN0_/Q to irq
   SIGNOFF OPEN tfb_chip (not signed off): 26 passed; open: mutants, routing, slack; not applicable: frozen,
     rebuilt, levels, faults, record
   8 passed, 0 failed

Hold is +0.050 ns at fast in both modes, IR drop 0.45% on VDD and 0.36% on
VSS, DC current at most 0.83 of the limit (a 0.10 um Metal1 VSS segment),
power 41.0 mW, and the router, DRC and LVS are clean. ``make handoff`` then
built the hand-off views, and ``make handoff-check`` found the pad order, board
timing and clock report in ``doc/`` (written from run 19's identical database)
equal to run 20's.

Run 21 (commit ``3de2af6``) added the early-launch pass to the ECO's second
round. It moved no register, because the sample select already arrived before
the registers' mean, so the round repeated run 19's. The run was stopped and
the change reverted.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 17
     - runs 19 and 20
   * - setup at slow, worst core endpoint (ns)
     - -0.147 (16)
     - -0.289 (11)
     - -0.055 (1)
   * - ``irq`` output (ns)
     - -0.903
     - -1.119
     - -0.949
   * - ``dac_data[7]`` output (ns)
     - -0.035
     - met
     - met
   * - hold, worst of both modes and corners (ns)
     - +0.024
     - +0.050
     - +0.050
   * - pins over slew / load at slow
     - 16 / 24
     - 3 / 3
     - 0 / 0
   * - clock slew at typical (ps)
     - 66.9
     - 187.9
     - 72.5
   * - ``core_clk`` skew slow / fast (ns)
     - 0.411 / 0.189
     - 0.524 / 0.251
     - 0.546 / 0.246
   * - ``core_clk`` insertion slow (ns)
     - 3.385
     - 3.439
     - 3.444
   * - hold buffers (% of cell area)
     - 1.05
     - 1.34
     - 1.34
   * - cell area (um2)
     - 734,580
     - 742,289
     - 743,075
   * - verdict
     - OPEN
     - FAIL (clock slew)
     - OPEN (run 20)

Stricter antenna deck
---------------------

``scripts/strict_antenna.sh`` ran on run 15's GDS (about 40 minutes): 6 gates
at a ratio up to 209 on Metal4 and above, none over 220. On run 20's GDS it
found 10 gates at up to 257, two of them over 220. Both lie inside the output
interpolator's coefficient SRAM (about 1,044, 2,281 um), far from its pin
edge, so the ratio is that of a net through one of its input pins. Sign-off's
``antenna`` check and the kit's own deck pass the GDS. Not repaired: a diode
at that pin and a new route would need a sign-off run that this record does
not have.

Not done
--------

- The last endpoint (0.055 ns) and ``irq`` stay open. The ECO's second round
  met the endpoint in its own extraction; the routes of its own changes took
  it back.
- The skew rose to 0.546 ns against the specification's aim of 0.35 ns after
  the tree; the limit of 0.6 ns holds.
- Run 18's sign-off was stopped, so its figures are the flow's own.
