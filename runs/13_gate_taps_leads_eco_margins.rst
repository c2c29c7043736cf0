Runs 13 to 16: gate clocks, SRAM lead, ECO margins
==================================================

Run 12 missed the skew limit (``core_clk`` 0.746 ns at slow against 0.6 ns)
because of one clock gate, kept 40 slew and 28 load misses, and missed setup by
0.495 ns. These whole runs changed the placement stage, the clock tree
stage and the ECO stage. The RTL did not change (commit ``129e978``'s), so
synthesis and the floorplan stages are run 12's.

Causes read on run 12's database
--------------------------------

- Skew. The tracker's step gate (88 registers) hung 735 um from its leaf of the
  gate taps' trees. Its branch could only be wire buffers
  (``buf_4 buf_4 buf_2``): at the tree stage it came out 0.309 ns late, the
  only branch over 0.1 ns, and on the routed database its registers ended
  latest (``step_start`` 3.222 ns from ``p2c``). The register target had been
  computed as if one ``sg13g2_buf_2`` were enough ahead of every gate.
- The gate taps' trees, buffered every 100 um by the tree builder, brought the
  gates' clocks 1.0 to 1.9 ns from the pad.
- The earliest sinks were the four falling-edge FIFO synchronizer flops (2.476
  ns), 0.3 ns lead plus 0.04 to 0.09 ns more after routing.
- Electrical. The 204 tie cells of the output interpolator's coefficient SRAM
  stood about 660 um from their pins; the ``test_mode`` pad drove its core net
  alone (1.88 ns); a tree root below the window gate had 16 loads.
- DAC outputs. ``dac_data[3]``'s register drove 235 fF (1.36 ns from clock to
  output), because its Q also fed logic 470 um back in the core; the
  ``dac_clk`` divider flop likewise drove 134 fF.
- Setup. The worst path ended in a ``sg13g2_a22oi_1`` driving 204 fF (2.03 ns)
  into a turn-delay address register, a net still inside its slew limit, so
  the ECO's long-wire rule left it.

Tree-stage trials on run 13's placement
---------------------------------------

Each idea for the gates' clocks was judged at the tree stage (``make cts``
alone, 5 to 8 threads) before a routed run was spent on it.

.. list-table::
   :header-rows: 1

   * - trial
     - register target (ns from ``p2c``)
     - branches late by over 0.1 ns
   * - run 12's tree, gates over 250 um from their leaf moved to any nearer
       trunk stage
     - 2.728
     - 43 (up to +0.371 ns)
   * - the same with a wire buffer counted for every 250 um in the target
       (on run 12's placement)
     - 3.052
     - not tuned; too late for the falling-edge flops' insertion
   * - gate taps' trees built in a second tree-builder pass with a buffer
       every 200 or 250 um
     - none: the tree builder stopped with ``CTS-0065`` (LUT values out of
       range)
     -
   * - one gate tap for each third of the core's width
     - 3.171
     - not tuned
   * - gate taps for groups of at most six gates within 400 um, driven from
       the trunk
     - 2.964
     - not finished
   * - gate taps driving their gates straight (left out of the tree builder's
       list from here on), gates moved to any nearer trunk stage, target moved
       once by the latest gate branch
     - 2.688, moved to 2.873
     - 29 (up to +0.207 ns)
   * - gates moved only to a trunk stage within 250 um, target moved once
     - 2.468, moved to 2.661
     - 7 (up to +0.127 ns) at 8 threads; 28 (up to +0.221 ns) at 10 threads
       (run 13)
   * - the same, target moved up to three times
     - 2.468, 2.666, 2.834, 2.972
     - a different south history gate late each time

The last row chased the target: the history gates in the south channels, up to
760 um from their taps, come out 0.14 to 0.20 ns late after every move. The
target check therefore moves the target once.

Run 13
------

Commit ``37091bc``, ``make signoff THREADS=10`` from run 12's stages up to the
power grid.

- Placement holds each SRAM tie cell beside its pin, like the capture
  registers (1,386 tie cells), and hangs every off-path load of a pad output
  cell behind a ``sg13g2_buf_4`` (21 buffers on 20 outputs).
- Tree stage: a gate more than 250 um from its clock's driver takes its clock
  from a trunk stage within 250 um (8 gates, the step gate among them); the
  target moves once by the latest gate branch's miss (2.468 to 2.665 ns); the
  falling-edge flops aim 0.25 ns ahead and stay 0.05 ns inside the insertion
  limit; a tree buffer over 8 loads gets a twin (the window gate's root).
  In this commit the gate taps were not in the tree builder's list, so each
  gate tap drove its gates straight; the gates' clocks came 0.6 to 1.4 ns from
  the pad.
- ECO: input pad nets over a limit get a ``sg13g2_buf_8`` at the core edge
  (``test_mode``); nets over 100 fF on a failing path get one beside their
  driver (3).

Sign-off: ``SIGNOFF FAIL`` (24 checks passed), the failure the ``antenna``
check: one net, ``u_resampler/sram_address[3]``, at a Metal2 ratio of 270
against 200, which the ECO's single antenna repair pass had found and not
cleared. Own checks 7 of 8 (the whole sign-off failed); the clock check passed.

Run 14
------

Commit ``dcbc14f``: run 13 with the SRAM and falling-edge leads cut from 0.25
to 0.15 ns and twelve tuning passes (``THREADS=5``, from run 13's placement).
Sign-off again failed only ``antenna`` (one net: an ADC reset tree net at a
Metal2 ratio of 491). Setup got worse, -1.057 ns, behind a FIR net of 634 fF
from ``datapath_reset`` to history write data that sign-off also counted as a
load miss. The gate taps drove 16 and 14 gates, over the fanout limit of 8.

Run 15
------

Commit ``45ef8e6``, ``make signoff THREADS=10`` from run 13's placement. The
gate taps driving their gates straight, as in runs 13 and 14, is now the
design, and:

- a gate tap or tree buffer over 8 loads gets a twin on the same net, halfway
  to the loads that it takes (7 twins: gate taps of 18, 17, 15 and 9 gates,
  then halves of 9, and the window gate's root);
- the ECO repairs setup to a margin of 0.2 ns and buffers every net over
  100 fF on a path within 0.5 ns of failing (27 buffers), because its own
  extraction had read run 13's core paths as met where sign-off found
  -0.526 ns;
- antenna repair in the ECO runs until the check is clean, three passes at
  most.

Tree stage: target 2.468 ns moved once to 2.734 ns (latest gate branch
+0.224 ns), no branch over 0.1 ns off, regions 2.617 to 2.838 ns. Global
routing: wire overflow 7 (run 12: 264). Detailed routing and both ECO rounds ended at 0
violations. The ECO's repair round read -0.864 ns, all of it ``irq``.

Sign-off: ``SIGNOFF OPEN``, 25 checks passed, none failed; open: ``mutants``,
``routing`` (the 'tool:' row), ``slack`` and ``electrical``. All eight own
checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
     - run 14
     - run 15
   * - setup, slow, func (core)
     - -0.495 ns, 66 endpoints
     - -0.526 ns, 77
     - -1.057 ns, 78
     - -0.147 ns, 16 (``u_resampler/second_high[22]``)
   * - outputs late, slow
     - ``irq`` -1.081, five ``dac_data`` to -0.412
     - ``irq`` -0.918
     - ``irq`` -0.876, ``dac_data[3]`` -0.031
     - ``irq`` -0.903, ``dac_data[7]`` -0.035
   * - hold, worst of both modes and three corners
     - +0.028 ns
     - +0.023 ns
     - +0.027 ns
     - +0.024 ns
   * - ``core_clk`` skew slow / fast (own)
     - 0.746 / 0.327 ns
     - 0.496 / 0.235 ns
     - 0.476 / 0.225 ns
     - 0.411 / 0.189 ns
   * - ``core_clk`` insertion slow / fast (own)
     - 3.405 / 1.653 ns
     - 3.342 / 1.600 ns
     - 3.468 / 1.660 ns
     - 3.385 / 1.644 ns
   * - slew / load / fanout misses, func, slow
     - 40 / 28 / 1
     - 22 / 15 / 4
     - 19 / 20 / 4
     - 16 / 24 / 0
   * - antenna (sign-off)
     - 0
     - 1 net
     - 1 net
     - 0
   * - router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - hold buffers (own)
     - 0.99%
     - 1.08%
     - 1.08%
     - 1.05%
   * - power at the workload, typical
     - 40.8 mW
     - 41.4 mW
     - 41.3 mW
     - 41.2 mW
   * - cell area
     - 732,776 um2
     - 734,270 um2
     - 733,640 um2
     - 734,580 um2

Run 15's static IR drop is 0.40% (VDD) and 0.36% (VSS), and its worst DC
current 0.38 of the limit, on a Metal1 VSS rail.

What is left
------------

- Setup: 16 endpoints, -0.147 ns at worst (from ``early_second`` to
  ``u_resampler/second_high[22]``); the resampler's product registers
  (``second_high``, ``first_high``) and a tracker kick phase register are among
  them.
- ``irq`` -0.903 ns: the one-period budget of the interface document against
  about 2.9 ns of clock insertion and 4.4 ns through the 16 mA pad into
  10 pF, as before. ``dac_data[7]`` misses its board window by 0.035 ns.
- Electrical: 24 load misses at slow, most of them history SRAM outputs
  (``g_history[2]`` ``A_DOUT[14]`` at 126 fF against 64 fF), which since run
  12 feed both their capture register and the lane-0 register beside the
  datapath, and 16 slew misses, the worst on a core-level net at 2.77 ns
  against 2.51 ns. No pad net and no SRAM tie net is left among them.
- The falling-edge flops came out 0.07 ns later on the routed database than
  their tree-stage aim in run 14 (3.468 ns against 3.5 ns). Commit
  ``80978bf`` holds them 0.15 ns inside the limit instead of 0.05 ns.

Run 16
------

Commit ``80978bf``, ``make signoff THREADS=5`` from run 13's placement. The
new bound on the falling-edge flops did not bind at the tree stage, and the
final database came out bit-identical to run 15's (same ``final.odb``
checksum, at 5 threads against 10), with the same sign-off verdict and
figures and all eight own checks passing.
