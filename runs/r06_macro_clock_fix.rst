R06: macro clocks on their own lane's gated clock
=================================================

Cause
-----

R05 failed ``equiv`` on all 30 macro clock pins. The clock-tree stage took the pins off the tree
and hung each on a buffer fed from the nearest ungated leaf of ``clk``, while the RTL clocks each
lane's macros from the lane's gated clock. The project's own equivalence found the same
difference.

Fix
---

The stage now records each macro clock pin's own net before the tree is built and feeds the pin's
buffer from the nearest register leaf below that net, which is the lane's gated clock. The layout
was rebuilt from synthesis with ``make gds`` at commit ``81e783d``.

Results
-------

``make equivalence`` on this layout: the synthesized netlist is EQUIVALENT to the RTL (mode replace,
``scan_en`` held at 0), and the routed netlist is EQUIVALENT to the synthesized one, register by
register. The layout job runs with the equivalence tool's control rule off, since the rule refuses the scan
links that synthesis lacks (``tools/tools.mk``).

The flow's own figures, on extracted wires at both corners, against the layout of R05:

============================  ======================  ======================
figure                        R05 layout              R06 layout
============================  ======================  ======================
setup after the tree          -0.56 ns                -0.68 ns
setup at global route         -3.46 ns                -8.54 ns
final setup                   -2.566 ns, -320 ns      -3.552 ns, -1131 ns
final hold (flow's corners)   +0.064 ns               +0.053 ns
router violations             0                       0
equivalence with synthesis    30 macro pins differ    EQUIVALENT
============================  ======================  ======================

The worst path is the same walker path as in R05 (``u_coefgen.head_q`` to ``u_walker.cur_kind_q``
in lane 1). The new macro feeds changed the tree and the repair, and the global-route figure
shows that the estimate after the tree no longer held. This layout has not had a whole sign-off
run. The walker path needs the RTL change named in R05 before the layout is worth closing.
