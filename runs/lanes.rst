Choice of LANES
===============

The lane count is the sizing parameter of the tile. It was set from the
placed instance count of the first synthesis and placement, run at 1.0 GHz
against the SS corner with the floorplan sized from the synthesized area. The
count is the number of standard-cell instances after placement, with taps,
end caps, buffers and clock cells included and fill and decap excluded. The
14 macros are counted apart.

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesized cells
     - registers
     - placed standard cells
     - taps
     - placed instances
     - WNS at SS, placed
   * - 4
     - 48,190
     - 8,689
     - 53,676
     - 7,280
     - 60,956
     - +4.5 ps
   * - 3
     - 37,381
     - 7,110
     - 41,692
     - 6,920
     - 48,612
     - +7.3 ps

Both rows were made by ``make ci-flow`` (four threads) on the RTL of commit
``ba96338`` with the flow scripts of commit ``fff8b49``, the second with
``LANES`` set to 3 in ``dslash_pkg``. Timing is with ideal
clocks and placement-estimated wires, before the clock tree.

Clock tree buffers, hold repair and timing repair were expected to add a few
thousand instances. From 48,612 that lands near the 53,000 of the
specification, while LANES = 4 would end near 64,000 (60,956 placed), so LANES = 3 was chosen.
A site then takes 1,728 / 3 = 576 cycles in steady state. LANES = 6 was not
run, because four lanes already overshoot.

The lane count is well above the plan's estimate per lane (about 7,500 cells
and 1,300 registers against 4,750 cells), mostly from the double-buffered
vector register, the broadcast copies and the enable multiplexers ahead of
clock gating.
