Function checks: bench, coverage and mutants
============================================

``signoff run signoff/odp_slice.toml --only lock,design,bench,coverage,mutants``
on the RTL of commit 3816c8e (bench of the same commit):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 11 runs pass, 2.2 s together; ``line_cycles`` 960,
       ``latency_excess_cycles`` 29
   * - coverage
     - lines 99.26 %, branches 98.59 %
   * - mutants, all modules
     - 28 of 30 caught (93.3 %), one proved equivalent
   * - mutants, control logic
     - 18 of 20 caught (90 %)

The first draw, on commit 1435080, left six survivors. Two got better tests:

- ``u_oclk_reset.u_reset_sync.sync`` never reset: the ``resets`` run now asserts
  ``oclk_rst_n`` just after an OCLK edge with a word on the port and requires
  ``drv_valid`` low before the next edge.
- ``land`` stuck at 1 in the configuration-write decode of the PCLK registers:
  the ``tables`` run now issues a configuration write early in a frame, and the
  frame's drive words show whether it landed before the window.

Four survive. Each was applied by hand to a scratch copy of the RTL and passed
all eleven runs, and the reasoning below says why no port shows it. They are
listed here as weaknesses of the tests, not as proofs.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - read enable of ``u_fetch_ram_0`` stuck at 1
     - the SRAM then copies write data to its output during a fill write, but
       the decoder reads the other half then, and the first read after each
       swap reloads the output before it is used
   * - PCLK copy of the handshake's RCLK-end ready stuck at 1
     - both ends reset together, and the RCLK end raises its first request only
       after seeing the PCLK end up, which is after this flag would have risen
   * - PCLK monitor's timeout counter never reset
     - while OCLK is in reset the monitor's copy of the port reset is low, which
       clears the counter on every OCLK edge of the 258-cycle release
   * - writeback RAM written in every cycle of its write half
     - the extra writes hit the group being assembled, which is rewritten at its
       fourth pixel, or the address past the row, which is never drained

Found while reading the writeback for the last of these: the drain uses the
live ``LINE_GROUPS``, and a frame's last row leaves after a ``LINE_GROUPS``
write has landed in the blanking window. A geometry change between frames
therefore sends that row with the new length. No test covers a geometry change
between frames; the item is open.
