Integration notes
=================

The tile is an L-shaped block of about 266 x 204 um whose northeast corner,
about 93 x 82 um, is left for the tile's router. Fill beats enter on the
notch's vertical edge and results leave on its horizontal edge, so the router
reaches both ports over a few microns. APB, test, clocks and resets enter on
the south edge. Everything seen at the ports is defined in the Tile interface,
and the outline is derived in the specification, section Floorplan.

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

The tile is timed with these budgets outside its pins. The minimum delay
outside is 0 ns throughout.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 40

   * - Ports
     - Mode
     - Outside budget
     - Drive and load assumed
   * - ``fill_*``, ``res_*``
     - ``func``
     - 400 ps of the 1 ns ``clk`` cycle, inputs and outputs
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
against the scan clock of its chain's group.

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
     - APB ports near the southwest corner, then ``test_mode``, ``scan_en``,
       the scan clocks and chains, ``pclk`` and ``presetn``, and ``clk`` and
       ``rst_n`` under the clock root

The pins of a bus are adjacent and in ascending bit order, with their valid,
ready, kind and address pins beside the data bus. Within a bus the pins
alternate between the two layers of the edge and are spread evenly over the
bus's section of the edge. The pin placement script applies this rule and
writes the exact order and coordinates into the pin list handed to the
router's owner, and that list, not this page, is the reference for the
router's layout. The list of the current floorplan is committed beside these
notes as ``pin_order.txt`` (edge, layer, pin, and the pin's centre in um). Signals use M1 to M7 only, and M8 and M9 carry power.

Test controller
---------------

The test controller drives the four scan clocks separately at 100 MHz, with
rising edges at 0, 2.5, 5.0 and 7.5 ns of each 10 ns cycle in shift. In a
capture cycle it pulses the clock of exactly one group, at 0 ns, and leaves
the other three low. ``scan_en`` changes only in a dead cycle in which no scan
clock pulses, with one dead cycle before and one after each capture. The full
pattern sequence is given in the Tile interface, section Test mode. Because one
group captures at a time, the capture timing does not depend on the skew
between the four scan clock ports, and the controller need not match them.

``test_mode`` is held at 1 for the whole test and at 0 in functional use. The
chip must route ``scan_in`` and ``scan_out`` of chain c with the clock of group
c / 6.

Resets
------

Both resets are active low and may be asserted and released at any time,
because each is synchronized inside the tile. The clock of a domain must run
during its reset, and ``pclk`` must run after a ``clk`` reset, because
``fill_ready`` rises only after a configuration copy has crossed. The
minimum lengths and what each reset clears are given in the Tile interface,
section Resets. The first configuration copy after a reset of ``clk`` alone
becomes the active configuration, so the host need not repeat a SWEEP.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Routed layout of the L with the macros merged
   * - LEF
     - Abstract with the L as the block's overlap shape, so the router can be
       placed in the notch, pins on their edges and obstructions on M1 to M7
   * - Liberty
     - Timing models at SS and FF for the functional mode and for the test
       modes
   * - Netlist
     - Verilog of the routed design with its scan chains
   * - SPEF
     - Parasitics of the routed design at each corner
   * - SDC
     - Constraints of the modes ``func``, ``shift`` and ``capture``
   * - Pin list
     - Order and coordinates of every pin, for the router's owner
   * - IR results
     - Static drop maps and peak power of the functional and shift workloads

Any figure on a path through the SRAM macros rests on their typical-only
Liberty and is an estimate.

Power
-----

The functional peak is the full twelve-RHS batch on random data, and the shift
peak is shifting random patterns. The peak power of each, the static drop per
rail against the limit of 2.4% at peak, and the leakage will be reported by the
IR runs of the sign-off configuration and its shift variant, and the run
records hold them. VDD and VSS bumps alternate on a 50 um array over the L, and
the block needs no other supply connection.
