r41: every product's sign-off target again
===========================================

Each product's sign-off target ran once in a clean clone of its commit, with ``build/`` a
link to an empty folder: ``make signoff-2.0`` and ``make signoff-3.0`` of debac76,
``make signoff-1.2`` of 56f605e and ``make signoff`` (release 4.0) of 5109fe3, each at
four jobs. Each built both levels from the RTL to GDS, ran the sign-off command at each
level, cluster first, and every project check with its bad input. ``make signoff`` then
runs the checks against release 1.2 and the enable-mutant survivors built from their RTL,
which it had not ended when this record was written (below). Releases 2.0 and 4.0 compared their figures with the
records of run r40. Releases 1.2 and 3.0 ran with ``SIGNOFF_RECORD=--record``, because
their layouts changed after r40 (release 1.2's pins and spare cells, the derivative's
second route), so their record checks wrote the figures instead of comparing them. The
four runs shared the machine with each other and with a CI run, at a load average near
20 on 15 cores.

=======  =======  ============================  ==========  ====  ===========================  =====================================================================================
release  commit   target                        time        exit  sign-off, cluster / top      project checks that failed
=======  =======  ============================  ==========  ====  ===========================  =====================================================================================
2.0      debac76  ``make signoff-2.0``          2 h 0 min   0     PASS 30 / PASS 31            none
3.0      debac76  ``make signoff-3.0``, record  2 h 17 min  2     PASS 29 / PASS 30            ``targets``, ``check-views``, ``check-scan-chains-bad``
1.2      56f605e  ``make signoff-1.2``, record  2 h 1 min   2     PASS 29 / FAIL (parasitics)  none
4.0      5109fe3  ``make signoff``              not ended   none  PASS 30 / PASS 31            ``flat-timing``, ``check-netsim-cluster-bad``, ``check-views``, ``capture-survivors``
=======  =======  ============================  ==========  ====  ===========================  =====================================================================================

Release 4.0's ``make signoff`` had run for 2 h 46 min when this record was written and had
not ended. Its sign-off at both levels and every check of ``signoff-scripts`` had run. Of
the checks against release 1.2, ``lp-ports``, ``lp-ports-bad``, ``lp-mutants`` (17 of 25
caught, the 8 survivors listed with their cause, as in r34) and ``lp-mutants-bad`` had
passed, and ``power-before-1.2`` was running. The power tables by group, the holding
registers and ``capture-survivors-built`` with its bad input did not run in r41, so they
are not verified on the new layout.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - figure
     - 4.0 (5109fe3)
     - 3.0 (debac76)
     - 2.0 (debac76)
     - 1.2 (56f605e)
   * - sign-off
     - PASS 30 / PASS 31
     - PASS 29 / PASS 30 (record written)
     - PASS 30 / PASS 31
     - PASS 29 (record written) / FAIL, parasitics; OPEN in a second run
   * - project checks that missed
     - ``flat-timing``, ``check-netsim-cluster-bad``, ``check-views`` (pin tables),
       ``capture-survivors``
     - ``targets`` (utilization), ``check-views`` (pin tables), ``check-scan-chains-bad``
     - none
     - none
   * - setup
     - +0.692 / +0.935 ns
     - +0.307 / +0.681 ns
     - +0.294 / +0.301 ns
     - +0.756 / +0.825 ns
   * - hold
     - +0.012 / +0.034 ns
     - +0.110 / +0.056 ns
     - +0.040 / +0.046 ns
     - +0.044 / +0.052 ns
   * - across both levels
     - +0.687 / -0.029 ns
     - +0.461 / +0.056 ns
     - +0.297 / +0.037 ns
     - +0.752 / +0.044 ns
   * - port register skew, slow / fast
     - 0.157 / 0.081 ns
     - 0.244 / 0.127 ns
     - 0.233 / 0.105 ns
     - 0.127 / 0.073 ns
   * - power, full load
     - 48.37 / 203.41 mW
     - 71.49 / 297.56 mW
     - 67.63 / 282.70 mW
     - 57.75 / 241.34 mW
   * - idle, one busy
     - 8.4%, 26.8%
     - 5.0%, 26.2%
     - 5.0%, 26.4%
     - 5.6%, 26.5%
   * - IR drop at 1.25 x, VDD / VSS
     - 0.556% / 0.576%
     - 0.664% / 0.726%
     - 0.699% / 0.655%
     - 0.614% / 0.550%
   * - cluster utilization
     - 53.1%
     - 54.1%
     - 53.9%
     - 52.8%
   * - global route over, at detailed routing
     - 0 / 25 tracks
     - 660 / 10 tracks
     - 1,566 / 13 tracks
     - 1,270 / 16 tracks


What was not checked
--------------------

* The record checks of releases 1.2 and 3.0 compared nothing in these runs, as above.
* Release 4.0's checks against release 1.2 after ``lp-ports-bad``, as above.
* The commits after these runs change documents and run records only, apart from
  56f605e's spare cells, which are in release 1.2's run and leave the other products'
  settings as they were.
* Release 4.0's timing across both levels failed hold by 0.029 ns on the path from
  ``mbist_en`` to the BIST request register, which the update now times; the flat check
  counts the port's budget from the mean arrival over both levels' registers (0.69 ns ahead
  of that register's clock), and sign-off's top run, which counts from the top's own
  registers, passed it. Listed in ``signoff/pending``.
* Release 4.0's scan shift check refused the gate bad input (word gate 12's test enable
  tied low) with chain 0 lost and 840 of 1,680 word flops not shifted, and the hand-made copy
  of ``word_test_enable_tied_low`` with both chains lost, but named no gate, so
  ``check-netsim-cluster-bad`` and ``capture-survivors`` failed. Listed in
  ``signoff/pending``.
* The derivative's cluster utilization came out at 54.1% against 53% +/- 1, so its
  ``targets`` failed. Listed in ``signoff/pending``.
* Sign-off's extraction of release 1.2's top left ``spare_0_tie_3`` with its driver apart
  from its loads (parasitics, every corner), while its routing and lvs checks found the net
  whole. The flow's extraction of the same layout joins every pin of every net (``make
  spef-connected``, run on the r41 database after the run: 34,452 nets, pass; its bad input
  refused). Listed as a ``tool:`` row in ``signoff/pending``. A second sign-off run of the
  top, at commit afab280 with this row and the renewed records in place, on r41's layout,
  gave SIGNOFF OPEN: 30 passed, open: parasitics, with the record check comparing 27 figures
  and passing.
* CI of 5109fe3 in a fresh clone with an empty HOME passed 33 of 33 steps in 3,358 s (56
  min) beside these runs, so its time alone is not known.
