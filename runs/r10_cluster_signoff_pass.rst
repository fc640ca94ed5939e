r10: cluster sign-off passes
============================

The fourth full sign-off run of ``rxe_cluster``, on the same routed database as the
third run of r09, after the bench's pending list was removed and the bench gained
short segments and more states. Every check passed::

   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS rxe_cluster: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The figures equal those of r09's third run, within the record's 2%.

==================================  ===============
figure                              value
==================================  ===============
setup slack, slow / fast (ns)       +0.879 / +1.555
hold slack, slow / fast (ns)        +0.242 / +0.035
clock latency / skew (ns)           2.136 / 0.089
port skew (ns)                      0.060
router violations, DRC markers      0, 0
IR drop                             0.048%
power, workload (mW)                58.1
scan rate (Gb/s)                    3.8402
cell area (um2)                     344,235
utilization (project's check)       52.8%
==================================  ===============

The run took 26 minutes with six jobs. Density was not checked, and the kit's SRAMs
were black boxes to DRC and LVS. ``runs/excerpts/rxe_cluster_signoff.txt`` now holds
the check lines of this run.
