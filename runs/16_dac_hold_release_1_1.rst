Run 24: DAC hold edge and release 1.1
=====================================

DAC hold edge
-------------

The functional SDC moved the hold check of ``dac_data`` and ``kick_blank``
with ``set_multicycle_path -hold -end 1``. The DAC registers load only in the
core cycle that ends where ``dac_clk`` falls, so the word after a capture
leaves one core period after the ``dac_clk`` rise. Counted in ``dac_clk``
periods, the exception moved OpenSTA's hold edge by two core periods, and the
check would have passed a word that left one core period too early. The board
sheet generator had added the missing period back by hand, and the README
listed the difference as not examined.

We read the hold check of ``dac_data[0]`` on run 23's final database in
OpenSTA (slow corner, placement estimates) with each form of the exception:

.. list-table::
   :header-rows: 1

   * - exception
     - launch (ns)
     - capture edge (ns)
     - hold slack (ns)
   * - ``-hold -end 1`` (as committed)
     - 0.000
     - -14.545
     - +12.937
   * - none
     - 0.000
     - 0.000
     - -1.609
   * - ``-hold -start 1``
     - 0.000
     - -7.273
     - +5.664

Without the exception the check assumes a word on every core edge. With
``-start 1`` the capture edge lies one core period before the launch, which is
the real spacing. The SDC now uses that form, and the board sheet takes
OpenSTA's window as read. On run 23's database ``make handoff-check`` then
found the DAC hold windows moved by up to 4 ps (``dac_data[0]`` 6.627 to
6.629 ns after the edge at slow), since OpenSTA now times the real edge pair
instead of a shifted one, and nothing else changed. The placement stage's copy
of the SDC leaves out every ``dac_clk`` line, so no stage's database was
expected to change.

Run 24
------

Run 24 ran ``make signoff THREADS=10`` at commit ``6d3a9cb`` from a clean
checkout with an empty ``build/``, then ``make handoff THREADS=10``,
``make board-docs`` and ``make handoff-check``. It took 54 minutes to the GDS,
20 minutes of sign-off, 4 of own checks and 2 of hand-off. Every
database came out bit-identical to run 23's, from the clock tree on (SHA-256 of
``final.odb`` ``d1559401e1f4...``, of ``final.gds`` ``951a4bd8ef79...``).

Sign-off gave run 23's verdict, and all eight own checks passed:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 117 s
           fail output_setup/func/slow_1p08V_125C: -0.94895 ns (at least 0), u_core/u_regs/irq$_DFF_PN0_/Q to irq
   SIGNOFF OPEN tfb_chip (not signed off): 26 passed; open: mutants, routing, slack; not applicable: frozen,
     rebuilt, levels, faults, record

Only the output hold figure of the functional mode at slow moved, since the DAC
outputs' hold is now timed against the real edge:

.. list-table::
   :header-rows: 1

   * - figure
     - run 23
     - run 24
   * - output hold, func, slow (sign-off)
     - +6.995 ns (``irq``; the DAC outputs one core period looser)
     - +5.294 ns (``dac_data[12]``)
   * - output hold, func, fast (sign-off)
     - +2.722 ns (``irq``)
     - +2.722 ns (``irq``)
   * - least DAC valid time after the ``dac_clk`` rise, board sheet
     - 6.297 ns (the generator's own correction)
     - 6.294 ns (as OpenSTA reads it)
   * - every other sign-off figure and own check
     - runs record 15
     - unchanged; ``runs/signoff.csv`` rewritten equal

Release 1.1
-----------

Run 24 is release 1.1. The hand-off views equal run 22's (GDS, LEF, netlists
and Liberty at every corner by SHA-256, SPEF apart from its date line), except
the functional SDC, which now carries the hold exception in core periods
(``set_multicycle_path -hold ... 1``, OpenSTA's default of counting from the
launch clock). ``make board-docs`` rewrote only the DAC rows of the board
timing sheet, ``make image`` gave the committed picture again, and
``make handoff-check`` passed.

Left open: ``irq`` -0.949 ns, mutants 25 of 30 and the routing 'tool:' row,
as in runs record 15. The stricter antenna deck was not run again, since the
GDS is run 22's.
