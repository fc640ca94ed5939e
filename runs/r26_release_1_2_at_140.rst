r26: release 1.2 timed at 7.142 ns
==================================

The routed release 1.2 databases of both levels (the cluster and the 1.2 top, rebuilt by
make from the release sources with the top's DEF byte-identical to r24's), timed at the 140
MHz grade's period before any rebuild. ``make grade-before`` times every mode at the slow and
fast corners, one session each, with the grade's constraints and the flow's extracted
parasitics scaled as sign-off scales them (12% more capacitance at the slow corner, 12% less
at the fast one), lists every endpoint under 0.5 ns and sorts them into path classes
(``scripts/grade/classes.py``). ``make grade-before-signoff`` runs sign-off's own timing on
the same databases, with copies of release 1.2's configurations that take the grade's limits
and constraints (``--only slack``, which signs nothing off).

Only setup at the slow corner fails, in func and mbist alike; scan shift and hold pass in
every mode.

=====================================  ===========  =========  ==============================
class                                  level        this run   sign-off
=====================================  ===========  =========  ==============================
lane read                              cluster      -0.427     -0.429, 256 of 7,454 ends
verdict return                         top          -0.379     -0.515, 16 of 10,176 ends with
                                                               the next three
dispatch to the boundary registers     top          -0.279
1.1 handshake registers and counts     top          -0.269
DISPATCH_ENABLE to dispatch            top          -0.173
ingress and dispatch                   top          -0.022
cluster view's minimum period          top                     -0.421 (the 120 MHz view)
=====================================  ===========  =========  ==============================

Sign-off reads the top's long wires 0.14 ns slower than this run. They are chains of
``sg13g2_buf_1`` repeaters driving 90 to 160 fF each, whose delay follows the wire
capacitance almost one for one. The passing classes closest to failing are in the
specification (Speed grade: 140 MHz, Timing of release 1.2 at 7.142 ns).

Excerpts: ``runs/excerpts/r26_release_1_2_at_140.txt``. The classes file is written by
``make grade-before`` into ``build/g140_before``.
