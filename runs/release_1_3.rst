Release 1.3 (runs AA to AE)
===========================

Release 1.3 is a new all-layer layout of the release 1.2 function. It
carries the power recovery of runs R to Z (record "Power recovery": synthesis
priced for power, the smaller clock tree, the rows of a link stepped fastest
and the idle rows' adders held), one accumulate adder shared by the three
rows of a lane in place of three, and ID version 0x04 (Tile interface,
section ID version field). The ports, pins, pin order and outline are
release 1.2's, which sign-off's ``frozen`` check proves against release
1.2's rebuilt final DEF, and every port carries release 1.2's values in the
same cycles apart from the version field (``make port-compare``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Run
     - Commit
     - What ran
   * - AA
     - ``e416268``
     - The version change alone on run Y's files, ``make gds`` at 6 and
       again at 8 threads (the two final DEFs are byte-identical), sign-off's
       power and timing checks
   * - AB
     - ``38b9d04``
     - AA with the shared accumulate adder, ``make gds THREADS=8``, power and
       timing checks. The floorplan sized the L from the netlist and made it
       one step smaller, so this layout is not in the frozen outline
   * - AC
     - ``dd6b97d``
     - AB in the frozen outline (``flow/floorplan.tcl`` keeps release 1.1's
       core height), ``make gds THREADS=8``, ``make update-views``, both
       configurations whole with ``--record`` (``-j 14``), ``make
       final-checks``, the drc check with seeds 1 to 12 (``make
       drc-table``)
   * - AD
     - ``169868e``
     - Both configurations with ``--release`` on run AC's layout, one after
       the other (``-j 8``), while the commits up to ``7001c6f`` changed
       documents alone
   * - AE
     - ``a1691a8``
     - ``make signoff THREADS=8`` from a clean checkout with the lock beside
       it

Release 1.3 is commit ``a1691a8``. It builds run AC's layout and differs from
``7001c6f`` only in a test of the reference model, which CI caught holding
the ID read to version 0x03 (CI passed on ``a1691a8`` in 495 s, ``.ci/run``
with an empty HOME at 4 threads).

Run AC signed off both configurations whole, one after the other, with
``--record`` (``-j 14``, 14 minutes each)::

    PASS  frozen       4 of 4 items passed, 202 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dslash_tile: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS dslash_tile-shift: 31 passed; not applicable: antenna, levels, record

``make final-checks`` on run AC passed: the floorplan (53.25% over the L),
the scan check and chain simulation (24 chains of 355 to 365 flip-flops),
the reset simulation, the targets (52,074 placed instances against 53,000
within 5%, SLVT 3.8%, hold buffers 2.27% of the cell area, shift edges at
least 2.42 ns apart), the router's reports (0 defects, the 572 notch-edge pin
markers), the spare groups (53 groups of 901 cells, every register within
25.6 um) and the bump sources.

Run AD judged the same layout with ``--release``, which leaves nothing open
and compares the figures with ``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dslash_tile: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dslash_tile-shift: 32 passed; not applicable: antenna, levels

Each report gives release true and no check left unrun, and both read the
final DEF with sha256 ``2a112922132f...``.

Run AE cloned commit ``a1691a8`` with the lock beside it and ran ``make
signoff THREADS=8`` in 60 minutes (3,610 s). It rebuilt release 1.1 from its
commit in 393 s and release 1.2 in 96 s, each final DEF equal to its
release's (sha256 ``fed5b6c25ff5...`` and ``caf9d5582173...``), and built run
AC's layout again, its final DEF byte-identical (``2a112922132f...``). Both
configurations passed with the lock and record checks applicable, with the
same figures as run AC, and every final check passed::

    base: final DEF equal to release 1.1's (sha256 fed5b6c25ff5c0e0e936903a8f28f9c3ee23514d072645b929d0ebd30f68db8d)
    metal-eco: final DEF equal to release 1.2's (sha256 caf9d558217358b2352d97cf59089cfb9f418bd7dcbf4ac26e0a5d39690d2fa0)
    SIGNOFF PASS dslash_tile: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dslash_tile-shift: 32 passed; not applicable: antenna, levels
    check_floorplan: pass
    scan simulation PASS: 24 chains, 8692 flops, longest chain 365
    reset simulation PASS
    check_targets: pass
    route_report: 0 defects, 572 boundary pin markers
    spares: pass
    make signoff exit 0 in 3610 s

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (sign-off unless named)
     - Release 1.2
     - Run Y
     - Release 1.3 (run AC)
   * - Standard cells at the ``func`` peak
     - 16.373 mW
     - 14.349 mW
     - 14.279 mW
   * - Macros at the ``func`` peak
     - 11.43 mW
     - 11.42 mW
     - 11.42 mW
   * - ``shift`` power and worst drop
     - 7.07 mW, 0.24%
     - 6.88 mW, 0.20%
     - 6.68 mW, 0.21%
   * - ``func`` worst drop (VDD, VSS)
     - not read
     - 0.89%, 0.93%
     - 0.85%, 0.97%
   * - Worst setup (SS) and hold (FF)
     - +26.4 ps, +14.6 ps
     - +28.6 ps, +9.6 ps
     - +42.4 ps, +14.4 ps
   * - Setup endpoints under 50 and 100 ps (``make slack-report``)
     - 57, 487
     - 31, 259
     - 3, 215
   * - Synthesized cells
     - not read
     - 42,675
     - 38,205
   * - Placed instances of the function (``scripts/check_targets.py``)
     - not read
     - 56,075
     - 52,074
   * - Cell area
     - not read
     - 7,638.5 um2
     - 7,177.7 um2
   * - Wire length
     - not read
     - 557,478 um
     - 547,274 um
   * - Mutants caught, all and control
     - not read
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The hold margin returns to 14.4 ps, on a scan-in path between two
accumulator registers of lane 2, and the fill data inputs that held run Y's
worst hold no longer lead. ``frozen`` counts 8,040 cells added, 12,082
removed, 25,642 resized and 37,618 moved against release 1.2's final DEF, and
55,542 nets routed anew, as an all-layer layout of a resynthesized netlist
must. The views (``make update-views``) keep the LEF abstract and the pin
list byte for byte, and the timing models and SDC views are refreshed. The
largest difference between a model and the flat timing is 1.10 ps.

Version 0x04
------------

``rtl/apb_regs.sv`` sets the version to 0x04, and the testbench's ID check and
the reference model follow it. Each version bit keeps a high and a low tie
cell beside the APB registers, and all sixteen are placed in run AC's final
DEF, between x 58.6 and 63.0 um and y 9.2 and 13.0 um beside the APB slave,
so the next metal-only revision can still set a value by wires alone.

The version change alone (run AA) moved more than the tie nets. Synthesis
gave 43,108 cells where run Y's had 42,689 (+419, +31 um2 of area). The
synthesis stages of the two RTLs differ only in the version bits' read
multiplexer and the numbering of its nodes up to technology mapping (64
lines of the mapped netlist), and the timing-driven sizing after mapping
then takes other decisions for the whole netlist. Synthesis of run Y's RTL
with run AA's activity dump gives run Y's netlist byte for byte, so the
activity dump, which differs in the ID reads' data bits, plays no part.
From a different netlist the placer builds a different layout: of run Y's
57,041 placed cells (fill and decap aside), 53,834 names recur in run AA,
23,121 with the same cell and 7,271 at the same place. The figures of run AA
against run Y are the spread that such a rebuild brings, with no change of
function.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run Y
     - Run AA
   * - Synthesized cells
     - 42,689
     - 43,108
   * - Placed instances of the function
     - 56,075
     - 56,467
   * - Standard cells at the ``func`` peak
     - 14.349 mW
     - 14.542 mW
   * - Lanes
     - 11.95 mW
     - 12.29 mW
   * - Worst setup slack, SS
     - +28.6 ps
     - +33.6 ps
   * - Worst hold slack, FF
     - +9.6 ps
     - +11.8 ps

The shared accumulate adder
---------------------------

Each lane kept one 48-bit complex adder for each of its three accumulator
rows. With the idle rows' adders held (run Y), only the adder of the row in
its cycle did any work, so the other two repeated nothing that the first
could not do. One adder now reads the accumulator that ``c_enable`` selects
(an AND-OR of the three rows), adds the term, or adds it to 0 for a load, and
writes the sum back to the selected row (``rtl/mac_lane.sv``, stage C). The
function is unchanged at the ports (``make port-compare``) and in sign-off's
``equiv`` and ``rtl`` checks.

The record "Power recovery" dropped this change (runs T and W) because the
placed-instance count would fall below the specification's 56,000 within 5%.
That count was the measured size of run G, not a function, so the
specification's section Size now plans the requirement's 53,000 within 5% and
gives the reason for each change of the count. The decision rests on the
three figures below. Run AB also showed that the floorplan derived the outline
from the netlist's area: the smaller netlist gave an L one 2.16 um step
lower (271.296 x 209.52 um), which ``frozen`` forbids. ``flow/floorplan.tcl``
now keeps release 1.1's core height of 207.36 um and logs the height that the
netlist alone would ask for (205.20 um for this netlist), and run AC places the
shared adder in the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Run Y
     - Run AA
     - Run AB
     - Run AC
   * - Outline (die, um)
     - 273.888 x 211.68
     - 273.888 x 211.68
     - 271.296 x 209.52
     - 273.888 x 211.68
   * - Standard cells at the ``func`` peak
     - 14.349 mW
     - 14.542 mW
     - 14.271 mW
     - 14.279 mW
   * - Lanes
     - 11.95 mW
     - 12.29 mW
     - 11.90 mW
     - 11.99 mW
   * - Accumulate loop, worst setup at SS (row select, adder, 1,152 endpoints)
     - +97.1 ps
     - +109.3 ps
     - +34.1 ps
     - +87.1 ps
   * - Worst setup, SS
     - +28.6 ps
     - +33.6 ps
     - +34.1 ps
     - +42.4 ps
   * - Utilization over the L (``scripts/check_floorplan.py``, final DEF)
     - 54.20%
     - 54.24%
     - 54.54% of a smaller L
     - 53.25%
   * - Placed instances of the function
     - 56,075
     - 56,467
     - 52,690
     - 52,074
   * - Cell area (sign-off, taps and fill aside)
     - 7,638.5 um2
     - not read
     - not read
     - 7,177.7 um2

Against run AA, the same rebuild without the shared adder, the standard cells
draw 0.26 mW less. The flip-flops draw 0.09 mW more (4.54 against 4.45 mW),
most likely because the three rows' registers now share one D net, whose
changes reach the idle rows' flip-flops behind their closed clock gates. The combinational
cells draw 0.21 mW less and the clock network 0.09 mW less. Against run Y the
saving is 0.07 mW, since run AA's resynthesis alone drew 0.19 mW more than
run Y's. The accumulate loop keeps 87 ps at SS with the row select in it, and
the worst path of the layout stays in the multipliers. In the frozen outline
the utilization is 53.25% against the specification's 53%, inside the
floorplan check's 2 points. Every target is met, so the change is in this
release.

Items left open by the power recovery
-------------------------------------

Clock gates in the second equivalence step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second step of ``make equiv`` reads the synthesized clock gates as
enables. ``make equiv-fault`` (in ``make ci``) copies the placed netlist, moves
one register of the output stage to another clock gate on the same clock net
whose enable differs (``tests/faults/move_gated_register.py``, chosen by
structure, not by name), and passes only if that step then reports the moved
register as not equivalent. On the release commit's build (``169868e``) it
moved ``u_output.pick_rhs[0]`` from the gate of its own enable to the gate
of ``pick_site``, which opens only on ``snap_valid``, and the step reported
that register alone as not equivalent, as it had on commit ``1b6381d`` before
the shared adder (the tools page gives the log lines).

The neighbors test fails at gate level on that netlist (the right-hand-side
index of the results is wrong), so the difference is real. The first step
never reads the layout and the third compares two views of the same faulty
netlist, so only the second sees it. A gate taken from another clock, a gate
replaced by an AND cell and a test enable taken from a functional net were
also caught by hand. The equivalence steps hold ``scan_en`` and
``test_mode`` at 0, so a gate forced open in test mode alone passes them; the
tools page lists that gap.

The shared accumulate adder
~~~~~~~~~~~~~~~~~~~~~~~~~~~

See the section above: taken in this release on the figures of run AC.

Mutant 109 and the bench test neighbor_load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface rule closest to the mutant is in the Tile interface, section
Where requests meet: a VECTOR write to a neighbor of an accepted site that
has not ended waits until all such sites have ended. The new bench test
``neighbor_load`` presses it. In each round a VECTOR beat rewrites the
link-0 neighbor of a site, offered in every cycle of three windows of 60
cycles around the lanes' loads of that entry: 1 to 60 and 289 to 348 cycles
after the SITE transfer of a site on an idle pipeline (loads at 26 and 53,
314 and 341 cycles, each followed by the mutant's repeated loads at rows 1
and 2 of column 0), and 433 to 492 cycles after that of a site queued behind
another (loads at 456 and 483). The entry's exponent dominates the site and
alternates between rounds, so a write that lands early, late or never changes
a result. The test passes on the RTL (243 sites, 133 us of simulation, 3.7 s
in the simulator). With the neighbor wait removed it fails at its first site,
and a new planted fault (the wait covers command entry 0 alone,
``tests/faults/neighbor_wait_one_entry.patch``) is caught by it and by
``neighbors`` in sign-off's ``faults`` check.

Mutant 109 passes the test, with its result port equal to the RTL's cycle for
cycle, and it does so with the neighbor wait removed as well. The interlock
therefore plays no part. The repeated loads copy the lane's next-vector
register and running maximum, not the banks, and the fixed nine-cycle link
schedule (specification, section Lane pipeline) loads the next-vector
register only in its own slot, one cycle before ``v_first``, and the running
maximum only from look-ahead bounds in theirs. Both hold over the two cycles
after each load for every input, so no test at the ports can catch the
mutant. ``make mutant-probe`` asserts that hold in every lane of all twelve
bench tests (23,328 cycles a lane in ``neighbor_load``).

Clock gates in the power report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-report`` now traces each clock gate that synthesis left at the
top level through the clock network to the registers it clocks and books it,
with the buffers and enable logic that reach only it, under their unit. A
gate that clocks no register stops the report, and one that clocks several
units goes to the unit with most of its registers and is listed. On run Y's
files the 68 gates (60 of synthesis and 8 copies from the layout, 0.079 mW)
each clock one unit, and the "top" row of 743 cells and 0.208 mW is gone. The
largest moves are to lane 2 (+0.081 mW) and the crossbar (+0.078 mW), and
0.014 mW goes to the clock trunk for buffers that feed gates of several
units. The total still equals sign-off's within 0.01 mW.

Port comparison
~~~~~~~~~~~~~~~

``make port-compare`` accepts one difference: the version field of
``apb_prdata`` (bits 15:8), 0x03 in release 1.2 and 0x04 now, named by the
Makefile as the ID register's address, bit range and the two values. It is
accepted in each read of 0x000 as APB3 defines it, until the read data is
replaced, and in the ``pclk`` cycles before ``presetn`` has passed the
slave's three-stage synchronizer, where both RTLs load the word at the idle
bus's address 0x000. The first try without that window failed all eleven
tests at 3.37 ns for that reason. Any other bit of the same read, another
value, the same bits outside those windows and any other port still fail,
and tests in ``tests/ports`` see it fail on bits 16, 7 and 24 of the read, on
version 0x05, on one cycle of ``apb_pready``, on the version one cycle after
the window, on another address or a write on the bus at a loading edge. On
the release commit's RTL all twelve bench tests pass (42 s of simulation,
four at a time)::

    apb               30     75742  PASS, ID version: 28 of 28 reads of 0x000, 3 cycles before the reset synchronizer
    port-compare PASS: 12 of 12 tests equal at the ports of dslash_tile, apart from ID version, apb_prdata[15:8] 0x03 -> 0x04 in reads of 0x000 and in the pclk cycles before presetn has passed its 3-stage synchronizer

Release 1.2's RTL runs with this tree's testbench, its ID check set to 0x03.

drc coverage
------------

Sign-off's drc check judges a draw of 124 of the die's 616 windows in a run.
Run AC's whole sign-off run (seed 0) and seeds 1 to 12, each run at one
thread with the command that ``make drc-draws`` gives and tabulated by
``make drc-table SEEDS="1 2 ... 12"``,
judged 345 of the 544 windows that hold layout, with no marker beyond the
rules that stock blocks break too. Those windows hold 86.5% of the signal and
clock wiring and 99.1% of the standard-cell area, fill and taps aside. Each
seed from the ninth on added at most 1.2% of the wiring. The 199 windows never
drawn hold 71.1 mm of signal wiring (13.5% of 525.2 mm), 0.5 mm of clock
wiring and 61 um2 of standard cells. Of them, 40 lie inside macros (19.3 mm
of wiring over the macros), 47 on a macro's edge (19.3 mm), 43 on the die or
notch edge, 17 in channels between macros, and 52 among standard cells
(18.6 mm and 37 um2). The tables below are ``scripts/drc_draws.py``'s
output.

.. written by scripts/drc_draws.py, do not edit

.. table:: drc draws on ``build/flow/final/dslash_tile.gds`` (sha256 cb13cba3f67a3312), 616 windows of 9.782 x 9.622 um, 544 of them holding layout

   ====  =====  ======  =====  ===  ======  =====  =====  ========  =========  ==========  ===========  =============================
   seed  drawn  layout  empty  new  judged  stock  union  new_wire  new_cells  union_wire  union_cells  run
   ====  =====  ======  =====  ===  ======  =====  =====  ========  =========  ==========  ===========  =============================
   0     124    120     4      120  0       90719  120    50.0      67.1       50.0        67.1         ``build/signoff/dslash_tile``
   1     124    120     4      49   0       91865  169    14.4      19.3       64.4        86.4         ``build/signoff/drc_seed_1``
   2     124    123     1      34   0       90258  203    6.9       5.0        71.2        91.4         ``build/signoff/drc_seed_2``
   3     124    121     3      24   0       91771  227    3.7       3.0        74.9        94.4         ``build/signoff/drc_seed_3``
   4     124    123     1      16   0       94472  243    1.8       0.8        76.8        95.1         ``build/signoff/drc_seed_4``
   5     124    118     6      18   0       89473  261    1.9       0.9        78.6        96.0         ``build/signoff/drc_seed_5``
   6     124    122     2      15   0       92523  276    1.8       0.9        80.4        97.0         ``build/signoff/drc_seed_6``
   7     124    124     0      17   0       94639  293    1.7       1.0        82.1        98.0         ``build/signoff/drc_seed_7``
   8     124    123     1      14   0       91924  307    1.4       0.2        83.5        98.2         ``build/signoff/drc_seed_8``
   9     124    122     2      12   0       92915  319    1.2       0.8        84.7        99.0         ``build/signoff/drc_seed_9``
   10    124    123     1      8    0       94371  327    0.8       0.0        85.5        99.0         ``build/signoff/drc_seed_10``
   11    124    122     2      9    0       93134  336    0.8       0.1        86.3        99.1         ``build/signoff/drc_seed_11``
   12    124    121     3      9    0       92048  345    0.6       0.0        86.9        99.1         ``build/signoff/drc_seed_12``
   ====  =====  ======  =====  ===  ======  =====  =====  ========  =========  ==========  ===========  =============================

.. table:: what the windows hold in ``build/flow/final/dslash_tile.def``: 525.2 mm of signal and 22.0 mm of clock wiring, 7178 um2 of standard cells

   =======  =================  =====  =========  ========  ========  =======  =========  =======  ========  ========  ==========  =========
   windows  class              count  signal_mm  signal_%  clock_mm  clock_%  cells_um2  cells_%  fill_um2  taps_um2  macros_um2  supply_mm
   =======  =================  =====  =========  ========  ========  =======  =========  =======  ========  ========  ==========  =========
   judged   all                345    454.2      86.5      21.5      97.7     7116       99.1     12558     145       9438        192.9
   undrawn  macro interior     40     19.3       3.7       0.1       0.4      0          0.0      0         0         3750        6.9
   undrawn  die or notch edge  43     6.8        1.3       0.1       0.5      10         0.1      1299      23        1445        14.4
   undrawn  channel            17     7.1        1.4       0.0       0.2      5          0.1      1555      8         0           13.7
   undrawn  macro edge         47     19.3       3.7       0.1       0.4      9          0.1      360       26        3625        10.8
   undrawn  standard cells     52     18.6       3.5       0.2       0.9      37         0.5      4667      9         0           41.5
   undrawn  all                199    71.1       13.5      0.5       2.3      61         0.9      7883      66        8821        87.3
   layout   all                544    525.2      100.0     22.0      100.0    7178       100.0    20440     211       18258       280.2
   =======  =================  =====  =========  ========  ========  =======  =========  =======  ========  ========  ==========  =========

union: 345 of the 544 windows that hold layout (63.4%), 616 windows on the die, over 13 draws with 0 judged markers

30 windows drawn in all hold nothing of the layout, as in the notch, and are cut as their nearest tap alone

new_wire and union_wire are percent of the signal and clock wire length, new_cells and union_cells percent of the standard-cell area without fill and taps, counted by the part of each wire or cell inside a window

an undrawn window is a macro interior when macros (abutted ones joined) cover it, a die or notch edge when it touches the outline, a channel when its centre lies in a gap under 20 um between macros, a macro edge when it overlaps a macro, and standard cells otherwise, taken in that order


Not checked
-----------

- Mutant 109 is argued unobservable from the fixed link schedule and shown
  so on twelve bench tests by the probe, not proved equivalent.
- Run AA's figures show what a rebuild without a change of function moves
  (0.19 mW, 5 ps of setup), so differences of that size between layouts are
  not read as the effect of a change.
- The extra flip-flop power of the shared D net is inferred from the class
  totals, not traced net by net.
- The equivalence steps hold ``scan_en`` and ``test_mode`` at 0, so a clock
  gate wrong in test mode alone passes them, and the scan check passed such
  a fault too.
- Power figures leave out glitches, since sign-off's activity comes from a
  run without cell delays, and rest on the specification's macro access
  power.
- Runs AA and AB were judged by sign-off's power and timing checks alone.
- The drc check never judged 199 windows of the release layout, with 13.5%
  of its signal wiring, most of it over or beside the macros.
