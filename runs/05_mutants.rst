Mutants
=======

Sign-off draws 30 mutants over all modules (26 must be caught) and 20 more in
control logic (14 must be caught). The first draw ran on the RTL and bench of
commit ``26a45b2`` in 202 s with 6 threads.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
   * - commit ``26a45b2``
     - 23 of 30
     - 13 of 20
   * - SRAM commands in traffic, readback after reset, asynchronous reset
       outputs, long frames, single-pulse disturbances
     - 24 of 30
     - 16 of 20

The new tests caught the reset synchronizer's lost reset (the core reset one
cycle late, seen as ``kick_blank`` and ``irq`` lagging ``rst_n``), the turn
delay's and FIR's command slot mutants (a command colliding with a datapath
write) and a FIFO alignment mutant. Eighteen mutants were redrawn between the
runs, because the draw follows the text of every expression and the RTL
changed, so the two rows are not the same set.

The survivors of the second run:

- ``~write`` stuck at 1 on the read enable of the map and of history 1: the
  macro then writes through to its output, but the register at the pin loads
  only on read cycles, so no pad shows it;
- ``capture_word`` and the tracker's ``command_pending`` never reset: the first
  captured words are overwritten long before the FIFO aligns, and no reset
  sequence that the bench tried gave a stray command that reached a pad;
- the blanking count's lost reset, probably because each alignment clears the
  count again (not proved);
- the FIFO's ``read_due`` inverted as the condition of the fill check, and the
  SPI's ``request_pending`` inverted for the bus address: not reached by the
  slip and frame tests yet;
- ``stage_locked`` twice (an SPI write to a staging register while an SRAM read
  is in flight, which needs a faster SPI than 20 MHz) and ``turn[14]`` (16,384
  turns).

The all-modules bar is missed by two and stays in ``signoff/pending`` with
this figure.
