Design review
=============

The plan was reviewed before design work by reading it against the requirements, working concrete cases
through it and recomputing its budgets. A second reading added the cases R-1 to R-5. Each row gives the
failing case, its severity, the fix now in the specification, and the test or run that covers it. A row
whose cover is not yet run says so. Every bench run named below passes on the RTL and in the gate
simulation of the whole sign-off runs R05, R07, R09 and R12.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 32-word segment FIFO holds the serial stream until all but 32 words of a 64-word segment
       have entered, so only about two lanes decode at once and the rate falls to about 40%.
     - high
     - 64-word design segments and a 64-word FIFO in each lane. Longer segments stay legal at a
       lower rate.
     - bench runs ``test=workload`` (93.7%) and ``test=long`` (segments of over 64 words), pass
   * - DR-2
     - Eight output credits are fewer than the 9 to 13 cycle issue loop from the westmost lane, so a
       block from lane 0 has gaps while ``m_axis_tready`` is high.
     - medium
     - A 16-beat output FIFO, at least the counted loop plus one (merger section of the plan).
     - bench assertion that beats of a block are consecutive while ``m_axis_tready`` is high, in
       every run, with blocks from lane 0
   * - DR-3
     - Children of a split set first tested one plane late decode a coefficient of 4 as 2, and a model
       with the same order agrees with the wrong result.
     - high
     - Split sets have their children tested at once in the same plane, depth first. The model checks
       the full-bitplane round trip.
     - ``model/test_model.py`` round trip over every ``L``, seen to fail on the late order; bench
       run ``test=single_root``, pass
   * - DR-4
     - A split appends four sets through the list bank's single write port, so busy blocks lose about
       192 cycles.
     - medium
     - The four sibling sets of a split are one ``GROUP`` entry with a mask.
     - ``model/test_model.py`` counts list writes against decisions; workload rate
   * - DR-5
     - Operands read three cycles ahead miss a write still in flight, as with a five-level block whose
       single root is revisited two cycles later.
     - high
     - A three-cycle hazard window for coefficient and list reads, closed by forwarding after the
       capture register.
     - bench run ``test=single_root`` (five levels, one root, every plane) and random five-level blocks
   * - DR-6
     - After reset the banks hold old data, so the first block refines magnitudes that should be zero.
     - high
     - Each lane clears both banks after reset before it counts as free.
     - bench run ``test=reset`` (reset in mid-block, then a block in each bank); gate simulation from
       all ones and random starts (sign-off ``gatesim``)
   * - DR-7
     - A configuration that enables no existing lane stops the stream for good with no flag.
     - medium
     - Such a configuration is rejected with flag 1 and the old enables stay.
     - bench run ``test=errors``, pass. With five lanes every enable bit names a lane, so only
       the all-zero mask is tested
   * - DR-8
     - Truncation that gates the shared port-0 write enable also stops the clear of the other bank.
     - medium
     - Separate registered decode and clear write enables beside each macro.
     - ECO bench case ``eco_clear`` in run ``test=truncation``: one lane at a time, so each
       truncated decode starts while the other bank clears; a planted fault that drops clear
       writes under truncation fails it (``doc/eco.rst``)
   * - DR-9
     - Rotated banks have their met4 ring strips parallel to the met5 straps, so most would keep an
       unconnected vccd1.
     - high
     - Strap pitch and bank rows chosen together so that straps land on the ring strips.
     - sign-off ``grid`` and ``macros`` pass in R05; the floorplan stage fails when a strap misses
       a ring strip
   * - DR-10
     - The decoder loop in series is 9.0 to 9.5 ns at ss against about 8.6 ns.
     - high
     - Next-decision candidates registered with their LPS ranges and shifts, so the loop is a select,
       one addition, the shift and the write-back mux.
     - R12: the loop from ``offset_q`` and ``cur_lps_q`` back to ``range_q`` has +0.95 ns of slack
       at ss on the signed-off layout (+0.295 ns in R09, +0.859 ns in R07); the worst register path
       of the block is elsewhere
   * - DR-11
     - A lane needs about 255,000 um2 at 55%, and its band slice holds only about 120,000 um2.
     - medium
     - A lane's region is its band slice plus its gaps, with cell and track budgets.
     - R08: the block routes from the 55% start; R12: region utilization 59.9 to 70.9% after
       placement and the channel usage map of the final database
   * - R-1
     - After truncation, or with a damaged segment, a lane needs more or fewer words than its segment
       has, and can wait for words that never come.
     - high
     - The decoder reads zeros after the segment's last word, and the lane drops leftover words through
       the last word. Passes end after a bounded count of nodes and coefficients whatever the
       decisions are, and neither case raises a flag.
     - bench runs ``test=short_payload`` and ``test=long_payload``
   * - R-2
     - Beats of two blocks meet in a gather stage when the drain moves to a lane further east.
     - high
     - The merger delays the first issue of a block until the previous block's last beat has passed the
       new lane's stage.
     - bench run ``test=lane_pairs`` (every ordered pair back to back) and the gather-stage assertion
   * - R-3
     - Port budgets counted from an ideal clock hide the clock's insertion delay at
       ``s_axis_tready``.
     - medium
     - Budgets count from the mean clock arrival at the registers, as the limits require. The
       integration notes give the measured insertion delay of the port registers, which the chip's tree
       must match at the storage controller.
     - R12: port registers within 0.13 ns of the mean arrival at ss in ``func`` (0.17 ns in R09,
       2.40 ns in R05); the mean arrivals are in the integration notes
   * - R-4
     - A segment, or a rejected configuration, as the first packet after reset stops the stream when
       the enables reset to zero.
     - medium
     - Enables reset to every existing lane, ``L`` to 5 and ``P`` to 15.
     - bench run ``test=first_packet``
   * - R-5
     - A truncation field with no value for "no truncation" drops plane 0 of archived scenes.
     - medium
     - The field counts the low planes dropped, 0 means none, and senders write 0 in the base
       revision.
     - interface document; ECO bench case ``eco_field`` (the field at 0 and at 1) in run
       ``test=truncation``, and the model's tests of T = 0 and T = 1
