Runs 22 and 23: late capture in the ECO's second round
=======================================================

Run 20 (runs record 14) left one register path 0.055 ns short at slow, the
sample select into the resampler's product register ``first_high[21]``, and
``irq`` 0.949 ns over its one-period budget. This record changes the ECO's
second round alone; the RTL, synthesis and every stage up to the first ECO
round are run 20's.

Cause read on run 20's databases
--------------------------------

The first round's extraction read ``first_high[21]`` at -0.018 ns. The second
round's setup repair, which in this session cannot buffer (RSZ-0075), fixed it
with pin swaps alone:

.. code-block:: text

   final |  0 |  0 |  0 |  0 | 10 | +0.0% | -0.949 | -0.9 | -0.9 | 3 | irq
   [INFO RSZ-0043] Swapped pins on 10 instances.
   u_core/u_resampler/first_high[21]$_DFF_P_/D (sg13g2_sdfrbpq_1)  9.60  9.49  0.11 (MET)

A swapped net keeps the parasitics that the extraction gave its old pin, so
the round judged the swaps on stale wires: the extraction of their routes
gave -0.055 ns, as sign-off did. Repeated in a scratch session on run 20's
first-round database without pin swaps, the round resized one gate and left
the endpoint at -0.018 ns, at margins of 0.1 and 0.2 ns alike; resizing alone
does not reach it.

Change
------

Commit ``9fd4048``: the second round swaps no pins, and a rising-edge
``core_clk`` register still within 0.1 ns of its setup limit takes its clock
through a cell of its own at its clock pin (specification, section Launch
registers). In a scratch session a ``sg13g2_buf_2`` there moved the clock by
0.098 ns and a ``sg13g2_dlygate4sd1_1`` by 0.203 ns. A register qualifies only
where its launched paths keep 0.5 ns and its own input 0.05 ns of hold after
0.2 ns more, and its clock stays 0.05 ns before the latest rising-edge
register's. A first version of the pass skipped ``first_high[21]``, because the
larger cell would have passed that bound (3.144 + 0.2 ns against 3.348 ns); the
smaller cell now serves where it turns the slack positive.

Run 22
------

Run 22 (commit ``9fd4048``) repeated the ECO from run 20's routed database.
The first round came out bit-identical to run 20's, so its extraction was not
repeated. The second round:

.. code-block:: text

   ECO late capture: u_core/u_resampler/first_high[21]$_DFF_P_ behind a sg13g2_buf_2
     (slack -0.018 ns, now 0.070; clock 3.144 ns, now 3.242)
   ECO late capture: u_core/u_resampler/first_high[22]$_DFF_P_ behind a sg13g2_buf_2
     (slack 0.042 ns, now 0.129; clock 3.143 ns, now 3.241)
   ECO late capture: u_core/u_fir/g_history[0].value_ahead[12]$_DFF_P_ behind a sg13g2_buf_2
     (slack 0.052 ns, now 0.142; clock 3.194 ns, now 3.297)
   ECO late capture: u_core/u_resampler/first_low[21]$_DFF_P_ behind a sg13g2_buf_2
     (slack 0.074 ns, now 0.159; clock 3.158 ns, now 3.259)
   ECO late capture: u_core/u_fir/g_history[1].value_ahead[15]$_DFF_P_ left (slack 0.074 ns, launch 0.608, hold 0.499)
   ECO late capture: u_core/u_fir/g_history[2].product_low[22]$_DFF_P_ behind a sg13g2_buf_2
     (slack 0.090 ns, now 0.177; clock 3.195 ns, now 3.296)
   ECO late-capture cells: 5

The report right after the insertions read a worst slack of -4.209 ns, and the
setup repair that follows started from -0.949 ns with two endpoints short; the
first reading is taken before the timer has propagated the new clock cells and
is not used. The round then added 6 hold cells, and its routes ended at 0
violations and 0 antenna violations.

Sign-off (``make signoff THREADS=12`` in the same checkout at commit
``d470175``, which changes only ``signoff/pending``):

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.94895 ns (at least 0), u_core/u_regs/irq$_DFF_PN0_/Q to irq
   SIGNOFF OPEN tfb_chip (not signed off): 26 passed; open: mutants, routing, slack; not applicable: frozen,
     rebuilt, levels, faults, record
   8 passed, 0 failed

Every register-to-register path meets setup at every corner: the worst is
+0.074 ns at slow (``g_history[1].value_ahead[15]``, behind its SRAM's output),
and ``first_high[21]`` is at +0.078 ns. Hold is +0.050 ns at fast in both
modes. The clock figures are run 20's within 1 ps: ``core_clk`` skew 0.546 ns
slow and 0.255 ns fast, insertion 3.444 and 1.688 ns, clock slew 72.5 ps at
typical.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 22
   * - setup at slow, worst register path (ns)
     - -0.055 (1 endpoint)
     - +0.074
   * - ``irq`` output (ns)
     - -0.949
     - -0.949
   * - hold, worst of both modes and corners (ns)
     - +0.050
     - +0.050
   * - ``core_clk`` skew slow / fast (ns)
     - 0.546 / 0.246
     - 0.546 / 0.255
   * - ``core_clk`` insertion slow (ns)
     - 3.444
     - 3.444
   * - hold buffers (% of cell area)
     - 1.34
     - 1.34
   * - DC current, worst share of the limit
     - 0.83
     - 0.82
   * - cell area (um2)
     - 743,075
     - 743,120
   * - power at the workload (mW)
     - 41.0
     - 41.0
   * - verdict
     - OPEN
     - OPEN

Stricter antenna deck
---------------------

``scripts/strict_antenna.sh`` ran on run 22's GDS (about 25 minutes) and gave
run 20's count: 10 gates on each of the four rules from Metal4 up, at ratios up
to 257, and two of them over the 220 that may stand. Those two are the gates
at (1,043.3 to 1,045.9, 2,281.5 um) inside the output interpolator's
coefficient SRAM, level with its pin ``A_BIST_ADDR[5]``, whose net is a
tie-low net: the ``sg13g2_tielo`` stands 28 um east of the pin and the net's
``sg13g2_antennanp`` 23 um north of it. The other eight gates lie between 200
and 211. Sign-off's ``antenna`` check and the kit's own deck pass. Not
repaired; a diode joined to that pin below Metal4 would be the repair, with a
new route and sign-off.

Run 23
------

Run 23 ran ``make signoff THREADS=10`` at commit ``d470175`` from a clean
checkout with an empty ``build/``: 69 minutes to the GDS (a test run shared the
machine for part of it) and 23 minutes of sign-off. The routed database came
out bit-identical to runs 17, 19 and 20, and the final database and GDS to run
22's (SHA-256 of ``final.odb`` ``d1559401e1f4...``, of ``final.gds``
``951a4bd8ef79...``). Sign-off gave run 22's figures and verdict:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.94895 ns (at least 0), u_core/u_regs/irq$_DFF_PN0_/Q to irq;
     1 of 19 endpoints miss, by 0.9489 ns in all
   SIGNOFF OPEN tfb_chip (not signed off): 26 passed; open: mutants, routing, slack; not applicable: frozen,
     rebuilt, levels, faults, record
   8 passed, 0 failed

The hand-off views were built on run 22's database, and ``make handoff-check``
found the pad order, board timing and clock report in ``doc/`` equal to it,
and to run 23's in run 23's checkout;
each corner's Liberty view was written in a session of its own (``irq``'s
clock-to-pin table starts at 5.96 ns at slow, 3.61 ns at typical and 2.47 ns
at fast).

Not done
--------

- ``irq`` stays open at -0.949 ns. Three changes were tried on it: its
  register placed beside its pad (runs record 09), the pad path's other loads
  behind a buffer of their own with a strong driver at the pad (runs record
  13), and its register clocked one buffer higher (run 19, runs record 14).
  The best figure was -0.876 ns (run 14). What limits it: the 16 mA pad takes
  about 4.4 ns into 10 pF, and the kit's 30 mA pad about 4.1 ns (its Liberty
  tables at slow), so the register's clock would have to arrive by about
  2.0 ns at slow, while the skew limit of 0.6 ns keeps it within 0.6 ns of the
  latest register (3.44 ns).
- The ``routing`` 'tool:' row was tried again with signoff 1.6d: the check
  still counts the bond pads' own TopMetal2 pins as routing above Metal5.
