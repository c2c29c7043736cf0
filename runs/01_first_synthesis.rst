First synthesis at three filter sizes
=====================================

The core was synthesized alone with ``FIR_TAPS`` at 8, 12 and 16 (``make
synth-sizes``, ORFS with the flow's settings, RTL of commit ``dc707f9``). The
counts come from the synthesis statistics. Buffers are left out of the last
column because the floorplan stage removes synthesis buffers again.

.. list-table::
   :header-rows: 1

   * - FIR_TAPS
     - cells
     - buffers
     - cells without buffers
     - SRAMs
   * - 8
     - 34,628
     - 2,113
     - 32,515
     - 7
   * - 12
     - 37,355
     - 2,249
     - 35,106
     - 8
   * - 16
     - 40,101
     - 2,329
     - 37,772
     - 9

We keep 12 taps, the only setting with the eight macros of the specification.
Each four taps cost about 2,700 cells. The planned 31,000 instances were low:
synthesis alone gives 35,106 cells at 12 taps, and the first placement (record
02) holds 50,962 instances after scan, ties and repair. The corrected planned
size is therefore about 51,000 placed instances, well inside the 62,000 that
the limits allow for and 1.5 times that for synthesis.

The largest units at 12 taps, from the per-unit synthesis of the RTL's
authors: FIR 9,891 cells, tracker 6,714 (two 16x20 fraction multipliers and the
kicker's four-operand adders), resampler 4,281, output interpolator about
4,300, registers 1,932.

After the multiplier split of record 03 (RTL of commit ``d9642a1``) the same
target gives:

.. list-table::
   :header-rows: 1

   * - FIR_TAPS
     - cells
     - buffers
     - cells without buffers
     - SRAMs
   * - 8
     - 34,910
     - 2,099
     - 32,811
     - 7
   * - 12
     - 38,119
     - 2,287
     - 35,832
     - 8
   * - 16
     - 40,998
     - 2,399
     - 38,599
     - 9
