Runs
====

One row a run that reached a stage worth recording. WNS and TNS are setup at
the SS corner in ``func``. Before the clock tree, timing uses ideal clocks and
placement-estimated wires. Area is the design area that the layout reports
(standard cells, taps and the 18,535 um2 of macros).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - A
     - ``ba96338``
     - place, LANES = 4
     - +4.5
     - 0
     - not timed
     - not routed
     - not routed
     - 26,433
     - Choice of LANES
   * - B
     - ``ba96338``
     - place, LANES = 3
     - +7.3
     - 0
     - not timed
     - not routed
     - not routed
     - 24,748
     - Choice of LANES
   * - C
     - ``3997c12``
     - place, LANES = 3, clock gates
     - +17.5
     - 0
     - not timed
     - not routed
     - not routed
     - 24,159
     - Choice of LANES
   * - D
     - ``3997c12``
     - place, LANES = 4, clock gates
     - +34.9
     - 0
     - not timed
     - not routed
     - not routed
     - 25,584
     - Choice of LANES
   * - E
     - ``4b9a57f``
     - place (``make ci-flow``)
     - +34.9
     - 0
     - not timed
     - not routed
     - not routed
     - 25,584
     - this table
   * - F
     - ``cc0e6d3``
     - routed, ECO, GDS, whole sign-off
     - +23.6
     - 0
     - +14.7 (FF)
     - 0 router violations
     - 194 beyond a stock block
     - 26,199 (7,730 of standard cells)
     - First full pass
   * - G
     - ``f5aab90``
     - routed, ECO, GDS (rebuild from the committed scripts), sign-off slack
     - +25.8
     - 0
     - +14.7 (FF)
     - not judged
     - not judged
     - 25,950
     - First full pass
   * - H
     - ``ba3d29d``
     - ``make signoff`` from a clean checkout (baseline of closure)
     - +28.0
     - 0
     - +13.2 (FF)
     - 0 router violations
     - 176 beyond a stock block
     - 25,952
     - Closure
   * - I
     - trial
     - run G's layout with the 10 um top mesh, IR only
     - not timed
     - not timed
     - not timed
     - not routed again
     - not judged
     - 25,950
     - Closure
   * - J
     - ``7e6c552``
     - routed, ECO, GDS, sign-off of ``dslash_tile`` stopped after IR and
       electrical passed
     - met (run stopped before its figures were written)
     - 0
     - met
     - 0 router violations
     - not judged
     - 26,236
     - Closure
   * - K
     - ``75844d5``
     - routed, ECO, GDS, both sign-off runs whole
     - +26.6
     - 0
     - +13.6 (FF)
     - 0 router violations
     - none beyond a stock block
     - 26,029
     - Closure
   * - L
     - ``68b6eba``
     - routed, ECO, GDS, both sign-off runs whole with ``--record``, final
       checks, views
     - +29.8
     - 0
     - +14.8 (FF)
     - 0 router violations
     - none beyond a stock block
     - 25,992
     - Closure
   * - M
     - ``6fc0150``
     - ``make signoff`` from a clean checkout, then both configurations with
       ``--release``
     - +29.8
     - 0
     - +14.8 (FF)
     - 0 router violations
     - none beyond a stock block
     - 25,992
     - Release 1.0
   * - N
     - ``ca7a49a``
     - ``make gds THREADS=8`` from an empty build folder, views, both
       sign-off runs whole with ``--record``, final checks, drc draws
     - +26.4
     - 0
     - +14.6 (FF)
     - 0 router violations
     - none beyond a stock block
     - 26,049
     - Release 1.1
   * - O
     - ``97f7663``
     - ``make signoff THREADS=8`` from a clean checkout, then both
       configurations with ``--release``
     - +26.4
     - 0
     - +14.6 (FF)
     - 0 router violations
     - none beyond a stock block
     - 26,049
     - Release 1.1
   * - P
     - ``16f966a``
     - release 1.1 rebuilt by ``make base``, metal-only change and GDS
       (``make gds THREADS=8``), views, both sign-off runs whole with
       ``--record``, final checks
     - +26.4
     - 0
     - +14.6 (FF)
     - 0 router violations
     - none beyond a stock block
     - 26,049
     - Release 1.2
   * - Q
     - ``812b084``
     - ``make signoff THREADS=8`` from a clean checkout, then both
       configurations with ``--release``
     - +26.4
     - 0
     - +14.6 (FF)
     - 0 router violations
     - none beyond a stock block
     - 26,049
     - Release 1.2
   * - R
     - ``07646b9``
     - synthesis priced for power, ``make gds THREADS=8``, power check alone
     - +20.8 (flow)
     - 0
     - +14.9 (flow)
     - not read
     - not judged
     - 26,133
     - Power recovery
   * - S
     - ``a2cabd1``
     - R with the new clock tree; the same
     - +21.3 (flow)
     - 0
     - +15.1 (flow)
     - not read
     - not judged
     - 26,026
     - Power recovery
   * - T
     - S and a shared accumulator adder, not committed
     - the same; dropped
     - +46.5 (flow)
     - 0
     - +14.3 (flow)
     - not read
     - not judged
     - 25,678
     - Power recovery
   * - U
     - T and power pricing in placement and repair, not committed
     - the same; dropped
     - +47.3 (flow)
     - 0
     - +14.4 (flow)
     - not read
     - not judged
     - 25,701
     - Power recovery
   * - V
     - T and power recovery sizing, not committed
     - the same; dropped
     - +46.4 (flow)
     - 0
     - +14.3 (flow)
     - not read
     - not judged
     - 25,689
     - Power recovery
   * - W
     - T and the column-by-column order, not committed
     - the same; dropped
     - +31.0 (flow)
     - 0
     - +12.9 (flow)
     - not read
     - not judged
     - 25,607
     - Power recovery
   * - X
     - ``a2cabd1`` and the column-by-column order
     - the same
     - +38.1 (flow)
     - 0
     - +13.4 (flow)
     - not read
     - not judged
     - 26,096
     - Power recovery
   * - Y
     - ``505b178``, rebuilt from ``e1d4e0f``
     - power-recovery layout (``make gds THREADS=8``), views, both sign-off
       runs whole with ``--record``, final checks, drc draws
     - +28.6
     - 0
     - +9.6 (FF)
     - 0 router violations
     - none beyond a stock block
     - 26,108
     - Power recovery
   * - Z
     - ``2153d42``
     - ``make signoff THREADS=8`` from a clean checkout with the lock beside
       it
     - +28.6
     - 0
     - +9.6 (FF)
     - 0 router violations
     - none beyond a stock block
     - 26,108
     - Power recovery
   * - AA
     - ``e416268``
     - version 0x04 alone, ``make gds`` at 6 and 8 threads (same DEF),
       power and timing checks
     - +33.6
     - 0
     - +11.8 (FF)
     - not read
     - not judged
     - 26,125
     - Release 1.3
   * - AB
     - ``38b9d04``
     - AA with the shared accumulate adder, in an L one step smaller,
       power and timing checks
     - +34.1
     - 0
     - +13.1 (FF)
     - not read
     - not judged
     - not read
     - Release 1.3
   * - AC
     - ``dd6b97d``
     - AB in the frozen outline (``make gds THREADS=8``), views, both
       sign-off runs whole with ``--record``, final checks, drc draws
     - +42.4
     - 0
     - +14.4 (FF)
     - 0 router violations
     - none beyond a stock block
     - 25,647
     - Release 1.3
   * - AF
     - ``bbd3faa``
     - trial: release 1.3's RTL and flow with ``clk`` at 0.833 ns, ``make gds``, timing and power checks
     - +33.3
     - 0
     - +13.8 (FF)
     - not read
     - not judged
     - 25,806
     - Speed grade 1.2 GHz
   * - AG
     - ``5c7601a``
     - AF with power recovery on global routes (taken back by the repair), ``make gds``
     - not judged
     - not judged
     - not judged
     - not read
     - not judged
     - not read
     - Speed grade 1.2 GHz
   * - AH
     - ``5c7601a``
     - AF with the layout priced for power, ``make gds``, timing and power checks
     - +23.3
     - 0
     - +14.1 (FF)
     - not read
     - not judged
     - 25,845
     - Speed grade 1.2 GHz
   * - AI
     - ``3f4a7ee``
     - synthesis at high effort, power worth 10x area, ``make gds``, power check
     - +22.2 (flow)
     - 0 (flow)
     - +10.9 (flow)
     - not read
     - not judged
     - not read
     - Speed grade 1.2 GHz
   * - AJ
     - ``3f4a7ee``
     - synthesis at high effort, power worth 30x area, ``make gds THREADS=6``, power, slack, electrical and clocks checks
     - +20.5
     - 0
     - +11.1 (FF)
     - not read
     - not judged
     - 25,812
     - Speed grade 1.2 GHz
   * - AK
     - ``3f4a7ee``
     - synthesis at high effort, power worth 100x area, ``make gds``, power check
     - +7.8 (flow)
     - 0 (flow)
     - +13.7 (flow)
     - not read
     - not judged
     - 25,956
     - Speed grade 1.2 GHz
   * - AL
     - ``e04488b``
     - AJ's setting committed, ``make gds THREADS=8`` (DEF equal to AJ's), views, both sign-off runs whole with ``--record``, final checks, drc draws
     - +20.5
     - 0
     - +11.1 (FF)
     - 0 router violations
     - none beyond a stock block
     - 25,812
     - Speed grade 1.2 GHz
   * - AM
     - ``31dc727``
     - ``make signoff THREADS=8`` from a clean clone with the lock beside it (DEF equal to AL's)
     - +20.5
     - 0
     - +11.1 (FF)
     - 0 router violations
     - none beyond a stock block
     - 25,812
     - Speed grade 1.2 GHz
   * - AN
     - ``f0df2fd``
     - ID version 0x05 alone on AL's files, ``make gds THREADS=8``, views, both sign-off runs whole with ``--record``, final checks (placed instances over the target)
     - +22.2
     - 0
     - +14.0 (FF)
     - 0 router violations
     - none beyond a stock block
     - 25,926
     - Release 1.4
   * - AO
     - ``cfeb699``
     - AN with synthesis following AL's operator choices, ``make gds THREADS=8``, views, both sign-off runs whole with ``--record``, final checks, drc draws
     - +4.5
     - 0
     - +9.2 (FF, ``capture``)
     - 0 router violations
     - none beyond a stock block
     - 25,879
     - Release 1.4
   * - AP
     - ``c0a5725``
     - Both sign-off runs with ``--release`` on AO's layout
     - +4.5
     - 0
     - +9.2 (FF, ``capture``)
     - 0 router violations
     - none beyond a stock block
     - 25,879
     - Release 1.4
   * - AQ
     - ``c0a5725``
     - ``make signoff THREADS=8`` from a clean clone with the lock beside it (DEF equal to AO's)
     - +4.5
     - 0
     - +9.2 (FF, ``capture``)
     - 0 router violations
     - none beyond a stock block
     - 25,879
     - Release 1.4
   * - AR
     - ``9c93e9a``
     - Measurement of runs AO and AL by stage, class and threshold voltage (``make repair-stages``); AL's power priced again with its own bench (17.114 mW)
     - not a layout
     -
     -
     -
     -
     -
     - Power margin
   * - AS
     - scratch
     - Power recovery alone on AO's ECO database, to the final stage (flow's setup; power check 17.009 mW)
     - +10.2 (flow)
     - 0
     - not judged
     - 0 router violations
     - not judged
     - 25,879
     - Power margin
   * - AT
     - scratch
     - Tree-stage setup repair on failing paths alone, no recovery (power check 17.345 mW)
     - +34.6 (flow)
     - 0
     - not judged
     - 0 router violations
     - not judged
     - 25,853
     - Power margin
   * - AU
     - scratch
     - Global-route setup repair on failing paths alone, no recovery (power check 17.344 mW)
     - +16.2 (flow)
     - 0
     - not judged
     - 0 router violations
     - not judged
     - 25,879
     - Power margin
   * - AV
     - scratch
     - AT and AU together, no recovery (power check 17.349 mW)
     - +14.1 (flow)
     - 0
     - not judged
     - 0 router violations
     - not judged
     - 25,847
     - Power margin
   * - AW
     - ``f8c6948``
     - Both repairs on failing paths and the recovery stage, ``make gds THREADS=8``, views, both sign-off runs whole with ``--record``, final checks, drc draws (16.930 mW)
     - +17.2
     - 0
     - +7.9 (FF, ``capture`` and ``shift``)
     - 0 router violations
     - none beyond a stock block
     - 25,847
     - Power margin
   * - AX
     - ``f8c6948``
     - Second netlist (synthesis without the operator choices) through the committed flow, ``make second-layout THREADS=4``, power check (17.435 mW; 55,943 placed instances)
     - +17.2 (flow)
     - 0
     - not judged
     - 0 router violations
     - not judged
     - 25,982
     - Power margin
   * - AY
     - scratch
     - AW's netlist with global placement seed 2 (power check 17.066 mW); at 4 threads the committed flow gave AW's DEF byte for byte
     - +19.6 (flow)
     - 0
     - not judged
     - 0 router violations
     - not judged
     - 25,843
     - Power margin
   * - AZ
     - scratch
     - Recovery with 12 ps kept on AW's ECO database (power check 16.902 mW)
     - +12.0 (flow)
     - 0
     - not judged
     - 0 router violations
     - not judged
     - 25,847
     - Power margin
   * - BA
     - scratch
     - Layout priced for power by the workload's power window from placement on; stopped in detailed routing
     - -368.9 (flow, global route)
     - not read
     - not judged
     - not judged
     - not routed
     - not read
     - Power margin
   * - BB
     - ``4e2f446``
     - ``make signoff THREADS=8`` from a clean clone with the lock beside it (DEF equal to AW's)
     - +17.2
     - 0
     - +7.9 (FF, ``capture`` and ``shift``)
     - 0 router violations
     - none beyond a stock block
     - 25,847
     - Power margin
   * - BC
     - scratch
     - Recovery with a smaller drive after the threshold voltage swaps on AW's ECO database, three tries; stopped by its own check of slowed ends before routing
     - not read
     -
     - not judged
     - not routed
     - not routed
     - not read
     - Power margin
   * - BD
     - scratch
     - ``make gds THREADS=8``, the first version of the mended RTL (``presetn`` bit from all three synchronizer stages), recovery stage with its new checks and no take-back; stopped by those checks on two slew violations
     - +6.9 (flow, ECO)
     - 0
     - not judged
     - 0 router violations
     - not judged
     - not read
     - Link sets ahead of their sites, and both resets
   * - BE
     - scratch
     - ``make gds THREADS=8``, the mended RTL with the recovery stage's take-back; ``dslash_tile`` whole: SIGNOFF FAIL on the bench's fourteen runs (twelve at most); spare group 19 spread 5.2 um in the final DEF; not taken
     - +18.0
     - 0
     - +14.1 (FF)
     - 0 router violations
     - none beyond a stock block
     - 25,804
     - Link sets ahead of their sites, and both resets
   * - BF
     - ``c28f29f``
     - ``make gds THREADS=8`` (final DEF sha256 ``520393b3fc99...``), both configurations whole with ``--record``: SIGNOFF PASS, 16.704 mW in the standard cells
     - +16.0
     - 0
     - +13.6 (FF)
     - 0 router violations
     - none beyond a stock block
     - 25,796
     - Link sets ahead of their sites, and both resets
   * - BG
     - ``52ece0c``
     - ``make signoff THREADS=8`` from a clean clone with the lock beside it (DEF equal to BF's)
     - +16.0
     - 0
     - +13.6 (FF)
     - 0 router violations
     - none beyond a stock block
     - 25,796
     - Link sets ahead of their sites, and both resets
   * - BH
     - ``80860e3``
     - ``dslash_tile`` with ``--only lock,design,bench,coverage,mutants,faults`` on run BF's layout rebuilt (DEF equal): PASS, four planted faults caught
     - not timed
     - not timed
     - not timed
     - not judged
     - not judged
     - 25,796
     - STATUS idle with results held
   * - BI
     - ``c7c8994``
     - ``make signoff THREADS=8`` (releases 1.1 to 1.4 rebuilt, DEF equal to BF's, both configurations whole, final checks)
     - +16.0
     - 0
     - +13.6 (FF)
     - 0 router violations
     - none beyond a stock block
     - 25,796
     - STATUS idle with results held
