First full pass (run F)
=======================

Run F took the placed design of commit ``cc0e6d3`` through the clock tree,
routing, the ECO stage and the GDS merge (``make gds``, eight threads, 29
minutes: tree 487 s, route 396 s, ECO 405 s, final 365 s, GDS 48 s), and
then through the whole sign-off runs of ``dslash_tile`` (37 minutes) and of
its shift variant ``dslash_tile-shift`` (40 minutes), one after the other. The
tree and routing scripts were revised while the run was in its first stage,
so run F used the version before the one committed in ``f5aab90``. Run G is
the same ``make gds`` on the committed scripts, into a folder of its own, to
show that they rebuild the layout.

Result
------

The sign-off verdict was FAIL with 24 checks passed and five failed: gatesim,
ir, drc, electrical and record. Setup and hold passed in all three modes at
SS, TT and FF.

::

    PASS  slack        51 of 51 items passed
    PASS  clocks       36 of 36 items passed
    PASS  routing      5 of 5 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.8925 % (at most 2.4), 18.2 mV at clkbuf_0__10398_ (91.638, 48.87)
            fail drop/VSS: 2.8559 % (at most 2.4), 18 mV at clkbuf_0__10398_ (91.638, 49.14)
    FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 146 of 'Min. horizontal spacing between M4 : 40nm' ...
            fail rule/M4.W.5: 48 of 'Min. horizontal width of M4 : 44nm' ...
    FAIL  electrical   9 of 19 items passed
            fail slew/func/SS: 9 pins over; worst scan_clock_mux_clk_1/B2 0.6938 ns (at most 0.32) ...
            fail port_buffers: 19 ports meet logic with no buffer or pad between: scan_out[0] ...
    FAIL  gatesim      20 of 22 items passed
            fail synth/test=reset_clk: fails from seed2: BENCH FAIL ... bench fault: site 7
            reads window entry (103, 10) of unknown content

.. list-table::
   :header-rows: 1

   * - figure
     - run F
   * - setup slack, ``func`` SS
     - +23.6 ps
   * - hold slack, worst (FF)
     - +14.7 ps
   * - clock latency and skew, ``clk`` SS
     - 329 ps, 49 ps
   * - clock slew at the registers, TT
     - 27 ps
   * - port skew
     - 33 ps
   * - power in the steady window (7,776 ns)
     - 28.2 mW, of which 11.4 mW macros and 3.4 mW clock
   * - static IR drop at that power
     - 2.89% (VDD), 2.86% (VSS)
   * - router violations
     - 0
   * - DRC markers beyond a stock block's
     - 194
   * - placed instances (taps in, fill and macros out)
     - 59,573
   * - SLVT share, hold buffer area
     - 3.4% of cells, 3.2% of cell area
   * - shift edge separation, least of the four, SS and FF
     - 2,426 ps and 2,442 ps

The shift variant failed drc, electrical and record on the same layout, with
the same items. Its power and IR checks, which judge the shift workload,
passed, and its gate-level runs passed with the mended bench.

::

    PASS  gatesim      22 of 22 items passed
    PASS  power        8 of 8 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=7.1407 ir_drop_pct=0.568 workload_ns=3000 macro_power_mw=2.795

Run G, ``make gds`` on the committed scripts of ``f5aab90`` into
``build/flow_rebuild``, reached GDS in 39 minutes with 48,517 standard
cells, 56,067 placed instances, 2.9% SLVT and hold buffers at 2.3% of the
cell area, zero TNS in every scene by the layout's own timing, and the
shift edges 2.4 ns apart; ``make final-checks`` passed on it. Of the sign-off
command, only ``--only slack,electrical`` was run on run G: slack passed in
all 51 items (setup +25.8 ps, hold +14.7 ps), and electrical showed the same
two misses, with 48 pins of the ``test_mode`` net over at SS (0.83 ns) and 20
``scan_out`` ports unbuffered.

Diagnosis and next fixes
------------------------

The gate-level failure is a bench fault, not a design fault. After ``rst_n``
the first configuration copy becomes the active one, but the bench still
picked the first site by the default geometry, so with some seeds it sent a
site that read an entry written just before the reset. The bench now picks by
the active geometry (commit after ``768cdbc``), and all eleven runs pass at
RTL over seeds 1 to 4, ``reset_clk`` over seeds 1 to 8. The gate-level run was
not repeated.

The drop peaks at a clock root buffer in the densest logic beside the link
buffers, about 35 um from the nearest bump of each rail. VDD and VSS bumps
alternate on the 50 um array, so each rail is fed only every 71 um along the
diagonal, through one 1.6 um M9 stripe a bump. Wider M8 and M9 stripes under
each bump, or a second stripe pair, are the next change to the grid.

The slew misses are on the ``test_mode`` net that feeds the group clock
multiplexers and the ``scan_out`` gates. Case analysis holds ``test_mode`` in
every mode, so repair leaves its net alone; the stitch must buffer it. The
``scan_out`` gates drive their ports directly and need output buffers. The
M4 width and spacing markers were not yet traced to their cause.

The placed instance count is 12% over the specification's 53,000. With
LANES = 3 it would land about as far below, so LANES = 4 stands.

Two further points came out of the back-end trials. Reading ``shift.sdc`` on
a built tree takes about 7.5 minutes, because it calls ``at_mean_arrival``
once for each of about 300 ports; it is read four times a build, so taking the
mean once per group would save about half an hour. The worst macro clock
runs 79 ps ahead of its registers at SS after routing, just inside the 80 ps
that the read path's budget allows, because routing adds up to about 40 ps to
the lead estimated at the tree.

The record "Closure" traces these misses to their causes, which in two cases
differ from the guesses above. The M4 markers lay inside the SRAM macros'
LEF abstracts, which the GDS merge drew as layout. The 79 ps lead counted
from the mean of all ``clk`` registers, while the tree script aimed at each
group's own mean, and routing moved the leads by -3 to +14 ps, not 40.
