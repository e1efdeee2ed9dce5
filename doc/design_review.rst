Design review
=============

The plan was reviewed independently before design work, and a second time once
the first review's fixes were in. Rows R1 to R14 come from the first review.
Rows S1 to S3 come from the second, and their fixes changed the alignment
reference and the capture protocol. Severity is high where a requirement could
not be met or results would be wrong as planned, and medium where the design
fails unless its designers notice. Bench runs are named as in the
specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A group started before the previous group's results reached the output
       FIFO. With LANES 4, a depth of 8 and ``res_ready`` low from cycle 0,
       group 2 starts at cycle 288 and pushes 4 results into a full FIFO near
       cycle 438.
     - medium
     - Output credits: LANES entries are reserved when a group starts and one
       is freed per result sent.
     - stalls
   * - R2
     - A largest sum of 0x7FFF8 rounds to 32,768, which wraps to -32,768.
       Exponent overflow and underflow were clamped without adjusting the
       mantissas, 1,024 times too large or 4,096 times too small.
     - medium
     - A rounding carry shifts all six once more and raises the exponent.
       Overflow saturates, and underflow shifts the mantissas right first.
     - cases
   * - R3
     - Negating an imaginary part of -32,768 gives -32,768 again, so a
       backward link was multiplied unconjugated.
     - medium
     - Elements are broadcast unchanged with a conjugate flag, and the
       complex sum forms ac + bd and bc - ad exactly in 33 bits.
     - cases
   * - R4
     - A neighbor rewritten during its site with a larger exponent gave a
       negative shift, clamped to 0, so the term was 8 or 16 times too small.
       With an extent of 4, +3 and -1 read one entry twice, and a write between
       the reads mixed old and new data.
     - high
     - Writes to any neighbor of an accepted site wait until the site ends, and
       the reference is taken from the site's sixteen neighbors, so the
       shift is never negative and both reads agree.
     - neighbors
   * - R5
     - Sweep start, geometry and scales came over APB, unordered with the fill
       stream. A scale write landing mid-site misaligned the long links of the
       remaining groups.
     - medium
     - SWEEP is a fill beat that waits for the accepted sites and then loads
       the configuration in fill order.
     - sweeps
   * - R6
     - 36 LINK beats back to back bring 72 words in 36 cycles into a
       single-port 64-bit macro, and half of the words are lost.
     - medium
     - A LINK beat is written in two cycles, with ``fill_ready`` low in the
       second.
     - backpressure
   * - R7
     - Loading on the first element of a group cleared accumulator 0 only, so
       accumulators 1 and 2 added onto the previous group.
     - medium
     - Accumulator i loads at element (i, 0) of link 0 of every group.
     - workload
   * - R8
     - ``scan_en`` changing 5 ns into the last shift cycle falls among the
       edges at 5.0 and 7.5 ns, and group 3 captures functional data instead
       of its last scan bit.
     - medium
     - ``scan_en`` changes only in a dead cycle, one before and one after each
       capture.
     - Scan chain simulation with load, capture and unload in the sign-off run
   * - R9
     - Asynchronous reset assertion reached the port handshakes, either inside
       the router's hold window or while the logic was still in reset.
     - medium
     - Two-stage synchronizers without asynchronous clear drive synchronous
       resets and gate the handshakes on timed paths.
     - reset_clk, reset_pclk, reset_both, and the sign-off run's timing of
       ``rst_n`` and ``presetn``
   * - R10
     - After ``rst_n`` alone the ``clk`` copy of the configuration returned to
       its reset values and nothing requested a new copy.
     - medium
     - The configuration is copied again unasked, and ``fill_ready`` stays low
       until the copy has landed.
     - reset_clk
   * - R11
     - The macro Liberty counts 2.69 pJ per clock and 0.13 mW of leakage. Clocked
       every cycle, the fourteen macros would be judged at about 47 mW instead
       of about 7.5 mW, and a bank row would exceed the drop limit.
     - high
     - Each wrapper gates the macro clock with its chip enable and holds it off
       in shift. The added macro power is the requirement's figure less the
       Liberty's share.
     - Power and IR checks of the sign-off run, functional and shift
   * - R12
     - The locked cell limit of 106,000 would pass a netlist three times the
       intended size.
     - medium
     - Not adopted. The limit is a ceiling at twice the estimate against the
       spread of synthesis settings. The size target is the placed-instance
       count near 53,000, set through LANES.
     - Placed-instance count in the sign-off run
   * - R13
     - Rows under 14 um beside a macro get no taps, so channel cells lie up to
       84 um from a tap against the 30 um rule.
     - medium
     - The floorplan script places a tap in every channel row segment.
     - Floorplan check and the early sign-off check
   * - R14
     - The drop limit was applied to the whole run's average power. About
       3,100 loading cycles at 40% of peak before 6,912 computing cycles give
       0.81 of peak, so 2.4% there allows 3.7% at 1.25 times peak.
     - medium
     - Each power run marks its steady phase, and the power window is set to
       it.
     - workload, shift, and the power window of the sign-off run
   * - S1
     - A sweep start cleared the running maximum but left the old vectors in
       the window. A neighbor still holding a vector of the previous sweep had
       an exponent above the new reference, and its shift went negative.
     - high
     - The reference is the largest e + s over the site's own sixteen
       neighbors, and no running maximum is kept.
     - sweeps, neighbors, cases (stale_window)
   * - S2
     - With a running maximum per RHS, one large exponent written earlier in a
       sweep raised the reference of every later site, and sites with small
       vectors lost all their bits to shifts of up to 63.
     - high
     - As S1. The reference depends on the site's neighbors only.
     - cases (point_source), workload
   * - S3
     - Capture hold between groups depended on the four separately delivered
       scan clocks matching within 8 ps at the ports, which the chip does not
       guarantee.
     - medium
     - The test protocol pulses exactly one group's scan clock in each capture
       cycle.
     - Scan chain simulation on the placed and final netlists: load, capture of
       one group at a time, unload

The first review also worked through and found sound the bank rotation at LANES 3,
4 and 6, fill writes meeting bank reads, the link word packing and transposed
order, the sign of backward hops, the 48-bit headroom, the macro areas, the
equivalence of 2.4% at peak with 3% at 1.25 times peak, 1,728 / LANES cycles
across group and site boundaries, and a bank read path of about 550 ps.
