Synthesis size and DIST_POSITIONS
=================================

The first full synthesis (SS LVT, 1111 ps, registers kept by name and
polarity, ``make synth``) was run on commit ``08909ad`` at
``DIST_POSITIONS`` = 9, then on commit ``f7bbe0e`` at 3, with and without
inferred clock gates. Counts come from ``flow/cell_count.py`` (logic cells are
all cells less buffers, ties and back-to-back inverter pairs).

.. list-table::
   :header-rows: 1

   * - DIST_POSITIONS
     - clock gates
     - logic cells
     - flip-flops
     - area (µm², with macros)
   * - 9
     - RTL only (32)
     - 148,986
     - 26,996
     - 24,646
   * - 3
     - RTL only (32)
     - 119,982
     - 25,598
     - 21,167
   * - 3
     - inferred, 16 bits or more (760)
     - 106,668
     - 25,598
     - 20,090
   * - 3
     - inferred, 4 bits or more (3,866)
     - 87,748
     - 25,598
     - 19,100

Every value is far above the planned 50,000 cells, so ``DIST_POSITIONS`` is
set to 3, the value nearest the plan. The bench gives the same event interval
(396 cycles) and latency (928 cycles) at every value from 3 to 9
(``runs/dist_positions.csv``), because stage B sets the pace, and stage A's
worst case measured 351 cycles at 3 against its 373-cycle budget.

Cause. Stage A alone synthesized to 89,700 cells at 3 (118,400 at 9): each sort
unit about 13,500 cells, the candidate intake with the strip arrays 27,100,
each distance unit 1,200 (3,200 at 9). ASAP7's scan flop has only a QN output
and no enable, so each stored bit costs a flop, an inverter and a hold
multiplexer. About 22,000 inverters sit on flop outputs.

Not done yet. Inferred clock gates take a third of the cells away but put
3,900 gated branches under the clock tree. They are not adopted until the
tree and hold repair have been tried with them. The sign-off run needs about
36 GB at 90,000 cells, so the count also decides whether a whole sign-off run
fits in memory.
