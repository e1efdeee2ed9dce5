Integration notes
=================

The tile is an L-shaped block of 273.888 x 211.68 um whose northeast corner,
94.176 x 82.08 um, is left for the tile's router. Fill beats enter on the
notch's vertical edge and results leave on its horizontal edge, so the router
reaches both ports over a few microns. APB, test, clocks and resets enter on
the south edge. Everything seen at the ports is defined in the Tile interface,
and the outline is derived in the specification, section Floorplan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Clock
     - Period
     - Source and use
   * - ``clk``
     - 0.833 ns
     - The chip's HBM controller clock, which also clocks the fill and result
       streams. Core, fill and result ports. 1.2 GHz in release 1.4, for
       HBM3E at 9.6 Gb/s; release 1.3, the 1.0 GHz part for 8.0 Gb/s
       parts, runs it at 1.0 ns with the same ports, pins and latencies in
       cycles.
   * - ``pclk``
     - 10 ns
     - The chip's APB clock, asynchronous to ``clk``. APB registers.
   * - ``scan_clk0`` to ``scan_clk3``
     - 10 ns
     - The test controller, one clock for each of the four register groups.
       They are used only while ``test_mode`` is 1.

Release 1.4 is the current release, the 1.2 GHz part, and release 1.3 the
1.0 GHz part. They share the ports, pins, pin order, outline, LEF abstract and
pin list, and every latency and throughput in ``clk`` cycles (Tile interface),
so a top level takes either without change; only their timing models differ.
Release 1.4 is timed with ``clk`` at 0.833 ns and ``pclk`` and the scan clocks
at 10 ns. Its views are those of its commit ``c0a5725`` (run AO); release
1.3's views, timed with ``clk`` at 1.0 ns, are those of its commit
``a1691a8``. The views in ``views/`` (section Hand-off views) are those of
the current tree's layout, run BF of the record "Link sets ahead of their
sites, and both resets": release 1.4's interface with the mended fill port
and configuration after both resets, laid out anew with power recovery, not
a release, with release 1.4's LEF and pin list byte for byte and timing
models of its own. The ID register's version field tells the two apart on
the chip: 0x05 is release 1.4, 0x04 release 1.3 (Tile interface, section ID
version field). The fill and result budgets stay at 400 ps outside the tile,
48% of the 1.2 GHz cycle, because the router is adjacent.

.. list-table:: Release 1.4's latencies at 0.833 ns (cycle counts of the Tile interface)
   :header-rows: 1
   :widths: 46 22 32

   * - Interval
     - Cycles
     - Time
   * - Site interval at LANES = 4 (throughput conditions met)
     - 432 ``clk``
     - 360 ns
   * - One group of LANES RHS (144 link elements)
     - 144 ``clk``
     - 120 ns
   * - Shortest fill of a link set (36 LINK beats, each written in two
       cycles)
     - 72 ``clk``
     - 60 ns
   * - Shortest ``rst_n`` pulse
     - 4 ``clk``
     - 3.3 ns
   * - Shortest ``presetn`` pulse
     - 4 ``pclk``
     - 40 ns
   * - From an APB write's access phase to a SWEEP that is sure to apply it
     - 12 ``pclk``
     - 120 ns
   * - Clock insertion delay at the ``clk`` pin, SS / TT / FF (timing
       models, rising edge, min to max)
     - -
     - 260 to 345, 194 to 256, 157 to 207 ps

Outside a reset, ``clk`` and ``pclk`` may each be stopped low between
transfers. Configuration copies, copy_pending and STATUS then wait until both
run, and the bounds of the Tile interface count only time in which both run.

In functional use (``test_mode`` = 0) the scan clocks are not used and may be
held low. In shift the test controller drives the four scan clocks separately,
with rising edges at 0, 2.5, 5.0 and 7.5 ns of each 10 ns cycle. In a capture
cycle it pulses the clock of exactly one group, at 0 ns, and leaves the other
three low. ``scan_en`` changes only in a dead cycle in which no scan clock
pulses, with one dead cycle before and one after each capture. The full
pattern sequence is given in the Tile interface, section Test mode. Because
one group captures at a time, the capture timing does not depend on the skew
between the four scan clock ports, and the controller need not match them.

``test_mode`` is held at 1 for the whole test and at 0 in functional use. The
chip must route ``scan_in`` and ``scan_out`` of chain c with the clock of group
c / 6.

Resets
------

Both resets are active low and may be asserted and released at any time,
because each is synchronized inside the tile. The clock of a domain must run
during its reset, and ``pclk`` must run after a ``clk`` reset, because
``fill_ready`` rises only after a configuration copy has crossed.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Clocks that must run
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``clk`` during the reset, ``pclk`` after it until ``fill_ready`` rises
   * - ``presetn``
     - 4 ``pclk`` cycles
     - ``pclk``

At power-up, assert both resets together. What each reset clears is given in
the Tile interface, section Resets. After a reset of ``clk``, alone or with
``presetn``, the tile loads its active configuration from the APB registers,
so the host need not repeat a SWEEP. In ``test_mode`` both resets bypass their
synchronizers and act as data of the scan clocks.

Router and result port
----------------------

The router must accept results while it holds fill beats back. A fill beat can
wait for an accepted site to end (a VECTOR write to one of its neighbors, a
LINK beat with no free buffer, a SWEEP). A site can wait for output credits,
and credits return only when results leave the result port. A router that
takes no result until its next fill beat moves can therefore stop the tile for
good.

Port timing
-----------

The tile is timed with these budgets outside its pins, and the router's side
must meet them. The minimum delay outside is 0 ns throughout.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 40

   * - Ports
     - Mode
     - Outside budget
     - Drive and load assumed
   * - ``fill_*``, ``res_*``
     - ``func``
     - 400 ps of the 0.833 ns ``clk`` cycle (48%), inputs and outputs
     - ``BUFx2_ASAP7_75t_R`` drive, 4 fF load
   * - ``apb_*``
     - ``func``
     - 5 ns of the 10 ns ``pclk`` cycle
     - ``BUFx2_ASAP7_75t_R`` drive, 10 fF load
   * - Every port
     - ``shift``, ``capture``
     - 5 ns of the 10 ns scan clock cycle
     - ``BUFx2_ASAP7_75t_R`` drive, 10 fF load
   * - ``clk``, ``pclk``, ``scan_clk0`` to ``scan_clk3``
     -
     -
     - ``BUFx4_ASAP7_75t_R`` drive

The first and last registers of the fill and result ports sit at the pins, and
no combinational path runs from an input to an output. A scan port is timed
against the scan clock of its chain's group. Every output, ``scan_out``
included, is driven by a buffer beside its pin.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Edge
     - Layers
     - Ports
   * - Notch, vertical edge
     - M4, M6
     - ``fill_valid``, ``fill_ready``, ``fill_kind``, ``fill_addr``,
       ``fill_data``
   * - Notch, horizontal edge
     - M5, M7
     - ``res_valid``, ``res_ready``, ``res_data``, ``res_site``, ``res_rhs``
   * - South, west of the southern bank row
     - M5, M7
     - ``pclk``, ``presetn`` and the APB ports from the southwest corner, then
       ``scan_in`` and ``scan_out``, ``test_mode``, ``scan_en``, the four scan
       clocks, and ``rst_n`` and ``clk`` under the clock root

The pins of a bus are adjacent and in ascending bit order, with their valid,
ready, kind and address pins beside the data bus. Within a bus the pins
alternate between the two layers of the edge and are spread evenly over the
bus's section of the edge.

The pin list handed to the router's owner is ``pin_order.txt`` beside these
notes, and that list, not this page, is the reference for the router's layout.
It is generated from the final DEF with the other views and copied here by
``make update-views`` (or ``make pin-order``), and gives, for each pin, its
edge, its place along the edge (west to east, or north to south), its
interface, its layer and the centre of its shape in um. Signals use M1 to M7
only, and M8 and M9 carry power.

Power
-----

The functional peak is the full twelve-RHS batch on random data, and the shift
peak is shifting random patterns. The static drop is judged at SS, 0.63 V, at
the peak power of each mode, against 2.4% per rail (3% at 1.25 times the
peak). The figures below are those of run AO, the layout of release 1.4,
and of run BF, the current tree's layout. The maps in ``doc/images`` are run
BF's, drawn by ``make ir-maps`` from the voltage
files of its two sign-off runs, with both rails on one colour scale, the
bump feed points and the worst point marked. The macro power is taken at 1.2 GHz
(specification, section Power grid and IR drop; ``make macro-power``).
Release 1.3, the 1.0 GHz part, drew 25.7 mW in ``func`` (14.3 mW of it in
the standard cells, 11.4 mW macros, drop 0.85% VDD and 0.97% VSS) and 6.7 mW
in ``shift`` (drop 0.21%), record "Release 1.3".

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Mode
     - Power in the window
     - VDD worst drop
     - VSS worst drop
   * - ``func``, release 1.4
     - 31.3 mW (13.8 mW of it macros, 17.6 mW standard cells, 2.1 mW
       leakage)
     - 6.61 mV (1.05%) at (158.3, 86.1) um, a delay cell on a bank's clock
       gate
     - 7.12 mV (1.13%) at (80.3, 69.7) um, a logic cell among the lanes
   * - ``shift``, release 1.4
     - 7.4 mW (3.4 mW of it macros, idle at 0.24 mW each)
     - 1.30 mV (0.21%) at (221.3, 120.2) um, a clock leaf buffer
     - 1.30 mV (0.21%) at (167.7, 122.6) um, a clock buffer
   * - ``func``, run BF
     - 30.5 mW (13.8 mW of it macros, 16.7 mW standard cells, 1.9 mW
       leakage)
     - 7.02 mV (1.11%) at (117.3, 75.9) um, a clock buffer among the lanes
     - 7.06 mV (1.12%) at (74.8, 63.2) um, a clock buffer among the lanes
   * - ``shift``, run BF
     - 7.1 mW (3.4 mW of it macros)
     - 1.27 mV (0.20%) at (151.0, 132.0) um, beside a clock buffer
     - 1.26 mV (0.20%) at (177.8, 122.6) um, a clock buffer

The power window of ``func`` covers 6,486 ns of the workload with all twelve
RHS computing, and that of ``shift`` 3,000 ns of shifting random patterns,
with ``clk`` at 0.833 ns. The bench places both after its loading phase. In
run BF they start at 3,361 and 3,401 ns, 60 ns later than in release 1.4,
because ``fill_ready`` rises one configuration copy later after reset. The
drop is at most 1.13% against the limit of 2.4%. The macro power is the
specification's figure for each macro access, added to the Liberty's, so the
figures are estimates.

.. image:: images/ir_func.png

.. image:: images/ir_shift.png

VDD and VSS bumps alternate on a 50 um array whose first bump sits at
(24.2, 24.2) um from the die's southwest corner, and a bump at column i and
row j carries VDD where i + j is even. The tile's grid carries each rail on M8
and M9 every 10 um, 2.5 um either side of the bump rows and columns, so a
16 um bump pad lands on two M9 stripes of its own rail. Eight VDD and eight
VSS bumps lie wholly on the tile, and the IR runs feed the grid only through
them. The block needs no other supply connection. The drop is the tile's
alone, so a chip grid that adds its own drop above the bumps must be budgeted
with it.

Hand-off views
--------------

The views are built from the final database by ``make views``, which writes
them into ``build/flow/views`` and then checks them against one another and
against the flat timing of the routed block. ``make signoff`` builds them
before it runs sign-off.

The LEF, the nine timing models, the three SDC views and the pin list are
also committed, the first three in ``views/`` and the pin list beside these
notes. ``make update-views`` builds and checks the views and then replaces the
committed copies with them, so it must be run, and its result committed, after
every change of the layout. Sign-off holds each committed copy to the one just
built: the LEF, SDC and pin list must equal it word for word, and a Liberty
figure may differ by 1% or 0.5 ps. Each committed file names its generator in
its first line. The writer's stamp of the layout tool's build is left out of
them, and they hold no date, so two builds of one layout give the same files.
The GDS, netlist and SPEF are too large to commit and are built only.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - Files
     - Content
   * - GDS
     - ``dslash_tile.gds``
     - The merged layout that sign-off judges, copied from the final stage.
       The SRAM macros are outlines, since the kit has no layout of them.
   * - LEF
     - ``dslash_tile.lef``
     - Abstract of the L, 273.888 by 211.68 um, with every signal pin on its
       edge and layer as placed and the M9 supply stripes as VDD and VSS pins
   * - Liberty
     - ``dslash_tile_MODE_CORNER.lib`` for ``func``, ``shift`` and
       ``capture`` at SS, TT and FF
     - Timing model of the routed block with its extracted parasitics
   * - Netlist
     - ``dslash_tile.v``, ``dslash_tile_scan_chains.tsv``
     - Final netlist without taps and fill, with the spare cells
       (``spare_N_KIND``) and its 24 scan chains, and the order of the
       registers in each chain
   * - SPEF
     - ``dslash_tile.spef``
     - Parasitics of the final layout
   * - SDC
     - ``dslash_tile_MODE.sdc`` for the three modes
     - Constraints of each mode as read on the final layout
   * - Pin list
     - ``pin_order.txt``, committed beside these notes
     - Order and coordinates of every pin, for the router's owner
   * - IR results
     - Section Power above
     - Static drop maps and peak power of the functional and shift workloads

The kit's technology LEF defines no overlap layer, so the abstract gives the
L by its obstructions, and its SIZE is the bounding box. The obstructions
cover the L on M1 to M9 and on the device layers and leave the notch free. A
placer that reads SIZE alone will not put the router there, which is then
placed by hand. Each signal pin is cleared by the spacing of its layer. The
VDD and VSS pins are the tile's M9 stripes. The Pad layer is left open so that
the bumps can land on them, and M8 carries the tile's grid only and is
obstructed.

Each timing model is written in a session that holds one corner, because
with several corners loaded the fast model takes the slow clock-to-output.
The constraints are read without their set_driving_cell lines, because the
model would count the clock port's driver into every arc. The arcs count from
the tile's clock pins, and each clock pin carries the latency of the tree as
min_clock_tree_path and max_clock_tree_path. The model must be timed with
propagated clocks, since with an ideal clock the timer takes that latency as
insertion ahead of the pin. The setup and hold tables include the tile's 5%
derates. The delay tables of the outputs have none and take the cell derate
of the chip's constraints (0.95 early, 1.05 late, as in the SDC views). The
tables span the slews at the pins, and the output tables span loads up to
23 fF on the fill and result ports and 92 fF on the others, which covers the
4 fF and 10 fF that the constraints assume.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Ports
     - Modes
     - What the model gives
   * - ``rst_n``, ``presetn``, and ``scan_in`` in ``func``
     - ``func``
     - A setup arc against the capturing register and no hold arc. The
       constraints bound these inputs by set_max_delay -ignore_clock_latency,
       which Liberty cannot hold, and the bound stands in the SDC view.
   * - ``apb_pwdata[15:0]``
     - ``func``, ``capture``
     - The model leaves out paths through the full adder's carry-to-sum arc
       (``FAx1``, CON to SN). The setup table of each arc whose worst flat
       path takes that arc is raised by what the arc adds.
   * - Functional inputs
     - ``shift``
     - No arcs, because scan_en holds every scan flop on its scan input
   * - ``scan_out``, ``res_data[127:104]``, ``apb_pwdata[31:16]``
     - ``func`` (the unread inputs in every mode)
     - No arcs, because the outputs are constant and the inputs are not read

The SDC views are written after the project's constraints have been read on
the final layout with the three corners loaded. Each port budget therefore
counts from the register nearest the mean clock arrival at every corner. The
views keep the budgets of 400 ps on the fill and result ports and 5 ns on APB
and, in the test modes, on every port. Each exception is preceded by the
reason written above it in the project's constraints, and driving and
disabled cells are named without their library. The reference registers lie
inside the tile, so the SDC views serve flat timing of the tile's netlist with
its SPEF, not a top that reads the Liberty model.

The kit has one set of extraction rules, so the SS, TT and FF corners of
sign-off read the same parasitics and one SPEF serves all three. The SPEF is
the layout tool's extraction in the final stage. Sign-off extracts the layout
afresh with its own tools, and the two have not been compared.

``scripts/check_views.py`` fails unless every port of the netlist is a pin of
the LEF with the DEF's shapes on the DEF's layer, the supply pins equal the
DEF's stripes, and no obstruction leaves the L or covers a pin. It also fails
unless each model times every port within 3 ps of the flat block at the same
corner. The flat figures come from the session that writes the model. Setup
and hold are read at zero slew, and output delays at the load and derates
that the constraints give. A port under set_max_delay is compared with the
ordinary check against its capturing register, as in the model. The check
also fails on a missing view, a port it cannot find, a line it cannot parse,
a lost exception reason and a port budget that differs from the
specification's. On the views of run AO (release 1.4) every port sat at
its DEF pin, and the largest difference between a model and the flat timing
was 1.45 ps (``shift`` at SS, ``scan_out[11]``); in ``func`` it was 0.74 ps.
On the committed views of run BF they were 1.09 ps (``shift`` and
``capture`` at SS, ``scan_out[10]``) and 0.74 ps in ``func``. The LEF and the
pin list are release 1.3's byte for byte, so the releases and run BF share
one abstract and differ in their timing models alone.

Any figure on a path through the SRAM macros rests on their typical-only
Liberty and is an estimate.
