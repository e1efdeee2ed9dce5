Closure (runs H to L)
=====================

The first full pass (runs F and G) reached GDS with timing met in every mode
and failed five sign-off checks. This record takes each class of miss to its
cause and fix, from a baseline on a clean checkout to the run that signs off
both configurations.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Run
     - Commit
     - What ran
   * - H
     - ``ba3d29d``
     - Baseline: ``make signoff`` from a clean checkout, eight threads. The
       flow took 32 minutes to GDS, and sign-off 35 minutes for
       ``dslash_tile`` and 38 for its shift variant.
   * - I
     - (trial)
     - Grid trial: run G's routed layout with its supply wiring removed and
       the new grid of ``flow/pdn.tcl`` built in its place, judged by
       ``signoff run --only ir`` with the feed points of the new bump script.
       The script that rebuilt the grid on the routed database was a scratch
       script and is not committed.
       The trial's configuration left out the power window and the added
       macro power, so its power was 18.4 mW.
   * - J
     - ``7e6c552``
     - Every fix below but the last two, ``make gds`` from a clean checkout,
       then the sign-off of ``dslash_tile``, stopped after its IR, gatesim,
       electrical and slack checks had passed, because the layout had 60,530
       placed instances.
   * - K
     - ``75844d5``
     - Setup repair after the tree by sizing alone. ``make gds`` from a clean
       checkout gave a DEF identical to the one built from the working tree.
       Both configurations signed off (SIGNOFF PASS, 27 checks each), with
       a macro clock lead of 67.8 ps over the ``clk`` registers, 12 ps inside
       the budget, left to fix.
   * - L
     - ``68b6eba``
     - Macro clock lead counted from all ``clk`` registers. ``make gds`` from
       a clean checkout, then both configurations whole with ``--record``,
       ``make final-checks`` and ``make views``.

Run H failed in both configurations, with the misses of the pending list
(IR drop in ``func``, 128 ``M4.S.2`` and 48 ``M4.W.5`` DRC markers, the
``scan_out`` port buffers) and four rows that had nothing left under them
(the gate-level ``reset_clk`` bench run on both netlists and the slew rows),
so those rows were removed::

    SIGNOFF FAIL dslash_tile (not signed off): 23 passed; failed: gatesim, electrical; open: ir, drc, record
    SIGNOFF FAIL dslash_tile-shift (not signed off): 25 passed; failed: electrical; open: drc, record
      fail drop/VDD: 2.8708 % (at most 2.4), 18.1 mV at clkbuf_0__10398_ (91.638, 48.87)
      fail port_buffers: 19 ports meet logic with no buffer or pad between: scan_out[0], scan_out[11], ...

Static IR drop in ``func``
--------------------------

The voltage files of run F put the drop at 4 mV beside the bumps, rising to
15 to 18 mV over the lanes south of the link buffers, half way between two
bumps of a rail. The drop therefore accrued in the mesh, not in the rails, the
via stacks or the feed. The M8 and M9 mesh had one 1.6 um stripe of each rail
every 50 um, 12.5 ohm/sq per rail at the 0.40 ohm/sq that sign-off reads for
those layers, and each bump fed one stripe at three points. The new grid
carries each rail on M8 and M9 every 10 um (2.5 ohm/sq per rail), 2.5 um
either side of the bump rows and columns, so every 16 um pad lies over two
stripes of its own rail, which get eight feed points each. The specification,
section Power grid and IR drop, derives it. Bumps whose pad would cross the
die edge or the notch are no longer counted, which leaves 8 of each rail.

The root and first-level clock buffers were left where the tree builder put
them, since with the denser mesh the worst point is no longer theirs alone.

Run I gave 0.66% (VDD) and 0.79% (VSS) at 18.4 mW. Runs J and K, with the
full power window and macro power, gave these figures::

    J  func   VDD 1.04 %  VSS 1.11 %  at 28.2 mW
    K  func   ir_drop 1.126 % (7.09 mV) at 28.31 mW      PASS ir 2 of 2 items

Run L, the closure run::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 128 points of power.sources; VSS at the 128 points of power.sources
    func   VDD 1.02 % (6.41 mV)   VSS 1.11 % (6.96 mV)   at 28.23 mW
    shift  VDD 0.25 % (1.57 mV)   VSS 0.23 % (1.47 mV)   at 7.14 mW

.. image:: ../doc/images/ir_func.png
   :width: 480

.. image:: ../doc/images/ir_shift.png
   :width: 480

DRC on M4
---------

All markers lay inside the SRAM macros' LEF abstracts, 24 to 48 nm inside
the pin edge: ``M4.S.2`` between a 24 nm signal pin square and the abstract's
own supply stripe 24 nm away, once every 1.152 um where the pin pitch
(0.288 um) meets the stripe pitch (0.384 um), and ``M4.W.5`` on the bare pin
squares of the 24 unused read bits of two banks, which have no wire over them.
The GDS merge drew the macro cells from their LEF views, so sign-off judged
them as drawn cells. The kit has no layout of these macros, and
``flow/gds.py`` now keeps only their outline, so they stand as black boxes and
sign-off draws their LEF pins itself. Markers between the design's wires and
the pins would still count. The picture shows the east edge of ``u_bank6``
in run F's GDS, drawn by ``scripts/drc_marker_picture.py``.

.. image:: ../doc/images/drc_macro_pins.png
   :width: 360

On run G's layout merged again, the drc check found no ``M4.S.2`` and no
``M4.W.5`` on two draws of its windows (``--seed`` 1 and 2, 124 of 616 windows
each), and LVS passed. Run K::

    PASS  drc          3 of 3 items passed
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 124 of the die's 616 windows; --seed draws others

Electrical
----------

``test_mode`` is held by case analysis in every mode, so repair never saw
its slew, and it reached the group clock multiplexers and the ``scan_out``
gates with up to 0.83 ns at SS. The scan stitch now builds its tree where it
creates the net: a port buffer and twelve BUFx4 at the centroids of clusters
of at most 12 sinks, an inverter beside each clock root's multiplexers, and
each ``scan_out`` gate with a BUFx2 beside its port. The cells are held in
place through the stitch's incremental placement and kept from repair. The
worst ``test_mode`` sink reads 76 ps at SS on the routed layout. Runs J, K
and L passed every item (19 of 19) in every mode and corner.

Macro clock lead
----------------

Two faults hid behind the 79 ps of run G. The tree script measured a macro
against its group's registers before the other macros had loaded the tree,
so its log showed 23 to 41 ps where the tree ended at 8 to 55 ps. The final
stage's line counts from all ``clk`` registers, whose mean lies up to 35 ps
after the southern group's. The hook-up now measures every trial afresh,
allows up to three delay buffers, lets the macros choose again until none
moves, and aims at 35 ps ahead of the mean of all ``clk`` registers with a
cap of 45 ps. Routing moved the leads by -3 to +14 ps in the runs measured,
so the cap keeps every routed lead within 65 ps.

.. list-table:: Macro clock leads of run L after routing (``macro lead:`` lines of the final stage), ps
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Macro
     - Clock at SS
     - Lead at SS
     - Clock at FF
     - Lead at FF
   * - bank0
     - 305.6
     - 47.6
     - 195.6
     - 17.2
   * - bank1
     - 333.4
     - 19.9
     - 215.8
     - -3.0
   * - bank10
     - 313.4
     - 39.8
     - 199.1
     - 13.7
   * - bank11
     - 315.7
     - 37.6
     - 201.1
     - 11.7
   * - bank2
     - 319.8
     - 33.5
     - 203.2
     - 9.6
   * - bank3
     - 318.2
     - 35.0
     - 201.8
     - 11.1
   * - bank4
     - 323.2
     - 30.0
     - 206.0
     - 6.8
   * - bank5
     - 321.7
     - 31.5
     - 204.6
     - 8.3
   * - bank6
     - 321.6
     - 31.7
     - 199.9
     - 13.0
   * - bank7
     - 323.3
     - 30.0
     - 201.1
     - 11.8
   * - bank8
     - 308.5
     - 44.7
     - 194.0
     - 18.9
   * - bank9
     - 312.2
     - 41.1
     - 197.4
     - 15.4
   * - link0
     - 316.0
     - 37.3
     - 192.1
     - 20.8
   * - link1
     - 315.5
     - 37.7
     - 188.7
     - 24.1

The mean ``clk`` register arrival is 353.2 ps at SS and 212.8 ps at FF. The
worst lead is 47.6 ps (``u_bank0``), 32 ps inside the 80 ps budget; in run G it
was 79.6 ps on the same reference. Hold buffers are 2.69% of the cell area.

Flow defects
------------

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Defect
     - Before
     - After
   * - Reading ``constraints/shift.sdc`` on a built tree
     - 236.9 s, a reference search per port
     - 3.8 s, one per group; ``write_sdc`` of both versions identical
   * - Setup repair after the tree
     - 3,987 buffers for the last picoseconds of one end (run J, 60,530
       placed instances)
     - Sizing alone, 427 buffers; the global-route repair finishes
   * - Synthesis summary in the Makefile
     - Grepped for the synthesis tool's message code
     - A macro of the tools include
   * - Layout picture
     - Routing over everything
     - Macros, cell density, notch and pin edges, drawn by
       ``scripts/layout_picture.py``

Placed instances
----------------

The specification corrects its planned size to 56,000 placed instances, the
count of run G, and ``scripts/check_targets.py`` holds the final layout within
5% of it. Run F's 59,573 fails that check and run G's 56,067 passes. Run J's
60,530 came from the setup repair above.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 27 27

   * - Figure
     - Limit
     - Run H (baseline)
     - Run L (closure)
   * - Verdict, ``dslash_tile``
     - SIGNOFF PASS
     - FAIL, 23 passed
     - PASS, 27 passed
   * - Verdict, ``dslash_tile-shift``
     - SIGNOFF PASS
     - FAIL, 25 passed
     - PASS, 27 passed
   * - Setup, worst, SS
     - no negative slack
     - +28.0 ps
     - +29.8 ps
   * - Hold, worst, FF
     - no negative slack
     - +13.2 ps
     - +14.8 ps
   * - IR drop ``func``, VDD / VSS
     - 2.4%
     - 2.87% / 2.86% at 28.18 mW
     - 1.02% / 1.11% at 28.23 mW
   * - IR drop ``shift``
     - 2.4%
     - 0.57% at 7.13 mW
     - 0.25% at 7.14 mW
   * - DRC beyond a stock block's
     - none
     - 128 ``M4.S.2``, 48 ``M4.W.5``
     - none
   * - Electrical items
     - all pass
     - 18 of 20 (19 ``scan_out`` ports unbuffered)
     - 19 of 19
   * - Gate-level bench runs
     - all pass
     - 22 of 22 (two stale rows)
     - 22 of 22
   * - Worst macro clock lead, SS, over all ``clk`` registers
     - 65 ps (15 ps inside 80)
     - 79.6 ps (run G)
     - 47.6 ps
   * - Placed instances
     - 56,000 within 5%
     - 56,033
     - 56,570
   * - Hold buffer area
     - under 10%
     - 2.32%
     - 2.69%
   * - SLVT share of cells
     - at most 32%
     - 3.3%
     - 3.0%

Worst paths of run L
--------------------

Setup, ``func`` at SS, from the sign-off report ``timing/func/SS/setup.rpt``::

    Startpoint: u_fill.scale_long[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[1].u_lane.m1_shift[4]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
        ...
         1    0.6253    0.0224    0.0171    1.1608 ^ _72433_/Y (NAND2x1_ASAP7_75t_R)
         1    0.6672    0.0246    0.0485    1.2093 ^ hold6619/Y (HB2xp67_ASAP7_75t_R)
                        0.0246    0.0001    1.2093 ^ g_lane[1].u_lane.m1_shift[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                            1.2093   data arrival time
        ...
                                 -0.0300    1.2672   clock uncertainty
                                  0.0114    1.2786   clock reconvergence pessimism
                                 -0.0395    1.2391   library setup time
                                            1.2391   data required time
                                            1.2391   data required time
                                            0.0298   slack (MET)

Hold, ``func`` at FF, from ``timing/func/FF/hold.rpt``::

    Startpoint: g_lane[3].u_lane.g_row[2].re[47]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_lane[2].u_lane.snap_sum[141]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
        ...
                        0.0068    0.0001    0.1765 ^ g_lane[3].u_lane.g_row[2].re[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         4    2.8235    0.0248    0.0408    0.2173 v g_lane[3].u_lane.g_row[2].re[47]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0249    0.0003    0.2176 v g_lane[2].u_lane.snap_sum[141]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                            0.2176   data arrival time
        ...
                                  0.0080    0.2203   clock uncertainty
                                 -0.0199    0.2004   clock reconvergence pessimism
                                  0.0024    0.2029   library hold time
                                            0.2029   data required time
                                            0.2029   data required time
                                            0.0148   slack (MET)

Not checked
-----------

The drc check draws 124 of the die's 616 windows in a run, so each run
judges a fifth of the layout. Two draws were run on run G's merged layout and
one in each of runs K and L. The IR drop is static, with the macro power of
the specification's figures spread over each macro. The figures through the
SRAM macros rest on their typical-only Liberty. The shift variant of run K
and the whole of run J were not run to the end.
