Choice of LANES
===============

The lane count is the sizing parameter of the tile. It was set from the
placed instance count of synthesis and placement at 1.0 GHz against the SS
corner, with the floorplan sized from the synthesized area. The count is the
number of standard-cell instances after placement, with taps, end caps,
buffers and clock cells included and fill and decap excluded. The 14 macros
are counted apart.

.. list-table::
   :header-rows: 1

   * - run
     - LANES
     - synthesized cells
     - registers
     - placed standard cells
     - taps
     - placed instances
     - WNS at SS, placed
   * - A
     - 4
     - 48,190
     - 8,689
     - 53,676
     - 7,280
     - 60,956
     - +4.5 ps
   * - B
     - 3
     - 37,381
     - 7,110
     - 41,692
     - 6,920
     - 48,612
     - +7.3 ps
   * - C
     - 3
     - 32,828
     - 7,113
     - 36,071
     - 6,876
     - 42,947
     - +17.5 ps
   * - D
     - 4
     - 41,449
     - 8,692
     - 45,301
     - 7,240
     - 52,541
     - +34.9 ps

Runs A and B were made by ``make ci-flow`` (four threads) on the RTL of
commit ``ba96338`` with the flow of commit ``fff8b49``. Runs C and D were
made the same way on commit ``3997c12``, which adds 63 clock gates in front of
the wide register banks and so removes their enable multiplexers. Each pair
differs only in ``LANES`` in ``dslash_pkg``. Timing is with ideal clocks and
placement-estimated wires, before the clock tree.

Without clock gating, LANES = 3 was nearest the specification's 53,000 and was
taken for a while. With the gates in, LANES = 4 places 52,541 instances, and
the clock tree, hold buffers and repair add a few thousand more, while LANES =
3 would end near 46,000. LANES = 4 was therefore kept, as the plan had it. A
site takes 1,728 / 4 = 432 cycles in steady state. LANES = 6 was not run,
because four lanes already reach the target.

One lane is about 7,500 cells and 1,300 registers before gating, against the
plan's 4,750 cells, mostly from the double-buffered vector register, the
broadcast copies and the enable multiplexers that the gates later removed.
