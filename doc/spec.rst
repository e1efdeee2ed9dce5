dslash_tile specification
=========================

The tile applies the HISQ staggered Dirac operator to one lattice site for
twelve right-hand sides (RHS) at once, so that each link set fetched from HBM
serves twelve vectors. The accelerator carries 64 tiles. Each tile is built in
ASAP7 at 1.0 GHz as one flat level named ``dslash_tile``, with fourteen SRAM
macros and about 53,000 placed instances. It comes in two speed grades of one
RTL, outline and pin order: release 1.3 is the 1.0 GHz grade, and release 1.4,
the 1.2 GHz grade, runs ``clk`` at 0.833 ns (section Speed grades). The ports, the registers and the
computation bit for bit are defined in the Tile interface. This document
describes how the tile is built.

Function
--------

For a site x and one RHS the tile computes

.. code-block:: text

   chi(x) = sum over mu of [ F_mu(x) psi(x + mu) + L_mu(x) psi(x + 3 mu)
                           - F_mu(x - mu)^H psi(x - mu)
                           - L_mu(x - 3 mu)^H psi(x - 3 mu) ]

where F are the fat links, L the long links, ^H is the conjugate transpose and
mu runs over the four dimensions. The host folds the staggered phases into the
links and sends each backward link as stored, and the tile transposes and
conjugates it. There are
sixteen 3x3 complex matrix-vector products, which makes 16 x 9 = 144 complex
multiply-accumulates (CMAC) per RHS and 1,728 per site.

Vectors are block floating point, with 16-bit mantissas and one 8-bit exponent
per vector. Links are 16-bit fixed point with one signed scale for fat links
and one for long links. Products are aligned to a reference exponent taken
from the site's neighbors and accumulated in 48 bits, and the output stage
renormalizes the sums to the vector format.

The core clock equals that of the chip's HBM3E controllers, eight bits per
pin and cycle, so the fill and result streams cross no rate change: 1.0 GHz
for the 8.0 Gb/s parts and 1.2 GHz for the 9.6 Gb/s parts.

Speed grades
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Grade
     - ``clk``
     - HBM3E
     - Build
   * - 1.0 GHz
     - 1.0 ns
     - 8.0 Gb/s
     - Release 1.3, rebuilt by ``make release-1.3`` from its own commit
   * - 1.2 GHz
     - 0.833 ns
     - 9.6 Gb/s
     - Release 1.4, the current tree: the RTL of release 1.3 with ID version
       0x05, ``clk`` at 0.833 ns in the constraints and the bench, synthesis
       at high effort with a higher price on power that builds its operators
       as the grade's first layout did, and release 1.3's outline, pins and
       pin order

Both grades have the same ports, pin order, outline, registers, latencies and
throughput (432 cycles a site at LANES = 4, which is 360 ns at 1.2 GHz), so
the top level that places 64 tiles takes either grade unchanged; the ID
register's version field tells them apart (0x04 and 0x05). Every other
target of this specification holds at both. The standard-cell power budget of
the 1.2 GHz grade is release 1.3's 14.7 mW scaled to 1.2 GHz, 17.6 mW, the same
energy a site. A layout of the grade is held to 17.1 mW at the ``func`` peak:
the budget less 0.47 mW, the spread of three layouts of one function at
1.2 GHz (record "Release 1.4"), so that a rebuild in all layers keeps the
budget (record "Power margin"). Timing budgets below are given at 0.833 ns. The closure of the
1.2 GHz grade and what each change bought are in the run record "Speed grade
1.2 GHz".

Architecture
------------

Data flow
~~~~~~~~~

The fill port writes neighbor vectors into twelve banks that hold a 256-site
window for all twelve RHS, and link sets into two link buffers. A SITE command
starts the computation of one site. The address generator forms the sixteen
neighbor addresses, a 12-to-LANES crossbar steers the bank reads to LANES
complex MAC lanes, and the link reader broadcasts one link element per cycle
to all lanes. Each lane works on one RHS, so a group of LANES RHS takes 144
cycles and a site takes 12 / LANES groups. The output stage renormalizes the
lane sums and sends the results.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - Instances
     - Macro
     - Size (um)
     - Content
   * - ``u_bank0`` to ``u_bank11``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - Vector (site s, RHS r) in bank (s + r) mod 12 at address s
   * - ``u_link0``, ``u_link1``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - One link set each, 72 words, used alternately

Because of the rotation, the twelve RHS of one site sit in twelve different
banks. The RHS of a group are consecutive, so for LANES of 3, 4 or 6 the
LANES reads of one cycle address LANES different banks and cannot
conflict.

Both macros are the kit's single-port memories and sit behind the wrappers
``sram_256x128`` and ``sram_256x64``. Each wrapper gates the macro clock with
the chip enable, so an idle macro draws only leakage, and holds the macro
disabled while ``scan_en`` is high, so shift patterns neither write it nor draw
read power. The kit's simulation model ORs a write into the old word, so the
project keeps a model of each macro with a plain write and read-first
behaviour, and the sign-off configuration names it. The macros have a typical
Liberty view only, so any timing or power figure on a path through them is an
estimate and carries a 10% derate.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``fill_unit``
     - Fill input register, beat decode, write pipeline to the banks and the
       filling link buffer, bank-busy wait, neighbor wait, link buffer states
   * - ``site_sequencer``
     - Accepted sites (at most two), group, link and element counters,
       reference look-ahead, output credits, SWEEP wait and configuration load
   * - ``neighbor_agu``
     - Site coordinates, the sixteen neighbor addresses at +1, +3, -1 and -3 in
       each dimension with wraparound, bank select per lane
   * - ``link_reader``
     - Link word read, element select in row or transposed order, conjugate flag
       for backward links, one broadcast register per lane
   * - ``read_crossbar``
     - 12-to-LANES select in two levels, a 6-to-LANES stage beside each bank row
       and a 2-to-1 stage at the lanes
   * - ``mac_lane`` (LANES copies)
     - Double-buffered vector register, component select, complex multiply in
       two stages, alignment shift, six 48-bit accumulators on one complex
       adder, reference,
       snapshot of the sums
   * - ``output_stage``
     - Renormalizer taking one lane snapshot per cycle, output FIFO of
       2 x LANES entries, result port
   * - ``apb_regs``
     - APB slave, geometry, link scales, status
   * - ``config_sync``
     - Handshake that copies the configuration into ``clk`` and the status
       into ``pclk``
   * - Wrappers
     - ``sram_256x128``, ``sram_256x64``, ``clock_gate`` (ICG with test
       enable), ``reset_sync``, ``sync_2ff``

Each module sits in a file of its own. Registers use synchronous reset, because the
ASAP7 scan flip-flops have no asynchronous reset.

Lane pipeline
~~~~~~~~~~~~~

Within a group the 144 link elements of the site are broadcast one per cycle,
in link order and, within a link, column by column: element (i, j) with the
row i stepping fastest. Each vector component j therefore meets the three rows
of its column in consecutive cycles, and the multipliers' vector operand
changes once in three cycles, which saves switching power. For a backward link
the link reader fetches element (j, i) instead and raises the conjugate flag. A
lane reads one neighbor vector per link, into the second half of its vector
register while the first half is in use.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - A
     - The sequencer issues the neighbor address and the bank selects, which are
       registered beside each bank.
   * - R
     - The banks are read, and the read data passes the crossbar into the
       next-vector register of each lane in the same cycle.
   * - S
     - Component j is selected. The shift sh = ref - e - s, saturated at 63, is
       computed once per link.
   * - M1, M2
     - Four 16x16 products, then the complex sum of 33 bits each for the real
       and imaginary part. With the conjugate flag the sum forms ac + bd and
       bc - ad.
   * - N
     - The product is placed at bit 10 of a 48-bit word, shifted right
       arithmetically and negated for backward links.
   * - C
     - Accumulator i loads the term at element (i, 0) of link 0 of the group
       and adds it otherwise. One adder serves the three rows. It reads the
       accumulator of the row in its cycle and writes the sum back to it, and
       it adds the term to 0 for a load. This add is the only one-cycle loop.

The banks serve the running group one cycle in nine. In a second fixed cycle of
each nine-cycle link period they serve a look-ahead read of the same link's
neighbor for the next group, and each lane keeps the largest e + s of its
sixteen look-ahead reads as the reference of that group. The look-ahead costs
no cycles in steady state, and only a group that follows an idle pipeline runs
it alone first. It needs the next site's SITE command to be accepted, which is
one of the throughput conditions in the Tile interface. Because no neighbor of
an accepted site can be rewritten before the site ends, the look-ahead reads
the same exponents as the accumulation, no shift is negative and the
reference does not depend on earlier sites.

Ordering and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~

Fill beats take effect in order. A LINK beat carries two 64-bit link words and
is written into the filling buffer in two cycles. A VECTOR write waits for a
cycle in which its bank is not read, which leaves it seven cycles in nine. The
fill unit compares the site of each VECTOR write with the sixteen neighbor
addresses of each accepted site, 32 comparisons of 8 bits, and holds the write
until those sites have ended. Accepted sites need nothing more from the fill
port, so this wait always ends. A LINK beat that finds no buffer FREE waits in
the same way for the site that holds a buffer. With no site accepted, both
buffers hold complete sets whose SITE commands come behind the beat, so the
fill unit discards the beat uncounted and sets bad_beat rather than wait for
ever. A SWEEP waits until all accepted sites have ended and then loads the
active configuration, so an APB write cannot change a site in flight.

The sequencer keeps an output credit count, which starts at the FIFO depth of
2 x LANES. It reserves LANES credits when a group starts and frees one when a
result leaves the port, and a group starts only when LANES credits are free.
No stall signal therefore reaches the lane pipelines, and the FIFO cannot
overflow. With two groups' worth of entries, one group's results can wait in
the FIFO while the next group computes, so the results do not limit the
throughput while ``res_ready`` is high. The result port does not wait on the
fill port.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.833 ns (1.0 ns in the 1.0 GHz grade)
     - Core, fill and result ports
   * - ``pclk``
     - 10 ns
     - APB registers and their side of ``config_sync``, asynchronous to
       ``clk``
   * - ``scan_clk0`` to ``scan_clk3``
     - 10 ns
     - Shift and capture, one per register group

The ``clk`` tree is rooted near the centroid of the L. In the functional mode
the four ``clk`` group trees are balanced as one tree.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

``config_sync`` runs a four-phase request and acknowledge loop without pause.
The ``pclk`` side loads a snapshot of LINK_SCALE[15:0] and GEOMETRY[15:0],
with a bit that is set when the second and third stages of the ``presetn``
synchronizer are both high, and raises the request. The ``clk`` side sees it through a
two-stage synchronizer, copies the snapshot into its shadow, captures its
status word into a hold register and raises the acknowledge. The ``pclk`` side
sees the acknowledge, captures the status word and lowers the request, and the
loop closes when both have returned to 0. Each side's data is stable whenever
the other side samples it. A loop takes about six ``pclk`` cycles, so a write
that just misses a snapshot lands in the next loop, which the interface bound
of 12 ``pclk`` cycles covers. The clock domain crossings are the two data
words, the request and acknowledge, and the two resets.

Resets
~~~~~~

Each functional reset is sampled at its port by three register stages
without asynchronous clear, so it is asserted and released on the domain's
clock. The first two stages synchronize. The second stage's output is the
early reset, which clears the port handshake registers, and the third stage's
output drives the rest of the domain's synchronous resets one cycle later.
The registered outputs hold ``fill_ready``, ``res_valid`` and ``apb_pready``
low on timed paths, so no reset reaches a port handshake through an untimed
path. A reset of at least four cycles at the port gives at least four cycles
of synchronized reset at every stage, which is the minimum length in the Tile
interface. After ``rst_n``, ``fill_ready`` stays low until ``config_sync``
has delivered a configuration that the fill unit loads as a SWEEP would. It is
the second copy to land after the reset, or a later one if that copy's
``presetn`` bit is clear. The second copy's request rises at least three
``pclk`` edges after the ``pclk`` side lowered the first one's, which the
``clk`` side saw after its reset, so a ``presetn`` that was low at the port
before ``rst_n`` ended has either reset the APB registers ahead of that
snapshot or is still in the synchronizer's last two stages and clears its bit.
The copy therefore holds the reset values or later writes. ``test_mode``
bypasses both synchronizers.

Synchronizers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - Instance
     - Clock
     - Stages
     - Input
   * - ``u_rst_sync_clk``
     - ``clk``
     - 3
     - ``rst_n``
   * - ``u_rst_sync_pclk``
     - ``pclk``
     - 3
     - ``presetn``
   * - ``u_cfg_sync.u_sync_req``
     - ``clk``
     - 2
     - The request from the ``pclk`` side
   * - ``u_cfg_sync.u_sync_ack``
     - ``pclk``
     - 2
     - The acknowledge from the ``clk`` side

The scan flip-flops of the kit have an inverted output only, so each stage
drives the next through one inverter, which synthesis places. The layout adds
no cell between two stages. The stages of each synchronizer abut in one row,
take their clock from one leaf of the tree, and follow each other on one scan
chain, and the nets and inverters between them are kept from repair. Hold
between stages is met by the shared leaf without delay cells. The flow stops
when a synchronizer is split across leaves or a cell other than its inverter
lies between two stages, and the scan check fails when the final netlist holds
fewer whole synchronizers than the synthesized one.

The resolution time that a stage leaves for the next is the clock period less
the clock-to-output delay of the stage, the inverter with its wires and the
setup time of the next stage. The table gives it at SS in the ``func`` mode,
on extracted parasitics with the OCV derates, for the layout built by ``make
final`` from commit ``66bcd96``. The timer's slack on these paths is the
resolution time less the 30 ps setup uncertainty, because the skew on a shared
leaf is under 1 ps. In a reset synchronizer the second stage already drives the
early reset, so the first pair of stages sets its resolution time.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 12 10 20

   * - Stages
     - Period (ps)
     - Clock to output (ps)
     - Inverter (ps)
     - Setup (ps)
     - Resolution time (ps)
   * - ``u_rst_sync_clk`` first to second
     - 1,000
     - 91.6
     - 19.4
     - 33.7
     - 855.3
   * - ``u_rst_sync_clk`` second to third
     - 1,000
     - 91.5
     - 28.3
     - 35.2
     - 845.0
   * - ``u_cfg_sync.u_sync_req``
     - 1,000
     - 89.7
     - 19.2
     - 36.0
     - 855.1
   * - ``u_rst_sync_pclk`` first to second
     - 10,000
     - 83.6
     - 19.0
     - 39.7
     - 9,857.7
   * - ``u_rst_sync_pclk`` second to third
     - 10,000
     - 83.5
     - 23.0
     - 40.8
     - 9,852.7
   * - ``u_cfg_sync.u_sync_ack``
     - 10,000
     - 84.9
     - 19.1
     - 39.2
     - 9,856.8

In the layout of release 1.1 (run N) the final stage reports setup slacks at
SS of 819.3 to 826.7 ps between the ``clk`` stages and 9,823.1 to 9,827.7 ps
between the ``pclk`` stages, which are resolution times of 849.3 to 856.7 ps
and 9,853.1 to 9,857.7 ps, and hold slacks at FF of 31.5 to 35.1 ps.

Scan
~~~~

In the DFT step after synthesis, a script inserts four test clock multiplexers
at the roots of the ``clk`` tree and the ones needed on ``pclk``, assigns each
register, clock gate and macro to one of four groups by location so that the
group sizes differ by less than 2%, and replaces the flip-flops with scan
flip-flops. After the first global placement it stitches six chains per group
by location, along the leaves of the clock tree, into 24 chains whose lengths
differ by less than 5%. The plan's 7,100 registers give about 300 per chain,
and the DFT run will replace this figure. No chain leaves its group.
Clock gates are the kit's ICG with ``scan_en`` on the test enable, and
``scan_out`` is gated by ``test_mode``. Besides the gates that the RTL
instantiates, synthesis turns the enables of registers that hold most cycles
(the lanes' look-ahead, bound, running maximum, reference and snapshot
reference, the bank addresses and a few control words) into gates of the
same kind.

In shift each group runs on a scan clock of its own, with rising edges 2.5 ns
apart, which spreads the shift current on the package supply. Adjacent groups'
edges must stay at least 2 ns apart at the registers at both corners, so the
insertion delays of the group trees may differ by at most 0.5 ns, skew
included. In capture the scan clocks are aligned, and only one group pulses in
a capture cycle, so no path between groups launches and captures in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 30

   * - Mode
     - Case analysis
     - Clocks timed
     - Port budgets
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk``, ``pclk``
     - Fill and result ports 0.4 ns, APB ports 5 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk0`` to ``scan_clk3`` with edges at 0, 2.5, 5.0 and 7.5 ns
     - Every port 5 ns
   * - ``capture``
     - ``test_mode`` 1
     - The four scan clocks, aligned
     - Every port 5 ns, ``scan_en`` included

Floorplan
---------

Outline
~~~~~~~

The outline is an L: a rectangle 1.3 times as wide as it is tall, whose
northeast corner (35% of the width by 40% of the height) is left to the router.
Utilization counts standard cells, taps and macros over the L itself, as the
sign-off figure does, and must be 53%. The die is a polygon with rows only
inside the L.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Quantity
     - Derivation
     - Value
   * - Macro area
     - 12 x 16.72 x 84.0 + 2 x 16.72 x 42.0
     - 18,258 um2
   * - Standard cell area
     - Plan estimate
     - 6,500 um2
   * - Area of the L
     - (18,258 + 6,500) / 0.53
     - 46,700 um2
   * - Bounding box
     - 46,700 / (1 - 0.35 x 0.40)
     - 54,300 um2
   * - Height and width
     - height = (54,300 / 1.3)^0.5, width = 1.3 x height
     - 204 x 266 um
   * - Notch
     - 0.35 x 266 by 0.40 x 204
     - 93 x 82 um
   * - West arm
     - 266 - 93 wide, full height
     - 173 x 204 um
   * - Bank row
     - 6 x 16.72 + 3 x 14 wide, one macro tall
     - 142 x 84 um

The standard cell area is the plan's estimate, and the record of the first
placement will replace it and the outline derived from it.

Regions
~~~~~~~

Coordinates are given from the southwest corner of the bounding box.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Region
     - Content
   * - Top of the west arm, x 0 to 142, y 120 to 204
     - Six banks in one row, three face-to-face pairs with a 14 um pin channel
       in each pair, backs 74 nm apart
   * - South edge, x 124 to 266, y 0 to 84
     - Six banks in the same arrangement
   * - Strip along the notch's vertical edge, x 142 to 173, y 120 to 204
     - Fill input registers and the fill unit
   * - Strip under the notch's horizontal edge, x 173 to 266, y 84 to 122
     - Output stage and result registers
   * - Centre of the L
     - Lanes, second crossbar level, sequencer, address generator, link
       buffers with their pins toward the lanes
   * - Southwest corner
     - APB registers and ``config_sync``, next to their pins

Bank pins face their channel, so each channel holds the address and write
registers and the first crossbar level of its two banks. The banks block M1 to
M4 only, and their read data leaves the channel on M5 to M7 over the macros.
Each row's banks share one write data bus. No macro is rotated. The farthest
channel lies about 175 um (Manhattan) from lanes placed around the centroid of
the L at about (119, 92) um, within the 180 um of the bank read budget.

Macros that stand back to back (the bank pairs and the two link buffers) are
spaced by the M4 wide-metal rule. Each abstract obstructs M1 to M4 over its
whole outline and draws its M4 supply pins 48 nm inside the edge, and the
technology LEF asks 72 nm between metal wider than 25 nm and any other shape.
Abutment would leave 48 nm from a neighbor's obstruction to the pins, so the
second macro of each pair is placed at the first placement site (54 nm grid) at
least 72 nm beyond the first, which gives a slot of 74 nm. A real memory's
layout must keep the same rule at its edge.

Rows under 14 um beside a macro get no taps from the tap command, which leaves
the channel rows without them. The floorplan script places a tap in every
channel row segment, and the floorplan check counts segments without one.

Pins
~~~~

Each interface sits on the edge nearest to its logic. Pins on a vertical edge
use the horizontal layers M4 and M6, and pins on a horizontal edge the vertical
layers M5 and M7, alternating between the two layers. The length needed is that
of one pin per track on each layer, and the pin script spreads each group
evenly over its section of the edge to leave tracks for the wires.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 12 40

   * - Edge
     - Pins
     - Edge length
     - Layers
     - Length needed
   * - Notch, vertical edge (fill)
     - 144
     - 82 um
     - M4, M6
     - 72 x 0.048 = 3.5 um and 72 x 0.064 = 4.6 um
   * - Notch, horizontal edge (results)
     - 142
     - 93 um
     - M5, M7
     - 71 x 0.048 = 3.4 um and 71 x 0.064 = 4.5 um
   * - South, west of the southern bank row (APB, test, clocks, resets)
     - 139
     - 124 um
     - M5, M7
     - 70 x 0.048 = 3.4 um and 69 x 0.064 = 4.4 um

The fill edge carries the 128 data, 12 address, 2 kind and 2 handshake pins,
and the result edge the 128 data, 8 site, 4 RHS and 2 handshake pins. The
south edge carries 81 APB pins, 48 scan data pins, 4 scan clocks, ``scan_en``,
``test_mode``, both clocks and both resets. ``clk`` sits under the clock root
at about x = 119 um.

Spare cells
~~~~~~~~~~~

Groups of spare gates join the placed design before the clock tree is built,
so that a later functional fix can be made in the metal layers alone. The
number of groups follows the cell area and their places follow the density of
the logic. The standard-cell area is cut into tiles of 20 um, and the tiles
are walked row by row in alternate directions while their cell area (taps and
macros aside) is added up. Each time another 150 um2 is complete, a group is
placed at the cell centroid of that tile. A register that is then more than
30 um (Manhattan) from every group centre gets a group at its own place, until
none is left. The distance keeps the patch wire from a spare to the logic it
serves short, since 30 um of signal wire is about 5 fF by the kit's wire
estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 26

   * - Function
     - Cells (RVT)
     - Count
     - Kinds
   * - Inverter
     - ``INVx2``
     - 2
     - ``inv0``, ``inv1``
   * - Buffer
     - ``BUFx2``
     - 2
     - ``buf0``, ``buf1``
   * - NAND2
     - ``NAND2x1``
     - 2
     - ``nand0``, ``nand1``
   * - NOR2
     - ``NOR2x1``
     - 2
     - ``nor0``, ``nor1``
   * - AND-OR-invert
     - ``AOI21x1``, ``AOI22x1``
     - 1 each
     - ``aoi21``, ``aoi22``
   * - OR-AND-invert
     - ``OAI21x1``, ``OAI22x1``
     - 1 each
     - ``oai21``, ``oai22``
   * - Two-input multiplexer
     - ``AO22x1`` and ``INVx1``
     - 1 each
     - ``mux_ao22``, ``mux_inv``
   * - Flip-flop
     - ``DFFHQNx1``
     - 1
     - ``flop``
   * - Tie cells
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - ``tie_low``, ``tie_high``

The kit's library has no MUX2 cell, so the multiplexer is an ``AO22x1`` whose
second AND takes the select and whose first takes it through the ``INVx1``.
Every cell of a group is named ``spare_N_KIND`` (group N, kind as in the
table), so a script finds them by name. Every input of a group, the
flip-flop's clock and data included, is on the output of its ``TIELOx1``
(net ``spare_N_low``), every output is open, and the ``TIEHIx1`` is left free
for a fix that needs a constant one. The cells are among those that the flow
allows.

Only the spares move when they are legalized, because every other cell is
locked, and the stage fails if a cell lies more than 5 um from the mean of its
group, so the tie cells sit beside their gates. The spare cells and tie nets
are dont_touch, so timing and design repair leave them alone, and design
repair reports each tie net, with its 33 loads, as held. The spare
flip-flop is no scan flip-flop and lies on no chain, and its clock is tied,
so it is on no clock tree. The scan check sets it aside by its name. A fix must
lift dont_touch from the cells and nets that it connects, because a dont_touch
cell or net takes no new connection.

The sign-off checks need no setting for the spares. Equivalence and the RTL
comparison count the same registers with and without them, because nothing
observes a spare flip-flop, and the crossing, clock and constraint checks find
no register whose clock pin can switch without a clock, because the spare
clocks are tied.

``make list-spares`` lists the groups of the final DEF with their cells,
places and state (a cell is free while its inputs are on its tie net and its
outputs are open), and ``NEAR="X Y" KIND=nand`` adds the free spares nearest
to a point whose kinds begin with the name given. The final checks run the
same listing, which fails on a layout without spares, a group unlike the
table, a group spread over more than 5 um and a register more than 30 um from
every group.

Metal-only change of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 refuses every APB transfer that is not word-aligned and reads
version 0x03 (Tile interface, section APB registers). It is made in the
metal layers of the release 1.1 layout. ``make base`` rebuilds that layout
from the release 1.1 commit's own RTL, constraints and flow, so that later
flow changes cannot move it, and holds its final DEF to the release run's
sha256. The APB register block is the only RTL that changes, and synthesis of
the 1.2 RTL gives the netlist that the changed layout is proved equal to.

In the 1.1 netlist the four register selects share one decode term, high
when ``apb_paddr[11:4]`` is all low, which an inverter drives into the seven
gates of the read data, the error response and the two write enables. The
change gates that term with the byte offset, so a misaligned transfer selects
no register and is refused like an undecoded offset. Four spare cells of one
group serve:

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Spare
     - Cell
     - Function
   * - ``spare_49_buf0``, ``spare_49_buf1``
     - ``BUFx2``
     - Input buffers of ``apb_paddr[0]`` and ``apb_paddr[1]``
   * - ``spare_49_nor1``
     - ``NOR2x1``
     - Byte offset 00, from the two buffers
   * - ``spare_49_mux_ao22``
     - ``AO22x1``
     - The decode term AND the byte offset, driving the seven gates. The
       spare mix has no AND2, so each AND of the cell takes the same two nets

Version bit 0 moves from its low tie cell to its high tie cell, and the
other seven bits keep theirs.

The stage ``flow/metal_eco.tcl`` finds the decode term by its fan-in (the
eight ports alone), by its loads (which also read other signals) and by its
value with the ports low, and stops if it finds anything else. It takes each
spare from the spare finder: the AND nearest to the term's driver, the NOR2
nearest to the AND, and each buffer nearest to its port pin. It lifts
dont_touch from the cells and nets that it connects, sets it again, and
routes the changed nets alone with the routing settings of the 1.1 route,
leaving fill in place. It stops if a cell has been added, moved or resized.
The new paths start at ``apb_paddr[1:0]``, whose input delay runs from 0 ns,
and join the 1.1 paths of the decode term after two cells, so they pass the
same hold cells that those paths have. A later fix that cannot be made with
the spares within reach is redesigned, not the base.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails along the rows, M5 and M6 straps, M7 straps
between the signal tracks, and an M8 and M9 mesh under the bumps. The macro
grids join each bank's M4 supply stripes from M5. Signals use M1 to M7 only.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Layer
     - Width (um)
     - Pitch per rail (um)
     - Sheet resistance per rail
   * - M5
     - 0.12
     - 5.4
     - 20.8 ohm/sq, vertical
   * - M6
     - 0.288
     - 5.4
     - 7.1 ohm/sq, horizontal
   * - M7
     - 0.544
     - 10.88
     - 8.0 ohm/sq, vertical
   * - M8
     - 1.6
     - 10
     - 2.5 ohm/sq, horizontal
   * - M9
     - 1.6
     - 10
     - 2.5 ohm/sq, vertical

The sheet resistance per rail is the layer's 0.40 ohm/sq (M7 to M9, as the
sign-off extraction reads them) times the pitch over the width.

VDD and VSS bumps alternate on a 50 um array whose first bump sits at
(24.2, 24.2) um, and a bump at column i and row j carries VDD where i + j is
even. Each rail therefore has a bump only every 100 um along a row or column
and 71 um on the diagonal. Every bump feeds its rail through a pad region of
16 um by 16 um. A bump whose pad region would cross the die edge or the notch
is not counted, which leaves 8 VDD and 8 VSS bumps. The M8 and M9 stripes of
each rail lie 2.5 um either side of the bump rows and columns on a 10 um
pitch, so every pad region covers two M9 stripes of its own rail and two of
the other. The sign-off configuration gives each bump 16 feed points, every
2 um along its two own M9 stripes, which stands for the via field under the
pad. The feed points are generated from the final DEF.

At 28 mW and 0.63 V each rail carries 45 mA, or 5.6 mA a bump. In the first
full pass the grid had one 1.6 um stripe of each rail every 50 um on M8 and
M9, which is 12.5 ohm/sq per rail, and one feed point every 6 um on a single
stripe under each pad. The drop was then 4 mV next to the bumps and rose to
18 mV over the lanes half way between two bumps of a rail, so the mesh, not
the rails or the vias, set it. The 10 um pitch lowers the top mesh five times,
to 2.5 ohm/sq per rail in each direction, while the two layers stay at 32%
metal. With this mesh on the routed layout of run G (grid trial run I) the
drop was 0.66% (VDD) and 0.79% (VSS) at 18.4 mW, a power taken without the
added macro power. Scaled to 28 mW this is
about 1.2%, half the limit. The closure run L gave 1.02% (VDD) and 1.11%
(VSS) at 28.2 mW.

Static drop is linear in current, so the requirement of 3% per rail at 1.25
times the peak power equals 3% / 1.25 = 2.4% at the peak power, which is the
limit. At 0.63 V this allows 15.1 mV per rail. The tile is one level, so the
whole limit belongs to the tile's grid. The drop is judged at SS in two
workloads, all twelve RHS computing on random data and shifting random
patterns. Each run marks its steady phase with the FIGURE lines
``peak_from_ns`` and ``peak_to_ns``, and the power window is set to that phase
rather than to the whole run with its loading.

Macro power follows the requirement's figures of 6 mW for a 256x128 and 3 mW
for a 256x64 macro accessed every cycle and 0.2 mW idle, interpolated at the
access rate a seen in the window. The Liberty views already count 2.69 pJ of
clock energy per access (2.69a mW at 1 GHz, because the wrapper clocks the
macro only when it is accessed) and 0.13 mW of leakage, so the power added for
sign-off is the requirement's figure less that share.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Macro
     - Requirement (mW)
     - Liberty share (mW)
     - Added (mW)
   * - 256x128
     - 0.2 + 5.8a
     - 0.13 + 2.69a
     - 0.07 + 3.11a
   * - 256x64
     - 0.2 + 2.8a
     - 0.13 + 2.69a
     - 0.07 + 0.11a

The peak power and the drop of each workload are given in the Integration
notes, section Power, with the run that made them.

Timing budgets
--------------

Budgets hold at SS, 0.63 V and 100 C with 30 ps of setup uncertainty, and hold
is checked at SS and FF with 8 ps. The budgets are the plan's estimates, and
the margins are those left in the 1.2 GHz grade's period. The worst path of
each class in the layout, which is what binds, is given in the run record
"Speed grade 1.2 GHz".

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Path
     - Budget
     - Margin in 833 ps
   * - Bank read to lane register
     - Macro clock to output 218 ps plus 10% (240 ps), crossbar 120 ps, wire
       up to 180 um 130 ps, setup and uncertainty 60 ps, 550 ps in all
     - 283 ps
   * - Accumulate loop
     - 48-bit add and select, 350 ps
     - 483 ps
   * - 16x16 multiply
     - Two stages of about 450 ps
     - 383 ps each
   * - Link broadcast
     - Link macro read and element select, then one register copy per lane
       beside its four multipliers, so one element does not fan out to all
       sixteen in one cycle
     - Set by the read path
   * - Fill and result ports
     - 400 ps outside, 833 - 400 - 30 = 403 ps inside for the pin wire and
       the register at the pin
     - Registers at the pins
   * - APB and scan ports
     - 5 ns outside in a 10 ns cycle
     - About 5 ns

The banks may be clocked up to 80 ps ahead of the mean arrival of all ``clk``
registers, which the read path can spend and which also eases the 50 ps hold
of the macro inputs. The tree aims each macro clock 35 ps ahead, with a cap of
45 ps at the tree, because routing moves the lead by up to 14 ps, which keeps
15 ps of the 80 in hand. Hold buffers must stay
below 10% of the cell area. Shared write buses and the early bank clocks keep
the macro inputs from needing about 50 ps of delay each, and the scan chains
follow the clock tree's leaves for the same reason. Standard cells are LVT and
RVT, and SLVT is used only in repair, for at most 32% of the cells.

Size
----

LANES is the sizing parameter, set in the package ``dslash_pkg`` to 3, 4 or 6.
It is chosen so that the placed-instance count comes nearest to 53,000. The
placed-instance count is the number of standard cells after placement, with
taps, end caps, buffers and clock cells included and fill and decap cells
excluded. The 14 macros are counted apart.

The plan estimated 37,000 cells before scan and repair at LANES = 4, with
19,000 in the four lanes. The first synthesis gave 48,190 cells at LANES = 4,
because each lane carried wide enable multiplexers ahead of its registers.
Clock gates in front of the wide register banks removed most of them. The
placed counts after that change are 52,541 at LANES = 4 and 42,947 at
LANES = 3, so LANES = 4 is used and a site takes 432 cycles. The clock tree,
hold buffers and repair add to the count after placement. The run record
"Choice of LANES" gives the runs and their commits.

The placed-instance count follows the design, and each change that moved it
is given below with its reason. The planned size is the requirement's 53,000
placed instances, and the final layout must lie within 5% of it (50,350 to
55,650).

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Layout
     - Placed instances
     - Change and reason
   * - Run G, release 1.0
     - 56,067
     - The clock tree, the scan multiplexers and the hold and repair buffers
       come on top of the 52,541 cells placed at LANES = 4. The plan was
       corrected to 56,000 within 5% for this layout and releases 1.1 and
       1.2.
   * - Run Y, power recovery
     - 56,075
     - Clock gates of synthesis, held adders of the idle rows and a smaller
       clock tree roughly cancel in count.
   * - Run AC, release 1.3
     - 52,074
     - One adder serves the three accumulator rows of a lane. The two other
       adders of each lane only repeated its work, so removing them cuts no
       function and saves power. The same rebuild without the change (run
       AA) has 56,467, so the change removes about 4,400.
   * - Run AL, 1.2 GHz grade
     - 54,108
     - Same RTL as release 1.3. Synthesis at high effort with a higher price
       on power maps the multipliers into more and smaller cells (41,224
       cells after synthesis against release 1.3's 38,205), which meet the
       0.833 ns clock with 1.9% SLVT and 1.1 mW less power than release
       1.3's setting does at that clock (run AF: 11.3% SLVT). The count
       stays within 5% of the plan.
   * - Run AO, release 1.4
     - 54,909
     - The grade with ID version 0x05. Synthesis builds its operators as
       run AL's did: without that, the version value alone left the lanes'
       arithmetic built otherwise, and run AN came to 55,794, over the
       plan. The count stays within 5% of the plan.
   * - Run AW, power margin
     - 54,647
     - Release 1.4's netlist; setup repair at the tree and on the global
       routes changes the cells of failing paths alone, which leaves fewer
       hold buffers and repair cells, and the power recovery stage swaps
       threshold voltages without adding cells (record "Power margin").
   * - Run BF, the mended fill port and configuration after both resets
     - 54,221
     - The mends add four registers and no operator, and synthesis builds
       41,007 cells against release 1.4's 41,179; run AW's flow, with the
       spare cells held in place (record "Link sets ahead of their sites,
       and both resets").

LANES = 3 would land near 43,000, so LANES = 4 stays. A count is never a
reason to keep redundant logic or to add any.

Spare cells (Floorplan, section Spare cells) are physical insurance like taps
and fill, not function, so they are counted apart. The 53,000 within 5% is
the count of the function's placed instances, spares aside, and the SLVT and
hold buffer shares are taken over the function's cells alone. The spares'
area does count in the utilization over the L, to which it adds about 0.2
points. The figures below are those of release 1.1 (run N, the layout of
commit ``ca7a49a`` built with ``make gds THREADS=8``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cells
     - Placed instances
     - Cell area, taps and fill aside
   * - Function (taps in, fill, decap and macros out)
     - 56,084
     - 7,487 um2
   * - Spare cells, 55 groups of 17
     - 935
     - 93.0 um2
   * - Share of the spares
     - 1.64% of 57,019
     - 1.23% of 7,580 um2

Verification
------------

A Python reference model implements the Tile interface bit for bit. The
self-checking testbench is written from this specification, independently of
the RTL, and its scoreboard is checked against the model on committed cases.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - All twelve RHS on random data for at least 16 sites, reporting
       ``site_cycles``, ``lanes`` and the power window
   * - stalls
     - ``res_ready`` low long enough to use every output credit
   * - last_group_hold
     - A lone site with ``res_ready`` low from one of the first results of
       its last group, and STATUS read across more than the age bound of its
       fields while the results wait
   * - backpressure
     - Fill back-pressure and LINK beats back to back
   * - neighbors
     - Writes to every neighbor of a site in flight, in each cycle of the site
   * - neighbor_load
     - A VECTOR write to a site's link-0 neighbor offered in each cycle from
       before to after the lanes' loads of that entry, on an idle pipeline
       and behind a queued site
   * - sweeps
     - SWEEP while sites are in flight, with new geometry and scales
   * - cases
     - Geometry and exponent extremes, rounding carry, exponent saturation and
       underflow, -32,768 imaginary parts on every backward link
   * - apb
     - APB accesses across the crossing, refused accesses, misaligned
       accesses at byte offsets 1 to 3 of every register and of an undecoded
       word, refused writes in each cycle of a configuration copy, and random
       traffic with misaligned accesses among it
   * - reset_clk, reset_pclk
     - Each reset alone in mid-traffic at its minimum length, and an access
       in the first cycle after it. After ``presetn`` one such access is a
       misaligned write.
   * - reset_both
     - Both resets from a random state, in each cycle of a transfer between
       the clocks, with a misaligned write after some of the ``presetn``
       pulses
   * - reset_config
     - Both resets low together at random offsets, mostly at their minimum
       lengths, at power-up and after a programmed and swept configuration,
       then a site without a SWEEP on the reset values, and writes right
       after ``presetn``. The time from the later reset to ``fill_ready`` is
       held to 20 ``pclk`` cycles.
   * - link_ahead
     - Three link sets sent ahead of their SITE commands, the third discarded,
       and a set that meets no FREE buffer while results are held
   * - shift
     - Random scan patterns for shift power

In run BI's sign-off (record "STATUS idle with results held") the runs together reach 99.3% of the RTL's lines (753 of 758)
and 99.3% of its branches (265 of 267). Of the mutants that the sign-off
command draws, 29 of 30 over all modules and 19 of 20 in control logic are
caught. The two survivors change behaviour only
under an ``rst_n`` pulse of one cycle, which the Tile interface forbids (its
minimum is four): a stuck reset term of ``res_valid`` in the output stage, and
a link buffer bound by a SITE in the first cycle of reset. Neither is
reachable with legal stimulus, so no test covers them.

The faults check of the sign-off command plants four errors, each of which
a bench run must catch:

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Fault
     - Change
     - Caught by
   * - ``byte_offset_bit``
     - Only ``apb_paddr[0]`` is checked, so byte offset 2 is accepted
     - apb
   * - ``misaligned_write_taken``
     - A refused misaligned write still loads GEOMETRY or LINK_SCALE
     - apb
   * - ``neighbor_wait_one_entry``
     - The neighbor wait covers the site in command entry 0 alone
     - neighbors
   * - ``output_empty_or``
     - The output stage counts as empty once its first stages are, with
       results still in its later stages
     - stalls, in ``last_group_hold``

In runs BH (``--only lock,design,bench,coverage,mutants,faults``) and BI
(both configurations whole) each of the four is caught by the run named.
