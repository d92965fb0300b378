ECO revision, function
======================

The ECO revision replaces the fixed lane order of the issue stage by the
rotating pointer of ``doc/spec.rst``. We took its patched sources
(``eco/10-rotating-priority.patch`` and ``eco/20-tests-bench.patch`` applied by
``make eco-source``) through the function checks of sign-off and through the
project's own ECO targets. The cases came from the model under the rotating
priority (``make eco-cases``).

Lane conflicts
--------------

The φ bias of the base comes from the fixed order. Lane 0 wins every conflict
it takes part in, and each other lane loses to the lane below it. The tables
give the model's figures over the 16 events of ``tests/cases/workload``::

    python3 model/onega_cs_model.py tests/cases/workload --conflict-stats
    python3 model/onega_cs_model.py tests/cases/workload --conflict-stats --eco

A lane loses a conflict in a cycle where its head is eligible and another
lane takes its bank. "lost %" is per pair the lane issued, and "share" is the
lane's part of all losses.

.. list-table:: fixed priority (base)
   :header-rows: 1

   * - lane
     - pairs issued
     - conflicts lost
     - lost %
     - share %
     - unreached pairs
   * - 0
     - 4,529
     - 0
     - 0.00
     - 0.0
     - 79
   * - 1
     - 4,588
     - 387
     - 8.44
     - 34.2
     - 20
   * - 2
     - 4,591
     - 370
     - 8.06
     - 32.7
     - 17
   * - 3
     - 4,514
     - 374
     - 8.29
     - 33.1
     - 94

.. list-table:: rotating priority (ECO)
   :header-rows: 1

   * - lane
     - pairs issued
     - conflicts lost
     - lost %
     - share %
     - unreached pairs
   * - 0
     - 4,504
     - 132
     - 2.93
     - 16.0
     - 104
   * - 1
     - 4,578
     - 305
     - 6.66
     - 37.1
     - 30
   * - 2
     - 4,583
     - 241
     - 5.26
     - 29.3
     - 25
   * - 3
     - 4,488
     - 145
     - 3.23
     - 17.6
     - 120

With the fixed order, 1,018 of 5,723 issue cycles stall a lane. With the
rotating pointer, 738 of 5,748 do. The rotation takes the bias off lane
numbers, and what remains follows the number of neighbours: lanes 1 and 2
share banks with two lanes each and lose about twice as often as lanes 0 and
3. Note that the rotation does not lower the unreached count on this case
(279 of 18,432 pairs against 210, mean issue cycles 359.2 against 357.7),
and in both revisions most unreached pairs belong to lanes 0 and 3. Sixteen
events are a small sample for that figure.

Bench and coverage
------------------

Run ``eco-bench`` (``signoff run signoff/onega_cs_eco.toml --only
design,bench,coverage --out build/signoff/eco-bench -j 3``) passes::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed

All twelve runs pass on the ECO cases, with the rotation case after
``dense_conflicts``. The workload still gives an event interval of 396 cycles
and a latency of 928. Coverage reaches 1,199 of 1,201 lines (99.8%) and 520
of 522 branches (99.6%). What is left lies outside the issue stage: the
default item at ``ocs_update.sv`` line 150 with its line 151, and the else at
``ocs_output.sv`` line 188.

Against the base
----------------

``make eco-bench-base`` shows that the rotation case tells the revisions apart.
The fixed-priority model disagrees with the case's expected words from the
first line, and the base RTL fails its first word, particle B of the double
conflict, which keeps 500 less because lane 0 takes ghost (10, 8) twice::

    MISMATCH expect.hex line 1, 418 lines against 418 from the model
    BENCH FAIL rotation: case rotation word 0 (event 0): got tlast 0 data 000000b3fd50de6c, expected tlast 0 data 000000b3fd50e060

The bench script on the base RTL fails 7 of the 12 ECO runs (those of the six
cases that change, and the rotation case), and ``make eco-bench`` passes all
12 on the patched RTL.

Mutants
-------

Run ``eco-mutants`` (``--only mutants --out build/signoff/eco-mutants -j
3``, seed 0) passes. The draw gives the same four survivors as the base, and
they are listed in ``doc/verification.rst``. One mutant of the draw fell in
the new logic (the lane order inverted), and the ``empty`` run caught it.

Because the draw reaches the pointer so rarely, ``make eco-pointer-mutants``
adds twelve hand mutants of the pointer and the lane order. The ``rotation``
run catches all twelve, ten of them in event 0, the pointer kept between
events in event 1 and bit 1 of the pointer stuck at 0 in event 3. A stalled
lane counted as a winner for the pointer move was also tried. It passes and
is equivalent, because a stalled lane always comes after the winner of its
own bank in the order, so it is not in the list.

Not run
-------

Gate-level simulation, equivalence and the layout checks were not run on the
revision.
