Size trial: SOLVER_ITERATIONS
=============================

The plan sizes the slice at about 31,000 cells with three solver iterations,
and accepts 2 to 4 after a trial synthesis. The whole RTL of commit 418e336 was
synthesized with flow/synth.tcl (flat, Booth multipliers, ABC mapped for delay
at 7.27 ns against the slow library) at each setting. Cells are counted as the
sign-off size check counts them, without buffers and ties.

.. list-table::
   :header-rows: 1

   * - SOLVER_ITERATIONS
     - cells without buffers and ties
     - buffers
     - flops
     - standard-cell area (um2)
   * - 2
     - 39,908
     - 11,327
     - 6,472
     - 721,164
   * - 3
     - 49,382
     - 51,544
     - 7,644
     - 1,314,488
   * - 4
     - 57,370
     - 59,111
     - 8,816
     - 1,505,910

One iteration costs about 8,000 cells. Its arithmetic needs eleven multipliers
(four response products, three layer products and four corrections) with their
pipeline registers, and the final prediction adds four more. Two iterations
come nearest 31,000 and were chosen. They are still 29 % above the plan, which
had estimated 19,000 cells for three iterations. At three iterations the
standard-cell area alone would be 1.31 mm2, and the slice would not fit the
first outline at 53 % utilization.

The delay-oriented ABC script inserts many buffers at three and four iterations;
they are counted apart and are left to the placer's repair.

The locked limits give ``cells = 62000`` as the planned size, which is twice
the requirements' 31,000. The size check therefore allows up to 93,000 cells.
This is listed in signoff/pending as a misstatement of the limits.
