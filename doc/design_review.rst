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
       placement; R25: the channel usage map of release 1.2's final base database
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

Clock tree plan
---------------

The plan for a clock with lower insertion delay and clock power (R19) was read against release
1.0's figures, and the plan of the third attempt (R21) against attempt 2's misses. Each hazard
found there has its cover below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CT-1
     - The stream-input slack (+0.069 ns in 1.0) moves one for one with the skid registers'
       arrival against the mean, and a lower mean gains only about 0.1 ns of on-chip variation
       there. R10 lost 35 input paths with the stream registers 1.1 ns early.
     - high
     - Each interface's port-register offset from the mean is a figure of the tree stage
       (``flow/clock_report.py``). Stream input registers earlier than 1.0's offset get a buffer
       ahead of them on their leaf net. Input hold at ff is reported at the tree stage.
     - R19, every attempt: tree stage report and sign-off ``slack`` on ``s_axis`` paths at ss
       and ff; R20 and R22 for the released layouts (stream input setup +0.221 ns in 1.1)
   * - CT-2
     - Hold at ff (+0.095 ns) and removal (+0.083 ns) rest on every sink sitting 18 cells down,
       while one leaf buffer costs 0.107 ns there.
     - high
     - The tree stage reports the window of every register at ff, and routes only with hold and
       removal at ff met with the hold margin of the repairs.
     - R19: register window at ff 0.21 ns at the tree stage; sign-off hold and removal at ff
       in R19, R20 and R22 (hold +0.068 ns, removal +0.091 ns at ff in 1.1)
   * - CT-3
     - The ECO stage stops unless the configuration register has two clock leaves, and its
       closure rested on base margins that a new tree moves.
     - high
     - The new flops go in turn onto whatever leaves exist. The ECO stage and its ``frozen`` and
       ``slack`` checks run on every attempt that is routed.
     - R19: ECO stage on attempts 1 and 2 (it found the data pin and lane gate misses); R20 and
       R21 and R22
   * - CT-4
     - The ``record`` check holds the main figures within 2% of ``runs/signoff.csv``, and a
       release run cannot record, while the targets move those figures.
     - high
     - A whole ``--record`` run of both configurations on a clean build of a candidate commit,
       then the record commit, which changes no layout, is the release commit.
     - R20 for 1.0.1; R22 for 1.1 (record on a clean build of ``98d2cb6``, record commit
       ``41389cd``, release from a clean clone of it)
   * - CT-5
     - The 1.0 commit no longer passes the lock check.
     - medium
     - If 1.1 misses a target that 1.0 met, the fallback is 1.0.1: the newest commit with the
       review work and 1.0's clock stage and settings.
     - R22: release 1.1 meets every target of the specification that 1.0 met
   * - CT-6
     - A lane gate placed early in the tree shortens its enable path by as much: attempt 1 missed
       by 0.023 ns with 2.7 ns between the enable register and the gate. The lanes fed from the
       root put the gates near 1.1 to 2.0 ns and their registers near 4 ns.
     - high
     - The tree stage lists every lane gate's enable slack at ss with the gate's and the launch
       register's clock arrivals. The enable reads a copy of the lane reset's OR gate, and the
       setup repairs keep a 0.15 ns margin.
     - R21: enable slacks at the tree stage of each candidate (+0.86 to +1.26 ns in B) and
       sign-off ``slack`` on the routed candidates; R22
   * - CT-7
     - Power before routing: the tree stage reports none, and the caps leave about 2 mW over
       attempt 2 (the base at or under about 231.09 mW, since the ECO adds 0.104 mW).
     - high
     - Each candidate's clock and workload power are read at tt with sign-off's power engine and
       the workload's activity on the tree stage's database before routing, and again by
       sign-off's ``power`` on the routed layout.
     - R21: estimates and sign-off ``power`` of each routed candidate; R22
   * - CT-8
     - Port budgets count from the register nearest the mean. Stream input registers earlier than
       1.0.1's offset lose input slack one for one, and output registers later than it lose the
       ECO's data-pin slack one for one. The flow picks that register as it reads the constraints,
       before any wire estimate, and with lanes fed over long wires it picked one 1 ns from the
       mean.
     - high
     - The stream input registers keep their delay buffers, and the port registers' offsets are
       figures of the tree stage. Hold and removal are checked at ss, tt and ff in both modes, and
       clock pin slew at tt, by sign-off's own timing. Reading the wires first mended the pick in
       candidates E and F. It is not in the released flow, whose ECO stage passed without it,
       and is listed as a weak spot.
     - R21: stream input setup at ss (-0.60 ns in candidate C), the ECO stage's data pins
       (-0.89 ns in D), sign-off ``slack`` and ``clocks`` on B; R22
   * - CT-9
     - Attempt 2 met each miss and lost another.
     - high
     - A candidate is routed only when the tree stage's mean, setup at ss, the lane gate enables
       and the estimated power pass, and its ECO stage runs before any whole sign-off or record.
     - R21: the candidates' tree stage, routed sub-runs of sign-off and ECO stage
   * - CT-10
     - The ECO revision rests on the base's tree, so a new base can break its closure.
     - high
     - The ECO is rebuilt on the new base by the same stage: ``frozen`` against the new base, new
       flops on existing leaves, the proof against the patched RTL.
     - R22: ``frozen``, ``equiv`` and ``slack`` of the ECO revision
   * - SP-1
     - Routing a few nets on a routed database moves other wires and clock trunks, and fixed
       wires or ``dont_touch`` do not stop the router.
     - high
     - The metal stage routes the changed nets in a scratch session in which every other routed
       net is held as special wiring, and splices only their wires into the base's DEF. The two
       DEFs are compared net by net, and only the changed nets may differ.
     - R23: ``make metal`` (the comparison lists exactly the 30 changed nets on x4), the check cases
       ``metal/compare_rerouted`` (one other net rerouted, fails) and ``metal/compare_moved``,
       ``make metal-xor`` and sign-off ``frozen`` of the metal revision
   * - SP-2
     - A ``dont_touch`` spare flop stops the tree builder, and a spare flop's scan link may need a
       hold buffer.
     - medium
     - Spare flops keep their clock pins open through the tree build and are hung on an existing
       lane or ungated leaf after it, if the leaf's clock pins stay within 0.21 ns, then held.
       Hold repair may buffer the net into a spare flop's scan input, which is not held.
     - R23: tree stage logs of the trials, sign-off ``clocks`` (register clock pins 141.9 ps at
       tt on x9, 156.6 ps on x4 before the leaf limit) and ``slack`` hold at ff
   * - SP-3
     - Islands sized from the truncation ECO's first estimate (about 100 gates) would be too small
       by five times (514 cells in R22).
     - medium
     - The islands are sized from where the 514 cells landed, with a margin of 1.3 to 1.5, and
       the plan states which part of such a change the islands could hold in metal.
     - ``doc/plan.rst`` (Spare cells), R23: island report of the base
   * - SP-4
     - A structural diff of two flat syntheses flags nearly every gate and net, so it gives no
       patch that fits an island.
     - high
     - The registers whose next state changes come from an equivalence run of the base and
       patched syntheses. The patch is written at their D pins from register outputs and the
       base's D pin nets, mapped onto one island, and proved by ``equiv`` and ``rtl``.
     - R23: ``make metal-registers`` (two registers), ``make metal-planted-test`` (stops with a
       plain message), sign-off ``equiv`` and ``rtl`` of the metal revision
   * - SP-5
     - The spares' power allowance must be measured before routing, not read off the result.
     - high
     - ``make spare-cost`` runs the tree stage again on the same placement without the spares and
       weighs both with sign-off's power engine and the workload's activity. The allowance is
       fixed from that figure, and sign-off ``power`` of each routed layout is held to 1.1's
       figures plus the allowance.
     - R23: spare cost of the candidate's flow, sign-off ``power`` of base 1.2 and the ECO
       revision
   * - SP-6
     - Tree repeaters bridged for the registers outside the lanes, or dropped with the lane feeds,
       can leave one driver with a long net (1.05 ns of clock slew at sign-off).
     - medium
     - A bridge is undone when any load of the net above it exceeds 0.45 ns on the estimates. A
       lane feed whose gate clock pin exceeds 0.35 ns gets one repeater more.
     - R23: tree stage log, sign-off ``electrical`` of base 1.2
   * - SP-7
     - The flow picks the port budgets' reference register on placement estimates, also on a
       routed database, where it lay 0.36 ns before the extracted mean.
     - medium
     - Wires are estimated before the constraints are read in every stage, and the ECO stage
       extracts the routed base first.
     - R23: ECO stage log, sign-off ``slack`` of the ECO revision
   * - SP-8
     - An open spare pin can be shut in by the base's wiring, and a spare is then of no use in
       metal.
     - medium
     - ``make spare-access`` routes a net to every spare pin on the routed base with its wires
       held. Keeping the base's wiring off the open pins was tried as met1 blockages 0.1 um
       around each open spare pin during the base's detailed routing: on two trees (x10, x12)
       the router then ended with 7,104 and 8,427 violations, where x12's tree without them
       routed clean. It is not in the flow. A metal change whose spare is shut in must take
       another of its kind in the island.
     - R23: 16 of 3,652 pins without access on x9b, trials x10 and x12; R24: 15 on the
       release layout, open
   * - SP-9
     - A spare XOR with both inputs on one tie net got two contacts of that net 0.17 um apart,
       where ct.2 asks 0.19; the router does not space cuts of one net.
     - medium
     - Input B of each spare XOR is tied high in the final stage, and only the tie nets are
       routed again, so that the tree and the routed repairs stay as they were.
     - R23: sign-off ``routing`` and ``drc`` on x9b (two markers) and on x13; R24 record
   * - SP-10
     - Spare flops with open clock pins leave the placed DEF with 84 unclocked registers and 168
       scan inputs untimed, and the early sign-off run fails ``constrained``.
     - medium
     - The placed DEF has the spare flops on the clock port's net; the stage's database keeps
       them open for the tree builder. Connected in the database and taken off before the tree
       was built, they changed the tree builder's result on the same placement (x10, x11).
     - R23: ``make early`` (``constrained`` 19 of 19) on x10 and x13; CI step ``early``
   * - SP-11
     - The truncation ECO, routed first and repaired on routed wires only, does not close on a
       base whose west end holds spare islands.
     - high
     - The ECO stage repairs limits and setup on global routes before detailed routing, with base
       cells held, legalizes the truncation flops without padding and hangs each on the nearest
       configuration leaf.
     - R23: ECO stage logs of x9b (-0.228 ns), e2 (+0.246 ns) and e3, R24's whole ECO run; sign-off ``slack``, ``clocks``,
       ``power``, ``electrical`` and ``frozen`` of the ECO revision on e2
