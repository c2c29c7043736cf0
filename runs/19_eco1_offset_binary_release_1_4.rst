Run 31: ECO 1, offset-binary DAC words, and release 1.4
========================================================

Release 1.4 has two levels. ``tfb_chip`` is release 1.3's database, rebuilt
from the released sources. ``tfb_chip_eco1`` adds ``CTRL[4]``
(``DAC_OFFSET_BINARY``) to it in metals and vias alone, from eight of the 480
spare cells (specification, section Offset-binary DAC words). Run 31 ran on a
clean checkout of ``bee603e`` with an empty ``build/``::

   make check-base THREADS=10      base to GDS and the checksum comparison, 49 minutes
   make signoff THREADS=14         ECO to GDS, then both levels' sign-off and own checks side by side, 7 threads each, 56 minutes

``make handoff``, ``make handoff-check``, ``make board-docs`` and ``make image``
followed in the same folder at ``THREADS=6``, after a pull of ``9b65218``, which
changes only the clock report's hold-buffer lists for the ECO level (below).

Base rebuild
------------

The base stages ran as in run 30 (``flow/settings.tcl`` pins them at 8
threads), and ``make check-base`` compared the results with run 30's
checksums in ``runs/release_1_3.sha256``::

   build/flow/final.odb: OK
   build/flow/final.gds: OK

The base's board documents written again from the rebuilt database were equal
to release 1.3's (``make -f flow/handoff.mk handoff-check``, BOARD DOCS PASS).

The change
----------

``eco/rtl.patch`` adds the register to ``tfb_regs`` (written with the other
``CTRL`` bits, read back at bit 4, reset 0) and makes ``dac_data[15]`` load the
loaded bit XOR ``CTRL[4]`` on every load, blank and zero loads included, as
design review E1 asks. ``make eco-sources`` applies it and ``eco/bench.patch``
to a copy in ``build/eco1/src``, and ``make eco-synth`` synthesizes the copy as
the base is synthesized, for sign-off's ``equiv``.

``eco/eco1.tcl`` reads the base's ``final.odb``, its place-stage SDC and its
last extraction. It finds the logic to join by structure: the ``CTRL`` write
enable as the other input of the gate in ``ctrl_out_enable``'s D cone that reads
``bus_write_data[0]``, the bit 15 register's hold select as the other input of
the gate that reads its own output, and the ``CTRL`` read select from ``ARM``'s
read term. It takes the nearest free spare of each kind, the nearest
``core_clk`` leaf with room whose arrival lies within 30 ps of the ``CTRL``
register's, and the nearest leaf with room of the reset tree that clears the
other ``CTRL`` bits. From its log::

   ECO joins: CTRL write enable u_core/u_regs/_1446_, write data u_core/bus_write_data\[4\]
   ECO joins: DAC bit 15 word u_core/u_out_interp/_0140_, hold u_core/u_out_interp/net20030
   ECO joins: CTRL read select u_core/u_regs/net19261 u_core/u_regs/_0612_ from u_core/u_regs/_4810_, read term u_core/u_regs/_2155_ into u_core/u_regs/_4780_/A1
   ECO base: 4.613771 ns setup slack at u_core/u_out_interp/dac_data\[15\]$_DFFE_PN0P_/D
   ECO spare spare_middle_north_east_flop7 sg13g2_sdfrbpq_1   (1129.2, 1691.5) for the CTRL[4] register, 139 um from its logic
   ECO spare spare_middle_north_east_mux2 sg13g2_mux2_1      (1127.0, 1710.5) for its write multiplexer, 21 um from its logic
   ECO spare spare_middle_north_east_buffer0 sg13g2_buf_2       (1137.4, 1714.2) for the drive towards dac_data[15], 31 um from its logic
   ECO spare spare_registers_nor0         sg13g2_nor2_1      (985.0, 1714.2) for the CTRL read select, 27 um from its logic
   ECO spare spare_registers_inverter4    sg13g2_inv_1       (989.5, 1721.8) for the read term, inverted, 30 um from its logic
   ECO spare spare_registers_aoi2         sg13g2_a21oi_1     (988.1, 1733.1) for the read-back term, 42 um from its logic
   ECO spare spare_north_east_xor2        sg13g2_xor2_1      (1173.6, 2277.4) for the inverted bit 15, 277 um from its logic
   ECO spare spare_north_east_mux1        sg13g2_mux2_1      (1175.0, 2281.2) for the bit 15 load select, 279 um from its logic
   ECO clock leaf clknet_leaf_25_clock_tap_middle_north_net: 7 of 8 loads, driver clkbuf_leaf_25_clock_tap_middle_north_net at (1095.6, 1721.8), arrival 3.185 ns against the CTRL register's 3.179 ns
   ECO reset leaf net23851: 5 of 8 loads, driver fanout23852 at (1144.8, 2046.9), tree root u_core/core_rst_n
   ECO nets touched: 27

The stage destroyed the wires of the 27 nets whose pins changed (the new nets,
the joined logic nets, the clock and reset leaves and ten spare tie nets),
routed them incrementally and ended at 0 router violations and 0 antenna
violations, so the metal-only antenna repair (a jumper to a higher layer) was
not needed. It took 260 s. Its database was byte-identical to the one that
the same stage wrote on run 30's cached database during development.

Frozen check
------------

Sign-off's ``frozen`` on the ECO against the rebuilt base: 11 of 11 items
passed, ``base_layers``, ``clock_tree`` (with the one listed flop), ports,
pins, pin order, outline and the four top layers of the supply grid at 0
changes, and no ``except`` name without a match.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count, recorded without a bound)
     - 100
   * - nets touched by the stage (``reports/eco_nets.txt``)
     - 27

Timing of the change
--------------------

The bit 15 register's setup slack at slow, on sign-off's parasitics of each
level (single-corner session, the functional SDC): 4.614 ns on the base and
2.986 ns on the ECO. The ECO's path runs from the new register through the
spare buffer, 0.75 mm of wire, the XOR and the multiplexer. The new register's
paths on the ECO's own extraction (``make build/eco1/reports/eco1_paths.rpt``)::

   ECO slow  setup    CTRL[4] D              3.833 ns
   ECO slow  hold     CTRL[4] D              0.897 ns
   ECO slow  recovery CTRL[4] RESET_B        3.442 ns
   ECO slow  removal  CTRL[4] RESET_B        3.044 ns
   ECO slow  setup    dac_data[15] D         2.986 ns
   ECO slow  setup    bus_read_data[4] D     2.171 ns
   ECO fast  hold     CTRL[4] D              0.320 ns
   ECO fast  recovery CTRL[4] RESET_B        5.784 ns
   ECO fast  removal  CTRL[4] RESET_B        1.038 ns
   ECO fast  hold     dac_data[15] D         0.473 ns
   ECO fast  hold     bus_read_data[4] D     0.261 ns

Sign-off
--------

::

   SIGNOFF OPEN tfb_chip (not signed off): 27 passed; open: mutants, routing; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tfb_chip_eco1 (not signed off): 28 passed; open: mutants, routing; not applicable: rebuilt, levels, faults, record

The open rows are the same at both levels: 25 of 30 mutants against 26, and
the routing check's count of the bond pads' TopMetal2 pins ('tool:'). On the
ECO, the patched bench passed its 12 runs on RTL and gate-level on both
netlists, ``equiv`` and ``rtl`` proved the ECO's netlist against the patched
synthesis and RTL, and DRC and LVS were clean.

.. list-table::
   :header-rows: 1

   * - figure
     - tfb_chip
     - tfb_chip_eco1
   * - setup, func, slow / typical / fast (ns)
     - +0.085 / +2.370 / +2.648
     - +0.085 / +2.370 / +2.648
   * - setup, shift, slow / fast (ns)
     - +11.428 / +10.502
     - +11.428 / +10.502
   * - hold, func, slow / typical / fast (ns)
     - +0.108 / +0.078 / +0.042
     - +0.108 / +0.078 / +0.043
   * - hold, shift, slow / fast (ns)
     - +0.108 / +0.042
     - +0.108 / +0.043
   * - ``core_clk`` skew, slow / fast (ns)
     - 0.508 / 0.229
     - 0.508 / 0.230
   * - ``core_clk`` insertion, slow / fast (ns)
     - 3.404 / 1.650
     - 3.404 / 1.650
   * - ``adc_clk`` and ``spi_sck`` skew, slow (ns)
     - 0.249, 0.366
     - 0.249, 0.366
   * - clock pins in the tree
     - 4,156
     - 4,157
   * - power at the workload, typical (mW)
     - 40.78
     - 40.79
   * - IR drop, VDD / VSS
     - 0.46% / 0.38%
     - 0.46% / 0.38%
   * - mutants, all and control
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20

Own checks
----------

Both levels passed every own check in the run: scan flush through the eight
chains, four-state outputs (the ECO's on the patched RTL), netlist latency
equal to RTL (28 and 28), the ``irq`` path, clock targets, hold-buffer area
(1.11%), DC current and the floorplan check. On the ECO the spares line
accepted exactly the eight listed spares (``8 connected as listed``), and it
failed on a copy with one more spare joined::

   FAIL  spares                 10 groups expected, 480 spares and 150 tie cells found: spare_north_west_inverter0/A is not on a spare tie net

The stricter antenna deck on the ECO's GDS (the last own step of the ECO
level, 21 minutes) gave the same result as on release 1.3's::

   Ant.b_Metal4: 6 gates, worst ratio 200, 0 over 220 or without a ratio
   STRICT ANTENNA MARKERS 24, OVER 220 0

The ECO level ended at ``11 passed, 0 failed`` and the base at ``9 passed, 0
failed``; ``make signoff`` took 56 minutes from the ECO's stage to the end.

Hand-off and board documents
----------------------------

``make handoff`` wrote the base's views to ``build/handoff/`` and the ECO's to
``build/handoff_eco1/``. The first ``make handoff-check`` stopped on the ECO
level: its board documents did not exist yet, and the clock report could not
be written, because ``scripts/make_clock_report.sh`` looked for the hold-buffer
lists in the ECO's folder, where a metal-only ECO writes none. ``9b65218`` takes
them from the base's folder (``HOLD_DIR``). After it, ``make board-docs`` wrote
``doc/eco1/`` and wrote the base's tables again unchanged, and ``make
handoff-check`` passed at both levels. The ECO's board timing differs from the
base's by 16 ps at most, on ``dac_data[8]``, whose wires the router moved.

Development
-----------

The ECO stage, its sign-off and the own checks ran first on run 30's cached
database. That run found one fault of our own: the stricter antenna deck wrote
its report relative to the GDS's folder and stopped after 20 minutes, which
``scripts/run_signoff.sh`` now avoids by passing absolute paths. A second
mutant draw on the patched design (``--seed 2``, 25 of 30) put one mutant in
the new logic, ``bus_write_data[4]`` inverted into ``CTRL[4]``, which the
``dpreset +offset_binary=resets`` run caught. Its survivors are base logic,
among them ``ctrl_align_edge`` stuck at 0, which no bench run shows.

What failed or went unchecked
-----------------------------

* The mutant bar (25 of 30 against 26) and sign-off's routing row ('tool:')
  stay open at both levels. The default draw put no mutant in the ECO's logic.
* The ``CTRL[4]`` register is on no scan chain, the one exception to full
  scan (design review R3).
* The bench bounds the first new-format word at 2 to 14 core cycles after the
  write's last bit (5 and 6 seen); it cannot see the register update itself.
  No bench run lands a switch on a stretched ``dac_clk`` low phase or writes
  the unsafe order of R6.
* ``make check-base`` takes its files as prerequisites, so with ``FLOW_DIR``
  pointed at the ECO's folder it starts the base flow there. It is meant for
  the base folder alone.
* ``signoff run --release`` was not run, because SIGNOFF PASS was not reached.
