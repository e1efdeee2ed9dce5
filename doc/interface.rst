Tile interface
==============

The tile exchanges data with its router through two valid/ready ports on the
core clock ``clk``. The fill port brings in neighbor vectors, link sets and
commands, and the result port returns one result vector per site and
right-hand side (RHS). An APB slave on ``pclk`` holds the window geometry and
the link scales. Four scan clocks and two test inputs serve manufacturing
test. This document defines everything that can be observed at these ports,
and the testbench and the reference model are written from it.

Ports
-----

No combinational path runs from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz in the 1.2 GHz grade and 1.0 GHz in release 1.3
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Reset of the ``clk`` domain, active low
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - A fill beat is offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - The tile takes the offered beat
   * - ``fill_kind``
     - in
     - 2
     - ``clk``
     - Beat kind (see Fill port)
   * - ``fill_addr``
     - in
     - 12
     - ``clk``
     - Address fields of the beat
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     - One vector word or four link elements
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - A result is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - The router takes the offered result
   * - ``res_data``
     - out
     - 128
     - ``clk``
     - Result vector word
   * - ``res_site``
     - out
     - 8
     - ``clk``
     - Window site of the result
   * - ``res_rhs``
     - out
     - 4
     - ``clk``
     - RHS of the result, 0 to 11
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - Reset of the ``pclk`` domain, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 transfer control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, decoded on bits 11 to 2
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, 0 on an error
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Transfer complete, low around ``presetn`` (see Resets)
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer refused (see APB registers)
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects the scan clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan clocks
     - Shift enable
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1
     -
     - Shift and capture clock of register groups 0 to 3
   * - ``scan_in``
     - in
     - 24
     - ``scan_clk`` of the group
     - Chain inputs, chain c in group c / 6 (integer division)
   * - ``scan_out``
     - out
     - 24
     - ``scan_clk`` of the group
     - Chain outputs, held at 0 while ``test_mode`` is 0

Number formats
--------------

A vector holds the three color components of one site for one RHS. Each
component is complex, with 16-bit two's-complement mantissas, and all six
mantissas share one exponent. The same word is used on the fill port and the
result port.

.. list-table:: Vector word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15:0
     - Component 0, real mantissa
   * - 31:16
     - Component 0, imaginary mantissa
   * - 47:32
     - Component 1, real mantissa
   * - 63:48
     - Component 1, imaginary mantissa
   * - 79:64
     - Component 2, real mantissa
   * - 95:80
     - Component 2, imaginary mantissa
   * - 103:96
     - Exponent e, two's complement, -128 to 127
   * - 127:104
     - Ignored on fill, 0 on results

A mantissa m stands for the value m * 2^(e-15).

A link element is one entry of a 3x3 complex link matrix, in 32 bits. Bits
15:0 hold the real part and bits 31:16 the imaginary part, each a 16-bit
two's-complement number u that stands for u * 2^(s-15). The scale s is the fat
scale for fat links and the long scale for long links (register LINK_SCALE).
The staggered phases are folded into the elements by the host.

Fill port
---------

A beat is transferred on a rising edge of ``clk`` at which ``fill_valid`` and
``fill_ready`` are both high. ``fill_ready`` does not depend on ``fill_valid``
in the same cycle, and the tile does not require ``fill_valid`` to stay high
until a transfer. Beats take effect in the order of their transfers. A beat
that cannot take effect yet holds back the beats behind it, and ``fill_ready`` is
low while it waits. Every such wait ends once the sites accepted before the
beat have ended. The cycle in which ``fill_ready`` falls is not part of the
specification, only the order and the outcome.

.. list-table:: Fill beats
   :header-rows: 1
   :widths: 10 12 38 40

   * - ``fill_kind``
     - Name
     - ``fill_addr``
     - ``fill_data``
   * - 0
     - VECTOR
     - [7:0] site, [11:8] RHS
     - Vector word
   * - 1
     - LINK
     - [5:0] beat index b, 0 to 35, [11:6] ignored
     - Link elements 4b to 4b+3, element 4b+k in bits 32k+31 to 32k
   * - 2
     - SITE
     - [7:0] site to compute, [11:8] ignored
     - Ignored
   * - 3
     - SWEEP
     - Ignored
     - Ignored

A VECTOR beat writes one entry of the window, which holds 256 sites for each of
the twelve RHS. A SITE beat starts the computation of one site for all twelve
RHS with the oldest complete link set. A SWEEP beat loads a new active
configuration from the ``clk`` domain's copy of the APB registers.

Link sets
~~~~~~~~~

A link set holds the sixteen links of one site, 144 elements in 36 LINK beats.
Element 9l + 3i + j holds row i, column j of link l. The link index is
l = 4 mu + k, where mu is the dimension (0 to 3 for x, y, z and t) and k the
kind of hop.

.. list-table:: Link kinds
   :header-rows: 1
   :widths: 10 30 15 45

   * - k
     - Kind
     - Hop d
     - Scale
   * - 0
     - Fat, forward
     - +1
     - Fat scale
   * - 1
     - Long, forward
     - +3
     - Long scale
   * - 2
     - Fat, backward
     - -1
     - Fat scale
   * - 3
     - Long, backward
     - -3
     - Long scale

For a backward link the host sends the link U(x + d e_mu) that starts at the
neighbor, as stored and not its adjoint. The tile transposes and conjugates it.

The tile keeps two link buffers, each of which holds one link set. A LINK beat
is written in two cycles, so ``fill_ready`` is low in the cycle after each
accepted LINK beat, written or discarded, and a link set takes at least 72
cycles. A buffer is in one
of three states.

.. list-table:: Link buffer states
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - FREE
     - Takes LINK beats and counts them, 0 to 35 counted
   * - COMPLETE
     - 36 LINK beats with an index below 36 have been counted since the buffer
       became free. Indices are not checked, so a repeated index overwrites its
       elements and a missing index leaves the old elements in place.
   * - BOUND
     - A SITE command has taken the set. The buffer becomes FREE when that site
       ends.

LINK beats go to the buffer being filled. Link sets complete in the order in
which they were sent, and a SITE command takes the oldest COMPLETE set.

Computation
-----------

Window and geometry
~~~~~~~~~~~~~~~~~~~

The register GEOMETRY gives the base-2 logarithms kx, ky, kz and kt of the
four extents, with a sum of at most 8. A site address s is split into
coordinate fields. x occupies the lowest kx bits, followed by y, z and t.
Address bits above the four fields stay unchanged. The neighbor at hop d in
dimension mu replaces that field c by (c + d) mod 2^k_mu and keeps the other
bits. An extent of 1 makes each hop in that dimension return the site itself,
and an extent of 2 or 4 makes some hops name the same neighbor.

Reference and alignment
~~~~~~~~~~~~~~~~~~~~~~~

For site x and RHS r, link l has the neighbor n_l = x + d e_mu, the neighbor
vector psi_l = V(n_l, r) with exponent e_l, and the scale s_l. The alignment
reference is taken from the sixteen neighbors of the site::

    ref  = max over l of (e_l + s_l)          range -256 to 254, 10-bit signed
    sh_l = min(ref - e_l - s_l, 63)           never negative

The reference depends on nothing but those sixteen exponents and the two
scales, so it is independent of earlier sites and of the sweep history.

Products and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

For output row i and column j, let a + bi be component j of psi_l. For a
forward link, c + di is element (i, j) of link l. For a backward link, c + di is
element (j, i), and the product uses its conjugate. The product p is formed
exactly in 33-bit two's complement::

    forward:   p.re = a*c - b*d      p.im = a*d + b*c
    backward:  p.re = a*c + b*d      p.im = b*c - a*d

No 16-bit value is negated, so an imaginary part of -32,768 is conjugated
correctly. Each part of p is then aligned and signed in 48-bit two's
complement::

    term = (p << 10) >>> sh_l          arithmetic shift right
    term = -term                        for backward links (k = 2, 3)

The real and the imaginary sum of result component i each accumulate the 48
terms of row i (sixteen links by three columns). A product has a magnitude
of at most 2^31, so a term is at most 2^41 and the sum at most 1.5 * 2^46,
which cannot overflow 48 bits. A term with a shift above 10 loses its low bits.
The six sums x0 to x5 (component 0 real and imaginary, then components 1 and 2)
have the value x * 2^(ref-40).

Renormalization
~~~~~~~~~~~~~~~

The six sums become one result vector as follows.

#. mag is the largest of the six values (x if x >= 0, else -x - 1), and w is
   its bit length (0 when mag is 0).
#. k = w - 15 and E = ref - 25 + k. A negative k is an exact left shift.
#. If E < -128, then k grows by -128 - E and E becomes -128 (underflow).
#. Each mantissa is M = x / 2^k, rounded to nearest, ties to even.
#. If there was no underflow and some M equals 32,768, then k and E grow by
   one and each M is rounded again from its original sum.
#. If E > 127, then E becomes 127 and each M becomes 32,767 for a positive
   sum, -32,768 for a negative sum and 0 for a zero sum.

The result holds the six mantissas M and the exponent E. The reference model
implements these steps bit for bit.

Results
-------

A result is transferred on a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, it stays high and the
three result fields hold their values until the transfer.

.. list-table:: Result fields
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Content
   * - ``res_data``
     - Result vector word, bits 127:104 zero
   * - ``res_site``
     - Site address of the SITE command
   * - ``res_rhs``
     - RHS, 0 to 11

An accepted SITE command gives twelve results, for RHS 0 to 11 in ascending
order, and sites leave in the order of their SITE commands. A discarded SITE
command gives none.

Throughput
----------

The tile computes LANES RHS at a time (one group), and a site takes
12 / LANES groups. A group broadcasts 144 link elements, one per cycle, so a
site takes 1,728 / LANES cycles, 432 at LANES = 4. This interval holds
exactly, across group and site boundaries, when:

- the link set of the next site is complete and its SITE command has been
  accepted before the last group of the current site starts,
- ``res_ready`` stays high,
- no SWEEP beat waits for the sites in flight.

With ``res_ready`` high and no other site accepted, the last result of a site
leaves within 2 x 1,728 / LANES cycles of its SITE command.

Both speed grades have these cycle counts and every latency of this
document in ``clk`` cycles, so at 1.2 GHz a site takes 360 ns, and at 1.0 GHz
(release 1.3) 432 ns.

Vector writes, including those that wait for a neighbor, do not slow the
computation. The workload run measures the interval between the last results
of consecutive sites over at least 16 sites and reports it as ``site_cycles``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - VECTOR write to a bank that is read in the same cycle
     - The write waits until a cycle in which that bank is not read. Reads keep
       their timing, and results do not change.
   * - VECTOR write to a site that is a neighbor (any of the sixteen, any RHS)
       of an accepted site that has not ended
     - The write waits until all such sites have ended. Each site is computed
       on the window as it stood after all beats before its SITE command and
       none after it. A site that names one entry twice reads the same vector
       both times.
   * - Two VECTOR writes to one entry
     - The later one in fill order is kept.
   * - LINK beat while no buffer is FREE and a site is accepted and
       unfinished
     - The beat waits until a site ends and frees its buffer.
   * - LINK beat while no buffer is FREE and no site is accepted (both
       buffers COMPLETE)
     - Accepted and discarded, STATUS.bad_beat set, not counted. Discarding
       the beat avoids a deadlock with the SITE commands that must follow it.
   * - SITE while a COMPLETE buffer exists
     - Accepted. The oldest COMPLETE buffer becomes BOUND. At most two sites
       are accepted and unfinished at once, because there are two buffers.
   * - SITE while no buffer is COMPLETE, which includes two sites in flight
     - Accepted and discarded, STATUS.bad_beat set. A partly filled buffer keeps
       its count. Discarding the command avoids a deadlock with the LINK beats
       that must precede it.
   * - SWEEP while sites are accepted and unfinished
     - The SWEEP waits until all accepted sites have ended, then loads the
       active configuration. It changes neither the window nor the link
       buffers. Results of earlier sites may still be leaving.
   * - All output credits in use (``res_ready`` held low)
     - No group starts until credits return. No result is lost or reordered.
       The fill port is not held by the credits, but a beat that waits for a
       site to end waits for as long as the results are held.
   * - APB write to GEOMETRY or LINK_SCALE against the configuration copy
     - The write reaches the ``clk`` domain with the next complete copy and
       sets STATUS.copy_pending until then. It applies from the first SWEEP
       that takes effect after STATUS.copy_pending reads 0, and from any SWEEP
       transferred 12 ``pclk`` cycles or more after the access phase of the
       write. Whether an earlier SWEEP sees it is not specified.
   * - VECTOR with RHS 12 to 15
     - Accepted and discarded, STATUS.bad_beat set.
   * - LINK with index 36 to 63
     - Accepted and discarded, STATUS.bad_beat set, not counted.
   * - Ignored fields (``fill_addr`` and ``fill_data`` bits not named above)
     - Any value, no effect.

A site ends once its last bank read and its last link read are done and its
last group's sums have been taken by the output stage. Its results may still
be waiting in the output stage.

APB registers
-------------

The slave follows APB3, with wait states only around ``presetn`` (see
Resets). Registers are 32-bit words decoded on ``apb_paddr[11:2]``. APB3 has no
byte strobes, so a transfer whose byte offset ``apb_paddr[1:0]`` is not 00 is
refused, read or write, at every offset (see the refused cases below).

.. note:: Changes in release 1.2

   Release 1.1 ignored ``apb_paddr[1:0]``, so that a byte or half-word access
   reached the word that holds it: a write of 0x1111 to offset 0x5 loaded
   GEOMETRY with 0x1111 and was not refused, and a read at 0x9 returned
   LINK_SCALE. From release 1.2 every transfer with ``apb_paddr[1:0]`` other
   than 00 is refused: ``apb_pslverr`` high, ``apb_prdata`` 0, and no effect on
   any register or on the configuration handshake. Aligned transfers are
   unchanged. Release 1.2 reads version 0x03. The change is made in the metal
   layers of the release 1.1 layout.

.. list-table::
   :header-rows: 1
   :widths: 9 14 8 14 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4453_05LL
     - [31:16] 0x4453, [15:8] version, [7:0] LANES
   * - 0x004
     - GEOMETRY
     - RW
     - 0x0000_2222
     - [3:0] kx, [7:4] ky, [11:8] kz, [15:12] kt, [31:16] read as 0
   * - 0x008
     - LINK_SCALE
     - RW
     - 0x0000_0000
     - [7:0] fat scale, [15:8] long scale, both signed, [31:16] read as 0
   * - 0x00C
     - STATUS
     - RO
     - 0x0000_0000
     - [0] idle, [1] bad_beat, [2] copy_pending, [15:3] read as 0,
       [31:16] sites_done

The version field counts the tile's releases and is changed in every release
that changes the layout.

.. list-table:: ID version field
   :header-rows: 1
   :widths: 24 16 60

   * - Release
     - Version
     - Source
   * - 1.0
     - 0x01
     - A constant of the register decode
   * - 1.1
     - 0x02
     - Tie cells, metal-programmable
   * - 1.2, a metal-only change of 1.1
     - 0x03
     - The same tie cells, bit 0 rewired from its low to its high cell
   * - 1.3, an all-layer layout of the 1.2 function with lower power
     - 0x04
     - The same tie cells, placed anew with the layout
   * - 1.4, an all-layer layout of the 1.3 function at 1.2 GHz
     - 0x05
     - The same tie cells, placed anew with the layout

Each version bit has a high and a low tie cell beside the APB registers
(``u_apb.u_version.g_bit[N].u_high`` and ``u_low``), and only the cell of the
bit's value drives the bit's net. A metal-only revision sets another value by
moving the net of each bit that changes from its cell's output to the other
cell's output, which changes wires and vias alone. Both cells of every bit are
kept through synthesis and layout and are placed in every release.

The reset geometry is a 4 x 4 x 4 x 4 lattice that fills the 256-site window.
Reads of GEOMETRY and LINK_SCALE return the last accepted write, not the active
configuration.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Meaning
   * - idle
     - No site is accepted and the output stage is empty
   * - bad_beat
     - A beat has been discarded since the last ``clk`` reset (sticky)
   * - copy_pending
     - Set by an accepted write to GEOMETRY or LINK_SCALE, cleared when a
       copy that began after that write has landed in the ``clk`` domain, at
       most 16 ``pclk`` cycles after the access phase of the write
   * - sites_done
     - Sites whose twelfth result has left the result port, modulo 65,536

The fields idle, bad_beat and sites_done are copied from the ``clk`` domain
by the configuration handshake and are at most 12 ``pclk`` cycles old when the
read completes. A ``clk`` reset reaches them like any other change, as idle 1,
bad_beat 0 and sites_done 0.

A transfer is refused with ``apb_pslverr`` high, ``apb_prdata`` 0 and no
effect in these cases:

- a read or write whose byte offset ``apb_paddr[1:0]`` is not 00, at any
  offset (from release 1.2),
- a write to ID or STATUS,
- a write to GEOMETRY whose four fields sum to more than 8,
- a read or write of any offset other than the four above.

Resets
------

Each reset is sampled by a synchronizer of three stages on its own clock, and
the clock must run during the reset. The synchronized reset clears the domain
synchronously. No port accepts a transfer while the logic behind it is in
reset. Fill beats transferred after ``rst_n`` falls at the port but before
``fill_ready`` falls are lost with the rest of the ``clk`` state, though a
VECTOR or LINK beat among them may still write its entry or its elements.

.. list-table::
   :header-rows: 1
   :widths: 11 14 19 30 26

   * - Reset
     - Minimum length
     - Clocks that must run
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 4 ``clk`` cycles
     - ``clk`` during the reset, ``pclk`` after it until ``fill_ready`` rises
     - Accepted sites, results in the output stage, link buffer states (both
       FREE, with no beats counted), bad_beat, sites_done, the shadow copy and
       the active configuration, both reloaded as described below
     - Window and link buffer contents, the APB registers, the ``pclk``
       domain
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - ``pclk``
     - APB registers (reset values), copy_pending, the ``pclk`` side of the
       configuration handshake
     - The whole ``clk`` domain, including the active configuration
   * - Both
     - Low together at the ports for at least a moment, in any order, each
       for its own minimum
     - Both
     - Both of the above
     - Window and link buffer contents

Resets that are never low together at the ports act as if each were alone.
Because the APB registers power up with random contents, the reset
configuration is active after power-up without a SWEEP only if ``presetn``
overlapped ``rst_n``.

An entry named by a VECTOR beat that has not been written when ``rst_n`` falls
at the port (one that waits for a bank or for a neighbor's site, a beat behind
it, or one taken in the last cycles before) holds either its old or its new
vector, and the other entries are unchanged. A configuration copy that either
reset interrupts lands whole or not at all.

After ``rst_n`` ends, ``fill_ready`` stays low until a fresh copy of the APB
registers has landed in the ``clk`` domain, which takes at most 20 ``pclk``
cycles while ``pclk`` runs. When ``presetn`` overlapped ``rst_n``, the copy is
taken after ``presetn`` has ended too, the 20 cycles count from the end of the
later reset, and the copy holds the reset values or what was written after
``presetn`` ended. The copy becomes the active configuration, as a SWEEP would
load it. The first site after a ``clk`` reset, alone or with ``presetn``,
therefore uses the GEOMETRY and LINK_SCALE that the registers read, without a
SWEEP. ``res_valid`` is low during the reset, and the APB slave keeps working.

The ``clk`` domain keeps running during ``presetn``. ``apb_pready`` falls at
the third rising ``pclk`` edge after ``presetn`` falls at the port and rises at
the fourth after it rises (an edge later when ``presetn`` changes close to an
edge). An access phase in that time completes at the first edge with
``apb_pready`` high, and every other access has zero wait states. STATUS reads
0 for at most 12 ``pclk`` cycles after ``presetn`` ends, and the shadow copy
holds the reset values, or what was written since, from 12 ``pclk`` cycles
after it ends. A SWEEP before then may load an older copy, and a write that
``presetn`` reaches before its copy has landed is lost. After ``presetn``
alone, the active configuration changes only at the next SWEEP.

Test mode
---------

With ``test_mode`` at 1 the scan clocks drive all registers, clock gates and
macros, in four groups, and ``rst_n`` and ``presetn`` act directly as the
synchronous resets of their domains. With ``test_mode`` at 0, ``scan_out`` is
0 and ``scan_en`` must be 0. The 24 chains are numbered so that chain c
belongs to group c / 6 and shifts on ``scan_clk`` of that group, and no chain
leaves its group. While ``scan_en`` is 1 the memories are neither clocked nor
written.

A pattern runs as follows.

#. Shift. ``scan_en`` is 1 and all four scan clocks run at 100 MHz with their
   rising edges 2.5 ns apart: ``scan_clk0`` at 0 ns, ``scan_clk1`` at 2.5 ns,
   ``scan_clk2`` at 5.0 ns and ``scan_clk3`` at 7.5 ns of each 10 ns cycle.
#. Dead cycle. No scan clock pulses, and ``scan_en`` falls.
#. Capture. In each capture cycle exactly one group's scan clock pulses, and
   the other three stay low. The pulsing clock has its rising edge at 0 ns of
   the cycle.
#. Dead cycle. No scan clock pulses, and ``scan_en`` rises.
#. Shift, unloading the captured values while the next pattern loads.

``scan_en`` changes only in a dead cycle, because a change in a shift cycle
falls among the staggered edges. Pulsing one group per capture cycle keeps the
registers of the other groups still, so no path between two groups launches
and captures in the same cycle, and capture hold does not depend on the skew
between the four scan clock ports.
