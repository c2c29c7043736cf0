Run 53: derivative layout and mutant survivors, release 2.1
===========================================================

Run 52 (runs record 28) moved the TopMetal2 rings 5.0 um apart and signed off the base, but left the derivative
short of GDS, ECO 1's and ECO 2's sign-off unfinished and CI not run whole. Every level's draw caught 25 of 30
mutants. Run 53 took the derivative to GDS, added a bench test for a control mutant and traced the five survivors
of the all-modules draw. Its whole sign-off did not finish (below), so runs record 30 gives release 2.1's verdicts.

Derivative layout
-----------------

Run 52 had built ``tfb_chip_t16`` with the 5.0 um ring through its close round and one trim round. Its stamps held,
so ``make THREADS=6 t16-gds`` went on from the trim stage::

   TRIM: round 1 changed 7 cells, 0 antenna nets left, written trim_1.odb
   TRIM: round 2 changed 4 cells, 0 antenna nets left, written trim_2.odb
   TRIM: round 3 finds every falling-edge register inside its window and every data pin's hold slack at 0.01 ns
     or more, trim.odb is trim_2.odb

``runs/release_2_1_t16.sha256`` holds its ``final.odb`` (``f2628695``) and ``final.gds`` (``4e5d8921``). The
TopMetal2 space check, run by hand on that GDS, passed::

   kit deck TM2.a: 0 markers, TM2.b: 0 markers, TM2.bR: 0 markers; unshielded TM2.bR: 0 markers
   TM2 SPACE PASS

Control mutant 110
------------------

Control mutant 110 keeps a waiting kick in the turn delay's write buffer when a command writes its address, so the
kick later overwrites the command's word. The ``adc_stopped`` run now streams a pattern into the 16 delay words of
the current half with the crossings stopped (zero increment), so that the last two kicks wait in the buffer, and
reads every word back by ``SRAM_CMD``. The expected words follow the interface's section SRAM targets: a write of
target 6 drops a waiting kick of its address. The test passes on the design at every level and fails on the
mutant::

   BENCH FAIL at 193962.516 ns: delay word of slot 15 reads 0x00290491 after its write with the crossings stopped,
     expected 0xa50f5a0f

Survivors of the all-modules draw
---------------------------------

Each survivor was traced through the RTL to the ports at the specified clocks (``core_clk`` 137.5 MHz, ``adc_clk``
half of it, ``spi_sck`` at most 20 MHz), from a chip reset. None of the traces found an input sequence that changes
a port, so no test was written. This is reasoning, not a proof.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - trace
   * - 12, map wrapper, ``A_REN`` high on writes
     - the macro's output takes the written word on a map write (the kit's model writes through)
     - ``map_word`` loads only in the cycle after a read (``read_issued``), and nothing else reads the macro's
       output.
   * - 14, history wrapper, ``A_REN`` high on writes
     - the same for the history SRAMs
     - ``datapath_word``, ``captured_word`` and lane 0's ``value_ahead`` load only in the cycle after a datapath
       or command read. Datapath reads sit at ``t0+5`` and write-backs at ``t0+12``, on opposite cycle parity,
       and the sweep and commands take only free cycles, so no write falls in the cycle of a read.
   * - 19, ``capture_word`` never reset
     - while ``adc_rst_n`` is low the capture register takes pad words, and FIFO entry 0 takes them with the
       write pointer held at 0
     - Alignment waits for the fourth pointer move after the datapath reset and reads from two entries behind
       it, so the first entry read is 2, and entry 0 is written again before the read pointer reaches it.
   * - 27, divider 0's clock gate always on
     - ``remainder`` and ``quotient`` of divider 0 also shift while idle
     - The quotient is read only at the hand-over, 16 core cycles (eight samples) after the start, in the cycle
       after its 15th clocked edge and before the first extra one. The samples come exactly every second cycle
       while the FIFO is aligned, and a slip raises the datapath reset, which drops the hand-over.
   * - 30, stage lock misses stream words
     - a stream word written while an SRAM read command runs would be overwritten by the read data
     - An SRAM command completes within 8 core cycles (interface, section SRAM targets). The next SPI word reaches
       the register file at least 16 ``spi_sck`` periods later, 110 core cycles at 20 MHz, so the lock is never
       set. A slower core clock does not open the case at 20 MHz either: the SPI side drops a word that
       completes before the previous transfer is acknowledged (about six core cycles and two ``spi_sck``
       periods), which needs a core period under about 115 ns, while a word that lands within the read needs one
       over about 160 ns.

A bench probe held ``A_REN`` at 1 in all six SRAM wrapper instances: every run passed at all four levels, where a
probe that spoils the read data failed 10 to 11 of the 12 runs. That agrees with the trace of 12 and 14.

Sign-off's mutants check replaces a mutant only when its proof shows no output change from a start of all zeros,
with the SRAMs cut out. From such a start the invariants above (the read and write parity, the FIFO's fill, the
divider's count against the hand-over) need not hold, so that proof cannot settle these five. Commit ``48ef71d``
raised the patience from 4 to 24 in the belief that the proofs would then get 120 s instead of 20 s. The count
stayed at 25 of 30 with the same survivors, the proofs of 14 and 27 ended as not equivalent from the zero start,
and those of 12, 19 and 30 stayed undecided, as they do at 4 (runs record 30), so run 54 went back to
``patience = 4``.

An earlier claim that sign-off's proof found mutant 27 different at an output from its first frame was withdrawn:
that result came from a check whose first stage starts every register from a free value.

Sign-off
--------

A whole ``make THREADS=15 signoff`` on the four release 2.1 databases started after the derivative's GDS. Every
build and checksum matched. After 55 minutes the base's run had passed 7 checks, ECO 1's 12, ECO 2's 4 and the
derivative's 14 with its routing 'tool:' row open. The machine was then replaced, ``build/`` was lost with it, and
the run gave no verdict. ``runs/signoff.csv`` was left as run 52 wrote it.
