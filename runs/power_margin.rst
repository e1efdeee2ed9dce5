Power margin of the 1.2 GHz grade (runs AR to BC)
=================================================

Release 1.4 (run AO, commit ``c0a5725``) draws 17.563 mW in the standard
cells at the ``func`` peak against the grade's budget of 17.6 mW. Three
layouts of that function at 1.2 GHz (runs AL, AN and AO) spread over
0.47 mW, so the budget held by the draw of one layout. The locked limits now
hold ``cell_power_mw`` (``power_mw - macro_power_mw``) to at most 17.1 mW,
the budget less that spread (specification, section Speed grades), with every
other limit unchanged. This record gives where release 1.4's power went, the
levers that were judged, the layout that the flow now builds (run AW) and
how far a second netlist of the same function lands from it.

Release 1.4 stays the current release: ``make release-1.4`` rebuilds it from
its own commit and holds its final DEF to run AO's (sha256
``0cfe47d6925b...``). The layout of this record is not a release; the ID
version stays 0x05 (the locked bench reads it), and the release that carries
this layout sets the next value.

What changed
------------

- A power recovery stage on the routed database (``flow/recover.tcl``,
  between the ECO and final stages, ``make recover``): each data cell of LVT
  or SLVT whose paths keep 20 ps of setup slack at SS in every mode goes to
  the next slower threshold voltage (SLVT to LVT, LVT to RVT), in two rounds,
  the cells with most slack first. A kit cell of another threshold voltage
  has the same footprint and pins (the kit's LEFs differ only in the VT
  layer of the cell's obstruction), so no wire changes. Each swap is timed
  on the extracted wires through the swapped cell's output pins in ``func``,
  ``shift`` and ``capture``. Swaps that slow an end through another cell
  (the slower edge of a side input) are found afterwards: every setup end
  under 20 ps that was not there before, or whose slack fell by more than
  0.1 ps, gets the swaps of its worst path and of the drivers of that path's
  inputs back, until none is left; the stage fails if an end stays slower.
  Clock network cells (any pin on a clock net), sequential cells, spares and
  cells kept from repair are left alone.
- Setup repair at the tree stage and on the global routes changes the cells
  of failing paths alone (``repair_failing_setup``, whose body, the
  router's own option, stands in the hook file of ``tools/``).
- ``make release-1.4``; the ``frozen`` check starts from release 1.4's
  rebuilt final DEF; ``make port-compare`` compares with release 1.4's RTL
  and accepts no difference; ``make signoff`` builds release 1.4 as well.
- ``make repair-stages`` (``scripts/repair_stages.py`` with the cell slack
  table of ``flow/cell_slack.tcl``): each cell of a layout by the stage that
  added it or changed it last, with its power in a sign-off run and its
  setup slack at SS. ``make second-layout`` and ``make second-power``: the
  second netlist's layout and its power check. ``scripts/vcd_window.py``: a
  window cut out of a dump.

No RTL, constraint or synthesis file changed: the synthesized netlist is run
AO's byte for byte (``make gds`` reran no synthesis).

Runs
----

The power of runs AS to BA is sign-off's power check alone (``signoff run
... --only power`` on a copy of the configuration whose files are the run's
final layout); their setup is the flow's own reading on the final stage's
extracted wires, which read 5.7 ps more slack than sign-off on run AO
(+10.2 against +4.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Run
     - Commit
     - What ran
   * - AR
     - ``9c93e9a``
     - Measurement: ``make repair-stages`` on run AO (its final layout, its
       sign-off run and its cell slack table) and on run AL, whose power
       was priced again by sign-off's power check with AL's own bench and
       RTL (ID version 0x04), from the files that ``make grade-choices``
       takes from commit ``e04488b``: 17.114 mW, run AL's figure
   * - AS
     - scratch
     - The recovery stage alone on run AO's ECO database, then the final
       stage, power check
   * - AT
     - scratch
     - Tree-stage setup repair on failing paths alone, from run AO's spare
       cell stage to the final stage with the stock repair on the global
       routes and no recovery, power check
   * - AU
     - scratch
     - Global-route setup repair on failing paths alone, from run AO's tree
       to the final stage, no recovery, power check
   * - AV
     - scratch
     - AT and AU together, no recovery, power check
   * - AW
     - ``f8c6948``
     - All three, the committed flow: ``make gds THREADS=8`` (final DEF
       sha256 ``e3d87929d921...``), ``make update-views``, both
       configurations whole with ``--record`` (``-j 12``), ``make
       final-checks``, ``make slack-report``, ``make power-report``, ``make
       repair-stages``, the drc check with seeds 1 to 12
   * - AX
     - ``f8c6948``
     - The second netlist: ``make second-layout THREADS=4`` (synthesis
       without the operator choices, as run AN, through the committed
       flow), ``make second-power``
   * - AY
     - ``f8c6948`` and scratch
     - Run AW's netlist laid out again: ``make final FLOW=build/third
       THREADS=4`` gave run AW's final DEF byte for byte, so the thread
       count draws no other layout; then, in scratch, global placement with
       another seed (seed 2; tools page) from run AW's power grid through the committed
       stages, power check
   * - AZ
     - scratch
     - The recovery stage with 12 ps kept in place of 20 on run AW's ECO
       database, power check
   * - BA
     - scratch
     - The layout's power pricing fed with the workload's power window, in
       the place, tree, route and ECO stages, from run AW's power grid;
       stopped in detailed routing
   * - BC
     - scratch
     - The recovery stage with a smaller drive after the threshold voltage
       swaps, on run AW's ECO database, three times (the second also
       checking the paths through each resized cell's loads, the third
       reading the extraction again before the check of slowed ends);
       stopped by that check before routing each time
   * - BB
     - ``4e2f446``
     - ``make signoff THREADS=8`` from a clean clone with the lock beside it
       (section Rebuild)

Scratch runs changed a copy of the flow's scripts outside the repository;
the committed flow is AW's.

Where release 1.4's power went
------------------------------

``make repair-stages`` traces each cell of the final layout back through the
DEF of every stage. Run AO against run AL, the grade's first layout of the
same function (run AR):

.. list-table:: Standard cells by class and threshold voltage, mW at the ``func`` peak (cells)
   :header-rows: 1

   * - class
     - AL
     - AO
     - AO - AL
   * - flip-flops
     - 5.419 (8,745)
     - 5.447 (8,746)
     - +0.028
   * - clock gates and clock network
     - 2.900 (863)
     - 2.895 (821)
     - -0.005
   * - combinational, RVT
     - 5.563 (30,957)
     - 4.906 (29,827)
     - -0.657
   * - combinational, LVT
     - 2.680 (6,303)
     - 2.534 (6,549)
     - -0.146
   * - combinational, SLVT
     - 0.551 (901)
     - 1.782 (2,644)
     - +1.231
   * - standard cells
     - 17.114
     - 17.563
     - +0.449

The 0.45 mW is in the combinational cells that went to SLVT: 1,743 more of
them, drawing 1.23 mW where their RVT and LVT counterparts drew 0.80 mW
less. SLVT cells after each stage:

.. list-table::
   :header-rows: 1

   * - after
     - AL
     - AO
     - AW
   * - synthesis, placement
     - 0
     - 0
     - 0
   * - tree
     - 1,665 (3.6%)
     - 1,417 (3.1%)
     - 22 (0.0%)
   * - global route
     - 901 (1.9%)
     - 2,644 (5.6%)
     - 57 (0.1%)
   * - ECO
     - 901 (1.9%)
     - 2,644 (5.5%)
     - 57 (0.1%)
   * - recovery
     - (no stage)
     - (no stage)
     - 24 (0.1%)

Cells of run AO by the stage that changed them last (``make repair-stages``;
slack is the cell's worst setup path at SS in any mode, on the final stage's
extraction):

.. list-table::
   :header-rows: 1

   * - stage, change
     - cells
     - mW
     - SLVT
     - setup slack < 25 / 25-50 / 50-100 / >= 100 ps
   * - tree, threshold voltage swap
     - 4,060
     - 1.470
     - 817
     - 13 / 261 / 2,220 / 1,565
   * - tree, resized
     - 1,037
     - 0.201
     - 0
     - 0 / 12 / 37 / 898
   * - tree, resized and swapped
     - 322
     - 0.274
     - 233
     - 6 / 65 / 128 / 123
   * - global route, threshold voltage swap
     - 3,123
     - 1.420
     - 1,245
     - 19 / 257 / 1,446 / 1,401
   * - global route, resized
     - 364
     - 0.302
     - 226
     - 9 / 63 / 203 / 89
   * - global route, resized and swapped
     - 190
     - 0.191
     - 121
     - 6 / 17 / 78 / 89
   * - global route, hold buffers added
     - 1,668
     - 0.039
     - 0
     - 208 / 169 / 22 / 1,269
   * - tree, hold buffers added
     - 1,000
     - 0.027
     - 0
     - 61 / 59 / 5 / 875
   * - ECO, all changes
     - 66
     - 0.002
     - 0
     - 1 / 0 / 0 / 65

What the repair bought setup with: the router's setup repair sizes every
cell of the design together before detailed routing, whichever ends fail
(its own message, quoted on the tools page). At run AO's tree stage, 24 ends missed (worst
-105.4 ps, at clock-gate enables), and the repair changed
6,922 cells: 820 up, 848 down and 5,254 to another threshold voltage. On the
global routes no end missed (worst +7.2 ps, under the margin of about 1% of
the period that the repair aims for there), and it changed 4,950 cells: 420
up, 456 down, 4,074 threshold voltage swaps. At the end 2,345 of the 2,644
SLVT cells (89%) still had 50 ps of setup slack or more. The hold repair's
buffers drew 0.07 mW in all and the ECO stage's changes 0.002 mW, so hold
repair was not where the power went. The fill port's worst path (+4.5 ps at
sign-off, ``fill_kind[1]`` to ``fill_ready``), whose port buffer hold repair
made a delay cell, carries a handful of cells; it was looked at and left as
it was, and in run AW the fill port's worst end has +28.2 ps.

Levers
------

Each lever was measured alone where it acts, then together. Power is the
standard cells at the ``func`` peak by sign-off's power check; setup is the
flow's worst ``func`` slack at SS after the final stage.

.. list-table::
   :header-rows: 1
   :widths: 7 31 10 9 8 11 11 13

   * - run
     - lever
     - mW
     - change
     - SLVT
     - placed instances
     - design area (um2)
     - setup (flow)
   * - AO
     - none (release 1.4)
     - 17.563
     -
     - 5.6%
     - 54,909
     - 25,879
     - +10.2 ps
   * - AT
     - tree-stage setup repair on failing paths
     - 17.345
     - -0.218
     - 1.8%
     - 54,626
     - 25,853
     - +34.6 ps
   * - AU
     - global-route setup repair on failing paths
     - 17.344
     - -0.219
     - 3.0%
     - 54,898
     - 25,879
     - +16.2 ps
   * - AV
     - both repairs on failing paths
     - 17.349
     - -0.214
     - 0.1%
     - 54,647
     - 25,847
     - +14.1 ps
   * - AS
     - recovery stage on AO's routed database
     - 17.009
     - -0.554
     - 1.7%
     - 54,909
     - 25,879
     - +10.2 ps
   * - AW
     - all three (the committed flow)
     - 16.930
     - -0.633
     - 0.1%
     - 54,647
     - 25,847
     - +14.1 ps
   * - AZ
     - AW with 12 ps kept in place of 20
     - 16.902
     - -0.661
     - 0.0%
     - 54,647
     - 25,847
     - +12.0 ps

Setup repair on failing paths (AT, AU, AV). At the tree stage it changed no
cell (sizing alone could not mend the 24 ends; their -105 ps went on to the
global routes), and the stock repair on the global routes then changed 4,667
cells for them (run AT: 3,817 threshold voltage swaps). On the global routes
alone (run AU) it changed 2 cells, on run AO's tree. Together (run AV) the
global routes changed 56 cells to mend the tree's 29 failing ends (-102.2 ps
to +6.9 ps, 44 of them threshold voltage swaps), and the layout kept 57 SLVT
cells. The three came out within 0.005 mW of one another: each takes away
one of the two all-cell sizings, and the one left runs on paths that meet.
The cost is none that the runs show: the cells, area and hold buffers went
down (AV: 47,082 cells against 47,344, hold buffers 2.22% of cell area
against 2.43%), and the flow's setup went up.

Power recovery (AS, AW, AZ). On run AO's routed database the stage put
6,504 cells on a slower threshold voltage (7,648 swaps in two rounds, 246
taken back in three checks of the ends, a fourth finding none) and left
setup as it was (+10.2 ps, the fill port's path, whose cells had no slack to
give); 0.554 mW came off, 0.095 mW of it leakage. In run AW it put 7,588
cells on a slower threshold voltage (7,700 swaps, 92 taken back in three
checks, a fourth finding none) and took the standard
cells from 17.349 mW (run AV's layout, the same before the stage) to
16.930 mW. The cost is setup margin: the ``func`` endpoints under 50 ps at
SS went from 97 to 1,076 and under 100 ps from 971 to 2,284 (section Slack);
no cell, area or wire changed. Keeping 12 ps in place of 20 (run AZ) put 431
more cells on a slower voltage for 0.028 mW more, and took the flow's worst
slack to +12.0 ps; 20 ps was kept, as margin for later metal-only changes
(sign-off reads run AW's worst end at +17.2 ps).

The check of slowed ends was seen to work on a bad input: with
``RECOVER_UNCHECKED=1`` the stage swaps every candidate of run AW's ECO
database without the per-cell check (11,200 swaps), and the check then found
2,037 ends slowed under 20 ps (the worst at -198.8 ps), took back 9,517 swaps,
then 194 and 4 more in two further checks, and a fourth check found none;
1,485 cells stayed on a slower threshold voltage.

Why the stage is scripted. ``repair_timing -recover_power`` judged its moves
by area at 1.2 GHz and took them back (run AG of the record "Speed grade
1.2 GHz"); at 1.0 GHz (run V of the record "Power recovery") it swapped 1,831
cells to a slower threshold voltage at global route, and the standard cells'
power came out as without it (14.885 mW in both). The stage here comes after
the last repair,
judges each swap by the paths through the cell, and needs no new wire.

The layout's power pricing fed with the workload's window (BA). Traced first:
the router's pricing plays at most 2,048 cycles of its dump, glitches
included, as the router's glitch-aware power report plays it (tools page). On run
AO that command played all 13,241 cycles of the workload's dump without
delays and 3,586 of its 28,686 clock edges with delays; the workload loads
its window for its first 3,960 cycles (sign-off's peak window starts at
3,301 ns), so pricing from the start of the dump prices the loading phase,
the likely cause of the higher power of runs U and AH. ``scripts/vcd_window.py``
cut the peak window (3,301 to 9,787 ns) out of the dump, and run BA priced
that window in every layout stage from placement on. The placement then
traded timing for the priced power: the tree stage started at -204 ps on 416
failing ends (run AW: -105 ps on 24), the global routes at -224 ps on 639,
and after repair on failing paths they ended at -369 ps. The run did not
converge and was stopped in detailed routing, before any power could be
judged. Dropped: it costs more setup than the repair can buy back, and the
recovery stage takes the power that it aims at without moving a cell.

A smaller drive where slack allows (run BC, tried and dropped). On run AW,
2,533 data cells with 50 ps of setup slack or more have a smaller drive of
the same function in the kit (1,169 of them buffers), and they draw
0.825 mW. A scratch copy of the stage took, after the threshold voltage
swaps, each data cell with 23 ps in hand (3 ps more for the new wires) to its
next smaller drive if the paths through it and through each of its loads
kept 23 ps, and would then have legalized the resized cells, routed their
nets again and refilled the rows. The per-cell checks did not hold: after
2,935 resizes (2,544 when the loads' paths were checked too), each read at
23 ps or more when it was made, the worst setup slack read -5.96 ps, and
-4.77 ps with the extraction read again (a third try, since a change of
footprint might leave a cell's nets with estimated wires). The check of
slowed ends then found 381 to 434 ends under 20 ps that had more before,
took back 3,712 to 4,234 swaps of both kinds, and left 8 to 10 ends slowed
after eight checks, so the stage stopped before routing and no power was
judged. Why the slack read at each resize was not the slack after all of
them was not traced; the timing after a swap to another footprint is the
first suspect, since the threshold voltage swaps, which keep the footprint,
held. The lever stays open; RVT clock buffers (the clock
network's 2.64 mW is 1.55 mW of switching in wires and sinks, which the
buffers' threshold voltage does not change, and the tree's balance and the
macros' clock leads rest on its delays).

Where each tenth of a milliwatt went, run AO to run AW (``make
power-report`` and ``make repair-stages``):

.. list-table::
   :header-rows: 1

   * - part
     - AO
     - AW
     - change
   * - combinational, SLVT (2,644 and 24 cells)
     - 1.782
     - 0.011
     - -1.771
   * - combinational, LVT (6,549 and 3,935 cells)
     - 2.534
     - 1.883
     - -0.651
   * - combinational, RVT (29,827 and 34,799 cells)
     - 4.906
     - 6.692
     - +1.786
   * - flip-flops
     - 5.447
     - 5.434
     - -0.013
   * - clock network and clock gates
     - 2.895
     - 2.911
     - +0.016
   * - standard cells
     - 17.563
     - 16.930
     - -0.633

.. list-table:: By unit, mW at the ``func`` peak (``make power-report``)
   :header-rows: 1

   * - unit
     - AO
     - AW
     - change
   * - lanes (4), combinational
     - 8.672
     - 8.079
     - -0.593
   * - lanes (4), flip-flops, clock gates and clock network
     - 6.085
     - 6.079
     - -0.006
   * - link reader
     - 0.831
     - 0.822
     - -0.009
   * - output stage
     - 0.270
     - 0.261
     - -0.009
   * - crossbar, fill unit, sequencer, address generator
     - 0.617
     - 0.600
     - -0.017
   * - banks' and link buffers' clock gates and wrappers
     - 0.181
     - 0.180
     - -0.001
   * - clock trunk
     - 0.872
     - 0.876
     - +0.004
   * - the rest (crossings, resets, APB, ports, spares; by difference)
     - 0.035
     - 0.033
     - -0.002

By kind of power: internal -0.488 mW, switching -0.022 mW, leakage -0.125 mW
(0.259 to 0.134 mW). By lever: the repairs on failing paths -0.214 mW (run
AV), the recovery stage after them -0.419 mW (run AW). By unit, the lanes'
combinational cells give -0.593 mW of it (8.672 to 8.079 mW). The cells that
the recovery stage swapped draw 2.631 mW in run AW.

Slack before and after
----------------------

``make slack-report`` on the ``func`` sign-off runs (SS for setup, FF for
hold):

.. list-table::
   :header-rows: 1

   * - figure
     - run AO
     - run AW
   * - worst setup
     - +4.5 ps (``fill_kind[1]`` to ``fill_ready``)
     - +17.2 ps (``u_rst_sync_clk.third_stage`` to the sequencer's count
       gate enable)
   * - endpoints under 50 ps
     - 97
     - 1,076
   * - endpoints under 100 ps
     - 971
     - 2,284
   * - worst hold, ``func``, FF
     - +12.8 ps
     - +13.3 ps
   * - worst hold, all modes
     - +9.2 ps (``capture``)
     - +7.9 ps (``capture`` and ``shift``)

The recovery gave 20 ps of the flow's slack to power on every path that had
more, so the endpoints under 50 ps rose elevenfold; the worst setup rose by
12.7 ps, because the repair on failing paths left the fill port's path as
run AT to AV built it.

Second netlist and rebuild spread
---------------------------------

Run AX took synthesis without the grade's operator choices (as run AN of the
record "Release 1.4", whose lanes' arithmetic is built otherwise) through the
committed flow. Run AY laid out run AW's netlist again from another draw of
global placement (seed 2), which gives another placement, tree and routing
of the same netlist.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - standard cells, mW
     - combinational
     - clock (network and gates)
     - placed instances
   * - AW
     - synthesis with the grade's operator choices, 8 threads
     - 16.930
     - 8.586
     - 2.909
     - 54,647
   * - AY
     - the same netlist, placement seed 2
     - 17.066
     - 8.506
     - 3.120
     - 54,589
   * - AX
     - synthesis without the choices (run AN's build)
     - 17.435
     - 9.003
     - 2.987
     - 55,943 (over the size target)

AX draws 0.505 mW more than AW, 0.33 mW over the limit: its recovery stage
worked as in AW (7.7% SLVT before it, 1.2% after), and the difference is in
the netlist, 1,139 more combinational cells and 126 more clock buffers (730
against 604; the power figures are sign-off's ``combinational_power_mw`` and
``clock_power_mw``). The
margin therefore holds for rebuilds that follow the grade's operator choices
(synthesis of this RTL following the choices file, the flow's own build), and does not
hold for a netlist whose operators are built otherwise: such a netlist also
misses the size target, and the tools page says that a later change of the
RTL needs the choices made anew. Two draws of the same netlist (AW and AY)
came 0.136 mW apart, and the second keeps 0.034 mW of the limit: its
combinational cells drew 0.08 mW less and its clock tree 0.21 mW more (sign-off's
clock figure, 2.909 against 3.120 mW). Its recovery stage put 7,197 cells on a slower threshold voltage
and its flow read +19.6 ps of setup. So the spread that remains for a
rebuild of this netlist is about 0.14 mW, most of it in the tree; the
recovery stage took the 0.45 mW of repair spread away, but not the tree's
draw.

Sign-off
--------

Run AW, both configurations whole with ``--record`` (``-j 12``), one after
the other:

.. code-block:: text

    SIGNOFF PASS dslash_tile: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS dslash_tile-shift: 31 passed; not applicable: antenna, levels, record

The goals read ``cell_power_mw`` 16.930 (at most 17.1), and the rest as in
the README's table for run AW: setup +17.2 ps and hold +7.9 ps, the
``frozen`` check against release 1.4's rebuilt final DEF with 4 of 4 items
passed, IR drop 1.09% in ``func`` at 30.7 mW and 0.21% in ``shift`` at
7.20 mW (release 1.4: 7.41 mW), 54,647 placed instances, SLVT 0.1%, hold
buffers 2.22%. ``make final-checks`` passed: the floorplan (utilization
53.66% over the L), the scan chains (24 of 355 to 367 flip-flops) and their
simulation, the reset simulation, the targets (shift edges at least 2.43 ns
at SS and 2.45 ns at FF), the router's reports (0 defects, the 572 notch-edge
pin markers in each of the three), the spares (54 groups, 918 cells, the
farthest register 29.4 um from a group) and the bump sources. ``make
update-views``: every port at its DEF pin, the largest model-to-flat
difference 1.10 ps (0.78 ps in ``func``), LEF and pin list unchanged byte for
byte. The macros' clock lead over the ``clk`` registers is at most 40.3 ps at
SS. ``make port-compare`` (release 1.4's RTL, which the current RTL equals):
48 of 48 interfaces in 12 tests, shift 0, no difference; with the planted
version 0x06 (``tests/ports/plants/version.patch``) 0 of 48.

The drc check on run AW's GDS: the whole run's draw and seeds 1 to 12, each
run with ``--only drc`` at one thread, six side by side (``make drc-draws``;
the first six stopped on the full disk and were run again), tabulated by
``make drc-table``: 344 of the 544 windows that hold layout judged over 13
draws, 0 markers in every draw. They hold 87.4% of the signal wiring
(97.6% of the clock wiring) and 99.6% of the standard-cell area; 68.7 mm of
signal wiring (12.6%) lies in the 200 windows that no draw judged, 36.5 mm
of it over or beside the macros (release 1.4: 345 windows, 70.9 mm
undrawn).

Rebuild
-------

Run BB: ``make signoff THREADS=8`` in a clean clone of commit ``4e2f446``
with the lock beside it. The first call rebuilt release 1.1 (``make base``,
336 s), release 1.2 (``make metal-eco``, 74 s), release 1.3 (439 s) and
release 1.4 (407 s), each with its final DEF equal to its release's, then the
layout and its views, and stopped in the first sign-off run when the disk ran
full (2,102 s; scratch runs of this record had filled it). After room was
made, the second call in the same clone found every release and stage up to
date and ran both sign-off runs and the final checks (2,553 s, exit 0):

.. code-block:: text

    SIGNOFF PASS dslash_tile: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dslash_tile-shift: 32 passed; not applicable: antenna, levels

The final DEF is run AW's byte for byte (sha256 ``e3d87929d921...``), every
final check passed, and of the 135 figures of each report all but the RTL
simulation's run time equal run AW's. The lock and record checks apply
there, and pass.

What went unchecked
-------------------

- The scratch runs (AS to AV, AZ, BA) were judged by sign-off's power check
  alone, with the flow's setup reading; only run AW was signed off whole.
- The recovery stage judges each swap by the paths through the swapped cell
  and checks the setup ends under 20 ps after all swaps; an end that had
  more than 20 ps and was slowed by a side input to just above 20 ps is not
  looked at, since it still keeps the margin. Hold is not checked by the
  stage, since a slower cell only adds delay on its paths; sign-off's hold
  checks passed at every corner.
- The pricing run (BA) was stopped before power could be judged, so what the
  pricing would save on a layout that meets timing is not known.
- A smaller drive on the routed database was tried (run BC) and stopped by
  its own check before routing; why its per-cell checks did not hold was not
  traced.
- The second netlist (AX) and the third layout (AY) were not signed off;
  their figures are the power check's and the flow's.
- The drc check judged 344 of the 544 windows that hold layout; 12.6% of the
  signal wiring lies in windows that no draw judged.
- Power excludes glitches, and the macro power rests on the specification's
  power per access, as before.
