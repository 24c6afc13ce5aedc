R19: clock tree with lower insertion delay
==========================================

Release 1.0 (R12, R17) clocks its registers 6.512 ns after the ``clk`` pin at ss on average
(3.586 at tt, 2.365 at ff), 18 cells deep, and its clock network takes 38.1 mW of the workload's
231.1 mW. The aim was a mean of at most 4.5 ns at ss with less clock power and no higher total
power, every other target kept, and the RTL, outline, pins, macros and grid unchanged. Two
attempts were laid out and signed off in part. Each tree idea was judged first at the tree stage,
on the placement of the base, from the clock arrivals that the stage writes (late at ss, on
placement estimates).

Tree stage trials
-----------------

All on the same placement. "Mean" is the estimate of the tree stage at ss, which read 0.10 ns
(1.0), 0.27 ns (attempt 1) and 0.32 ns (attempt 2) below sign-off on the routed layout.

=========================================================  ========  =======  ========  =============
tree                                                       mean      depth    tree      gate copies
                                                           (ns)      (cells)  buffers
=========================================================  ========  =======  ========  =============
release 1.0: repeaters 350 um apart                        6.412     17-22    5,726     0
repeaters up to 1000 um apart                              5.287     11-15    5,312     0
repeaters up to 2000 um apart                              5.231     11-13    5,306     0
1000 um, gates copied by the tree builder                  4.708     11-13    1,466     2,808
same, 700 um                                               5.203     12-16    1,642     yes
same, leaf clusters of 16 / 32 sinks                       5.348 /   13-15 /  1,512 /   yes
                                                           5.005     11-14    1,376
same, clock buffers 8 and 16 only                          5.166     13-15    1,330     yes
same, without timing                                       6.430     14-18    1,862     yes
same, non-default rule on every level                      4.662     11-13    1,466     2,808
1000 um, a skew limit of 0.25 ns                           5.688     13-19    2,806     yes
1000 um, lane gates copied by us, 4 / 8 / 40 a lane        5.959 /   12-16    5,319 to  20 to 315
                                                           5.342 /            5,683
                                                           5.703
1000 um, copies of the lane gates only                     5.317     12-15    5,624     3
=========================================================  ========  =======  ========  =============

Repeater spacing alone took 1.1 ns off: a clkbuf_16 driving 700 to 900 um of met3 or met4 costs
0.5 ns at ss, against 0.35 ns for each of two 350 um hops. The tree builder's copies of the
register-group gates took another 0.6 ns, since each copy stands beside its registers and the
tree under the lane gate then ends at the copies. Copies of the lane gates alone, ours or the
builder's, gave nothing: the trunk to the copies grew as deep as the tree they replaced.

Attempt 1
---------

Commit ``d4744f4``: repeaters up to 1000 um apart, the builder's gate copies, and the wide, spaced
rule on every clock level above the registers. The routed layout (DEF ``acdf4af3...``) had, from
sign-off's ``slack``, ``clocks``, ``power``, ``electrical``, ``parasitics``, ``equiv``, ``rtl``,
``structure`` and ``crossings`` checks:

* mean register clock arrival 4.928 / 2.736 / 1.812 ns at ss / tt / ff (``make
  clock-breakdown`` with the new SPEF files: 4.929 / 2.736 / 1.812);
* clock network power 48.1 mW, total 241.3 mW: the 2,808 gate copies took 15.5 mW against
  5.8 mW for the 1,666 gates of 1.0, while the clock buffers stayed at 33.2 mW (32.7 mW in 1.0)
  with half as many;
* setup at ss -0.023 ns on the enable of lane 0's gate (from ``u_banks.p1_en_q[1]``), the gate
  standing 2.6 ns into the tree and its enable's register 5.3 ns;
* ``equiv``, ``rtl``, ``structure``, ``crossings``, ``electrical`` and ``clocks`` passed: the
  copied gates keep both proofs;
* the ECO stage ended at -0.424 ns on the data pins, the output data registers being up to
  0.32 ns after the mean.

Attempt 1 missed the power targets by 10 mW, and no setting of the builder keeps its copies and
drops their power, so attempt 2 leaves the gates as synthesis made them.

Attempt 2
---------

Commit ``2de6b34`` and the fixes after it:

* repeaters up to 1000 um apart, no gate copies, the kit's default rule;
* the stream input registers held at release 1.0's offset from the mean (+0.046 ns at the tree
  stage) or later: each leaf net that clocks such registers earlier gets a ``clkbuf_4`` ahead of
  them (seven buffers; the registers then stand +0.18 to +0.23 ns after the mean at the tree
  stage);
* the setup repairs of the tree and route stages keep a setup margin, which the routed repair had
  not won back on crowded wires.

Sign-off's checks on the layouts of this attempt, in order:

======================================  ===================  ==============  ====================
change                                  setup ss / hold ff   electrical      ECO stage (flow WNS)
======================================  ===================  ==============  ====================
``2de6b34``                             +0.049 / +0.086      1 pin: 0.758    -0.335 ns
                                                             ns of slew on
                                                             a reset stage
                                                             data pin
long nets cut at 1000 um (``0d4604f``)  -0.007 / n/a         3 pins, up to   +0.058 ns
                                                             1.396 ns
a tie cell for each constant load,      -0.025 (lane 0       pass            n/a
margin 0.15 ns (``71caeb6``)            gate from its reset
                                        stage)
rounds for any gain (``24bef2c``)       +0.014 / +0.030      pass            -0.141 ns (the same
                                                                              gate)
======================================  ===================  ==============  ====================

The slew misses were on nets driven by the synthesized design's two tie cells, which the repairs
had buffered across the die to the reset stages' data pins. The router's timer gives a constant
net no slew, so no margin found them (``tools/README.rst``). The place stage now gives every
constant load its own tie cell.

The lane gate of lane 0 stands at the west end of its lane, 2.6 ns into the tree, and its enable
reads the lane reset, whose stage flop stands 5.9 ns into the tree at the east edge of the lane.
The reset reached the enable at the end of a branch of the reset's buffer tree, through fifteen
buffers. The ECO stage added a limit buffer on that branch and lost 0.25 ns there. The tree stage
now gives each lane gate's enable pin a buffer of its own from the root of the lane reset.
With that change (``aae4763``) the base layout met setup at every corner in sign-off's ``slack``
check, but ``electrical`` failed on the slew at one macro clock pin
(``g_lane[3].u_lane.u_banks.g_bank[1].u_bank.u_macro/clk1``, 0.777 ns against 0.75), and the ECO
stage ended at -1.056 ns on the two-cycle paths from the truncation register to the data pins.
Cutting the long truncation nets at 1000 um on global routes had strung them into chains of over
twenty small buffers (11 ns from the register to the patches).

Figures
-------

Sign-off's figures on the routed base layouts, from the partial runs named above:

==================================  =============  =============  =============  =============
figure                              release 1.0    attempt 1      attempt 2      attempt 2
                                    (R17)          (``d4744f4``)  (``2de6b34``)  (``24bef2c``)
==================================  =============  =============  =============  =============
mean register clock arrival, ss     6.512 ns       4.928 ns       5.611 ns       5.909 ns
tt / ff                             3.586 / 2.365  2.736 / 1.812  3.108 / 2.035  3.272 / 2.132
clock network power                 38.1 mW        48.1 mW        36.0 mW        36.1 mW
workload power                      231.1 mW       241.3 mW       228.9 mW       229.1 mW
setup at ss                         +0.069 ns      -0.023 ns      +0.049 ns      +0.014 ns
hold at ff                          +0.095 ns      +0.040 ns      +0.086 ns      +0.030 ns
electrical                          pass           pass           1 pin over     pass
ECO stage, flow WNS                 +0.120 ns      -0.424 ns      -0.335 ns      -0.141 ns
==================================  =============  =============  =============  =============

The later layout of attempt 2 reads 0.3 ns later than the first: the routed repair's rounds for
any gain also move the clocks of late registers, and its skew rose from 0.94 to 1.04 ns.

Global routing at the list-bank mouths, usage against capacity on met2 / met4 (tiles over
capacity), before and after:

===========  ===================  ===================
mouth        release 1.0          attempt 2 (2de6b34)
===========  ===================  ===================
1            120% (798) / 108%    125% (798) / 109%
             (735)                (788)
2            92% (17) / 72% (9)   92% (13) / 72% (6)
3            114% (740) / 105%    110% (726) / 104%
             (417)                (300)
4            99% (72) / 83% (3)   99% (100) / 86% (4)
===========  ===================  ===================

Outcome
-------

Neither attempt reached 4.5 ns. The builder's gate copies reach 4.93 ns at the cost of 10 mW,
over the power target, and without them its trees stay 11 to 15 cells deep (5.6 ns at best).
Attempt 2 met the power targets and lowered the mean by 0.6 to 0.9 ns, but each of its layouts
missed one check of the specification in one revision, and each mend moved the next miss. A
third attempt was not started, for want of time before the release run. The release is therefore
1.0.1: release 1.0's clock stage and settings (``3fd830d``), whose base layout rebuilds to R17's
final DEF (``e6c1b69c...``), with the review work of R18. What would be tried next:

* hold the tie-cell and lane-reset fixes of attempt 2, which are independent of the tree, and
  cut only the truncation nets of the ECO with strong repeaters rather than by wire length;
* keep the routed repair's plain rounds, which left the register clocks where the tree put them;
* buffer the macro clock pins from a stronger driver where the shallower tree leaves their feed
  nets long.

Attempt 2's stage scripts are not in the release. Its commits (``2de6b34`` to ``aae4763``) hold them.
