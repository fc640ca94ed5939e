Release notes
=============

Rothesay-RXE comes as four products, each built from the same repository by its own make
targets: release 1.2 (32-state rule groups at 120 MHz), release 2.0 (the 140 MHz grade),
release 3.0 (the 64-state derivative) and release 4.0 (the low-power build). Releases 1.0
and 1.1 are earlier states of release 1.2; they and the ECO and metal change that made
release 1.2's first layout build at commit f3e4065. Each section below names the runs of
its release and the commit that its figures come from. The first section is an update of
every product, whose figures replace those of each release's own section. The run records
are in ``runs/``, and a release's open items are carried in every later release's list.

Read order and mbist_en update (every release)
-----------------------------------------------

Two faults of every product are mended, and every product is laid out again and run
through its sign-off target with the mends: a fetch could return an older read's data after
a later register read, and no mode timed the ``mbist_en`` pin. Release 1.2 is now laid out
from its own sources, like the later releases. The figures come from run r41, one clean make
run of each product's sign-off target (releases 2.0 and 3.0 at commit debac76, 1.2 at
56f605e, 4.0 at 5109fe3). Runs r38 to r40 led there.

Release 2.0 is signed off again. Releases 4.0, 3.0 and 1.2 are not signed off now: both
levels of each passed sign-off's checks, but for one item of release 1.2's top that is a
fault of the command, and releases 4.0 and 3.0 miss project checks. Each miss stands in the
open items below, and those that still miss stand in ``signoff/pending``.

Changes
~~~~~~~

* Ring read order (Rothesay-RXE interface, Ring). A register read served in the ring domain
  while the node's previous core access was still in its handshake was overwritten by that
  access's read data when its acknowledge came back, so a table read, a STATUS read and a
  fetch returned the table entry. The ring bridge now drops the core access's read data when
  a register read was taken during its handshake (``superseded_q``), in every cluster node
  and in node 4, in every release. The bench's ``ring_read_order`` runs the case 24 times
  over the four clusters, running and gated, and joins the ``ring_access`` run of every
  sign-off configuration. The derivative's bench builds the test's table read with its
  address frame (run r38).
* ``mbist_en`` is timed in func and mbist. Both levels held the mode by case analysis on the
  port, so the path from the pin to the register that samples it was timed in no mode and the
  specification's 40% budget of ``mbist_*`` applied to nothing. The mode is now held on that
  register's output (the cluster's ``mbist_en_q``, the top's BIST request register), the
  pin's path is timed under its budget, and the cluster's timing views carry its arc, which
  the views check now expects. In mbist the cluster's holding register feeds no core register,
  since the BIST holds every ring access in the node there, so its crossing is listed as of
  scheme other in that mode, with the reason (run r40).
* Release 1.2 is laid out by the shared flows from its applied sources (``rtl/`` with the
  patches of ``eco/`` and ``eco/1.2``), both levels with every pin from release 1.2's pin
  tables, and its top is signed off as ``rxe_top``. ``make layout-1.2`` builds it. The
  release 1.0 top, the 1.1 ECO and the 1.2 metal change on it (``flow/eco.mk``,
  ``flow/metal.mk``, ``flow/masks.mk``, their scripts and the ``rxe_top-eco`` and
  ``rxe_top-metal`` configurations) stay in the tree outside the build and CI, and run at
  commit f3e4065. The top's BIST check takes the release's own netlist with DISPATCH_ENABLE
  kept through a pass as its bad input, as the later releases do, and the mask comparison
  with release 1.1 leaves release 1.2's sign-off.
* A route stage routes again when the router's own check finds a fault after the routed
  repair. In the derivative's cluster the repair had left a via on Metal1, below the layer's
  minimum area (M1.d), where a resized cell's pin had stood (run r40).
* CI takes release 4.0's cluster as far as the derivative's (run r39): the cluster's
  sign-off bench, coverage and mutants, the placed-design checks with their bad input, the
  floorplan check on the placed database beside the routed one, equivalence of the placed
  netlist, and the early sign-off of the placed cluster and of the top synthesized against
  the routed cluster's views, 33 steps. The port-record comparison builds each copy with its
  share of the jobs, and CI runs the capture check's 13 stuck copies side by side.

* Equivalence has a bad input. ``make equiv-cluster-bad`` makes the placed cluster's first
  connected NAND outside the spare islands a NOR and passes only on a proof that the netlist
  differs from the RTL. CI runs it for release 4.0 and the derivative (run r42).
* CI runs the derivative's bench and coverage at both levels and leaves its mutants to
  ``make signoff-3.0`` (run r42).

Closed
~~~~~~

* Every product keeps its ring read data in the order of the reads. ``ring_read_order`` fails
  on the old ring bridge (8 errors at 8.333 ns in releases 1.2 and 4.0, 50 in the derivative
  with its table read built whole) and passes on the mended one, and it runs in the sign-off
  bench of every configuration (runs r38, r41).
* ``mbist_en`` is timed in func and mbist at both levels of every product, under its budget,
  and the cluster's views carry its arc (runs r40, r41).
* Release 2.0 is signed off again: ``make signoff-2.0`` of debac76 in a clean clone gave
  SIGNOFF PASS at both levels and passed every project check with its bad input (run r41).
* Every level of releases 4.0 and 3.0, and release 1.2's cluster, gave SIGNOFF PASS in r41.
  Release 4.0 meets its power goals: cluster 48.37 mW (at most 51.8), top 203.41 mW (at most
  217.8).
* Release 1.2 is laid out from its own sources with its released pins. Its top holds its 12
  spare islands whole, none overlapping another (the metal change had used island 2, and
  islands 7 and 8 overlapped). Its cluster's sign-off ran the kit's extra DRC rules, which
  it had never run, without a marker.
* CI runs release 4.0's placed-design, equivalence and early checks (run r39).
* The integration notes give each product's clock insertion delays, the block's drop per
  rail at 1.25 times full load with the share left to the chip's grid, and its full-load
  power from the sign-off run of its current layout (run r41), the derivative's drops
  measured. The 140 MHz grade and the derivative leave the chip's grid less than release
  1.2 does on both rails, and release 4.0 on VSS.
* The package's comment on SEGMENT_BYTES uses the interface's words. The netlists are
  unchanged.
* Release 4.0's ``make signoff`` ran whole at 1db4ba9 (run r42, 2 h 5 min). Sign-off passed at
  both levels with every figure as r41's, and every project check passed but the three
  pending ones (timing across both levels, and the two scan shift bad inputs that name no
  gate). The power checks against release 1.2, the power tables by group, the holding
  registers and the survivors built from RTL (8 of 8 refused) passed on r41's layout.
* At the current commits every product's routed DEFs and GDS are r41's byte for byte (run
  r42), so r41's results and the integration notes' figures stand.
* Equivalence refuses its bad input on both placed clusters that CI checks (run r42).

Open items
~~~~~~~~~~

* Release 4.0's timing across both levels fails hold on the path from ``mbist_en`` to the
  top's BIST request register, which this update times: -0.029 ns at the slow corner and
  -0.006 ns at the fast one, in func and mbist (run r41). The check counts the port's budget
  from the mean arrival of both levels' registers, 0.69 ns ahead of that register's clock,
  while sign-off's top run counts it from the top's own registers and passes it. The flow
  repairs hold against sign-off's reference only, as it did for the verdict outputs of the
  140 MHz grade before it was given a margin of its own there.
* Release 4.0's scan shift check refuses the cluster with word gate 12's test enable tied
  low, and the hand-made survivor copy ``word_test_enable_tied_low``, but names no gate,
  which both bad-input targets (``check-netsim-cluster-bad`` and ``capture-survivors``) ask
  for: in r41's layout the chains are lost and the word flops not shifted, because the chain
  order leaves the gates' enable unknown through the shift, as on the survivor copy built in
  run r35.
* The pins of releases 3.0 and 4.0 moved with their new layouts: the derivative's are
  placed by the pin placer, and the low-power build's keep their release 1.2 edges and
  order but not their places. The views check of r41 found the integration notes' pin
  tables out of date, and they are now written from r41's abstracts. Releases 1.2 and 2.0
  keep every pin where release 1.2 has it. Laying out releases 3.0 and 4.0 with their
  released pin places would keep them too.
* The derivative's scan chain bad input could not be made in r41, since its top chain 1
  has no inversion to leave out; the bad description now adds one, as the cluster's does,
  and on r41's netlists every bad description is refused (after the run, not in it).
* The derivative's cluster utilization is 54.1%, against the specification's 53% +/- 1 (run
  r41). Its cell area grew from 383,876 um2 (run r31) to 385,896 um2 with the ring bridge
  mend and the new layout.
* Release 1.2's top: sign-off's extraction leaves the tie net ``spare_0_tie_3`` of spare
  island 0 with its driver apart from its nine loads (the parasitics check, at all three
  corners), while the same run's routing and lvs checks find the net whole, and the flow's
  extraction of the same layout joins every pin. It stands as a ``tool:`` row, and
  ``make spef-connected`` stands in: every net of the flow's extraction joins its driver to
  every load, and a copy with that net's driver cut off is refused. A second sign-off run of
  the top, at commit afab280 with this row and the renewed records in place, on r41's
  layout, gave SIGNOFF OPEN: 30 passed, open: parasitics, with the record check comparing 27
  figures and passing.
* Release 4.0's measured saving is 9.37 mW (57.749 -> 48.375 mW a cluster), below the
  estimate's least figure of 10.38 mW, because the cluster's clock tree draws 4.90 mW
  against 3.62 mW in run r34. The cause was not traced. The power goals are still met
  (run r42).
* Every product starts detailed routing from a global route over the adjusted capacity,
  against the rule of starting only from none. The router clears every edge. The table in
  run r40 gives each level's overflow before and after this update; the 140 MHz grade's
  cluster and top, release 1.2's cluster and the derivative's top were over before too, and
  were not listed.
* ``ring_read_order`` sees the fault only at core periods from about 8.1 ns up, and at
  8.333 ns in 2 of its 24 rounds. At release 2.0's 7.142 ns the faulty bridge passes it, so
  the grade's evidence is release 1.2's run of the same RTL at 8.333 ns (run r38). The test
  is in the locked bench.
* Releases 1.2 and 3.0 ran sign-off with ``--record`` in r41, since their layouts changed
  after the record runs of r40, so their record checks wrote the figures instead of
  comparing them.
* Thin hold slack: the low-power cluster +0.012 ns and its top +0.034 ns at the fast corner
  (run r41).
* CI takes 2,152 s alone on the machine at d844eb1 (run r42), nearly twice the 20-minute
  aim. Leaving the derivative's mutants to its sign-off target saved 651 s, but the
  unchanged steps ran slower than at 3c75919, which was not traced.
* On release 1.2's RTL, ``ring_access`` with seed 6 fails from the simulator's random start
  6: the core reset synchronizer's output starts low there, so the simulator never sees the
  edge that resets the counts, which then keep their random start values. A start of zeros,
  of ones or of other seeds passes, and in silicon the reset is a level (run r38).

Results
~~~~~~~

Results of run r41, cluster / top, with timing at the slow corner for setup and the fast
corner for hold. The IR drop is the sum of sign-off's worst drop on each rail at both
levels, times 1.25.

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


Release 4.0
-----------

Release 4.0 is the low-power build of the 32-state product at 120 MHz: release 1.2's
function, ports, modes, clocks, port budgets and latency, with clock gates on the cluster's
holding registers (Rothesay-RXE specification, Low-power build (release 4.0)). Its
figures come from run r34, one ``make signoff`` from a clean checkout of commit dcdfad9.
r33 took the build to sign-off.

Hand-off of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~

After the release we cut the README down to the design, the products, the targets against
results and the status, and moved the change lists, status lists and make targets of every
release here. No layout changed, and no product was signed off again.

* README as a new user reads it: in a clean clone of commit 6a6d539 with ``build/`` a link to
  an empty folder, ``make lp`` (124 s, routed DEFs ``2c14f3e1`` and ``1f42c195`` as r34's),
  ``make lp-make LP_TARGETS=...`` with ``capture-gates`` (13 of 13 cases), ``pin-order``,
  ``latency`` (worst 13 cycles) and ``views`` (38 files), and ``make lp-ports`` (214 s) all
  worked as written.
* Enable-mutant survivors built from their RTL (run r35, ``make capture-survivors-built``):
  each of the 8 survivors goes through the build's synthesis, floorplan, power grid and
  placement with scan stitching, and the check that must refuse it reads the placed netlist.
  All 8 are refused, 7 by the capture check and ``word_test_enable_tied_low`` by the scan
  shift check; the unmutated copy gives the build's own placed netlist byte for byte, and the
  bad input (the unmutated netlist read in place of every survivor) fails the target. The
  hand-made copies (``capture-survivors``) are kept. ``make signoff`` runs both targets.
* The derivative's split table write at its ports (run r36): the bench gains
  ``tear_free_under_load``, which keeps both flows of a cluster reading a rewritten entry in
  every cycle, so that a write left in parts is read part-written. ``make s64-split-write``
  runs ``table_word3_alone`` against the new test alone, without the whole-write checker:
  caught with seeds 1 to 5, and the unmutated derivative passes (``-bad``: ``states_64`` in
  its place, the mutant survives). Sign-off's bench, design, coverage and mutants checks
  pass at both levels with the new test, each in its own ``--out`` run, and
  ``make s64-mutants`` still catches 30 of 30. The derivative's routed DEFs are unchanged.
* Clean rebuild of every product (run r37): in a clean clone of commit 3a3a3fa, ``make lp``,
  ``make s64``, ``make grade`` and ``make metal`` gave the routed DEFs of r34 for all four
  products, byte for byte (12 min 25 s), and release 4.0's GDS files too. CI in a fresh clone
  of 3a3a3fa with an empty HOME passed 24 of 24 steps in 23 min 17 s at ``THREADS=8``. With
  ``capture-survivors-built`` as a step it had taken 24 min 51 s, so that target is left to
  ``make signoff``. CI stays a little over its 20-minute aim, against 20 min 11 s in r34,
  and the growth beyond the new steps' 12 s was not traced.

Changes
~~~~~~~

* The low-power build (Rothesay-RXE specification, Low-power build (release 4.0)). Its RTL
  is release 1.2's with the patch in ``lp/`` applied after 1.2's to a copy, so ``rtl/``,
  ``tb/`` and ``model/`` are unchanged, and its bench is release 1.2's, locked. ``make lp``
  builds both levels in ``build/lp`` with the shared scripts and the build's settings
  (``RELEASE=4.0``).
* 56 clock gates in each cluster, through ``rxe_clock_gate``: one for each of the 48
  flow-buffer words, enabled by the write strobe and the decoded write pointer, and one for
  each head word, segment slot, the access register and the verdict registers. 2,143 of the
  cluster's 3,399 flops sit behind them, and the hold multiplexers are gone (synthesis
  8,471 cells against 13,381). The gates' test enable is ``scan_en`` (design review P3), so
  capture follows their enables; the top's cluster gates keep ``test_mode``.
* The cluster's outline comes from the gated netlist's cells at 53% with the growth that
  its first routed database showed: 691.20 x 1,905.12 um at release 1.2's height, with 14 um
  macro halos, and the top at 1.5:1 with a 300 um strip, 3,356.64 x 2,237.76 um (design
  review P2, with each region's density from ``make density-cluster``). Every pin of both
  levels stands on its release 1.2 edge and in release 1.2's order (``make pin-order``).
  The cluster's global route ends with nothing over; the top's ends 8 tracks over, as release
  1.2's did (Open items).
* Function against release 1.2: the locked bench passes unchanged at both levels, every
  bench run's port record equals release 1.2's RTL (``make lp-ports``, 36 runs), and 17 of
  25 mutants of the new enables are caught by the bench's own tests; the 8 that it cannot
  see are listed with their cause, and each is built as a netlist copy that the capture or
  scan shift check refuses (``make lp-mutants``, ``make capture-survivors``).
* Netlist checks through the gates: scan shift through every gated bank, the four-state
  check of the gates' latches, and ``make capture-gates``, which loads a state by scan,
  captures one clock and sees each chosen bank written (words, head words, segment slots,
  the access and verdict registers) and every other gated flop held; each case has a copy
  with its enable stuck at 0 that the check refuses.
* Power by group and holding registers: ``make power-before-1.2`` measures release 1.2 on
  the same workload, ``make power-groups-1.2`` and ``power-groups-4.0`` give the tables by
  group before and after, and ``make holding-registers`` finds the flops that hold through
  their own D (2,814 in release 1.2, 671 in the build).
* From the review of release 3.0 (run r32): the unloaded ``rebuffer`` inverters were left by
  scan stitching and are now removed after the last repair at both levels, held by
  ``make unloaded-cells``; the ring pins' view pessimism came from ``node_id``'s compare, and
  the cluster's views now carry one arc set per node number (3.0: -0.241 to -0.006 ns);
  ``make mutant-ports-s64`` compares the derivative's survivors port by port (no difference
  in 36 runs); a mutant that writes one 16-bit word of an entry alone, and a checker
  bound to the table macros that fails any partial table write (``make s64-mutants``, 30 of
  30). The checker is added by the mutant run alone: bound from the derivative's bench, as
  first done, it failed sign-off's design check, which refuses a bench that reaches inside
  the design (run r34). The released DEFs are unchanged.
* Synthesis now reads the constraints folder that the low-power build's constraints source
  from; the 140 MHz grade and the derivative had been synthesized with no constraints read
  (their SDC's source line could not be read) and keep those netlists.
* GDS files are written without time stamps, so a database streams to the same bytes.
* ``make signoff`` signs off release 4.0; release 3.0 moved to ``make signoff-3.0``.

Closed
~~~~~~

* The low-power build is signed off in r34: SIGNOFF PASS for ``rxe_cluster-lp`` (30
  checks) and ``rxe_top-lp`` (31 checks), in every mode at the slow, typical and fast
  corners, with DRC, LVS, the power goals, the lock, the levels check and the record check.
  The power goals hold: the cluster 47.12 mW (at most 51.8 mW) and the top 198.72 mW (at most
  217.8 mW), 17.9% below release 1.2.
* Every project check of the build passes on its final databases, each with its bad input
  refused: timing across both levels, clock and port register skew, the netlist scan,
  four-state and BIST checks, the capture check through the gates and its survivor copies,
  load-state power, the layout targets, the pin order, unloaded cells, the scan chain
  descriptions, the hand-off views with their check and the pin tables, latency 13 cycles,
  and, against release 1.2, the port records, the enable mutants, the holding registers and
  the power tables by group (figures in the run record).
* Releases 3.0, 2.0 and 1.2: their make targets built their routed databases in clean clones
  of commit 7a534ae with DEFs byte-identical to r31's, so their sign-offs stand. The
  derivative's bench is r31's again, and its lock, design, bench, coverage and mutants checks
  pass at both levels (CI, run r34).
* The kit's extra DRC rules through sign-off's drc on the build's cluster and top GDS
  (862 rules, no marker at either level; the SRAMs and the cluster as black boxes; run r34).
* From the review of release 3.0: the cause of the unloaded inverters, their removal and
  check; a view margin on the ring pins that no longer depends on the build; port records of
  the derivative's survivors; the split-write mutant and its checker (run r32).

Open items
~~~~~~~~~~

* The build's top starts detailed routing from a global route with 8 tracks over on 8 gcell
  edges, single tracks above the clusters' north edge where the boundary registers meet the
  cluster pins (run r34: 4 edges on Metal3, 3 on Metal5 and 1 on Metal2, each 24 against a
  capacity of 23, among the boundary registers' nets), as release 1.2's top did (7 to 9);
  the router clears them. Against the rule of starting only from none; no change to the
  top's layout was tried for it in this release.
* Thin margin of the build's cluster: hold +0.044 ns at the fast corner into a table's
  ``A_DIN`` from the gated access register.
* Registers left ungated by choice: 671 of the cluster's flops still hold through their own
  D, in the lanes (284), the ring node (311), the flow buffers' pointers and other logic (48),
  the BIST controller (26) and the class map path (2); in release 1.2's figures they draw
  2.36 mW of flop internal power and 0.68 mW of leaf share a cluster (``make
  holding-saving``). They load about once a segment or once a ring read. The goal is met
  without them, and each would be an RTL change with an enable of its own to prove.
* The bench cannot see 8 of the 25 enable mutants (listed with their causes). Each is
  refused by a netlist check, both as a hand-made netlist copy and as a copy synthesized and
  placed from its mutated RTL (run r35), but the capture check runs without delays and sees
  function only.
* On the copy of ``word_test_enable_tied_low`` built from its RTL, the scan shift check
  fails with both chains lost and names no gate: that copy's chain order leaves the word
  gates' enable unknown through the shift, and the check counts an edge into an unknown
  value as a rising edge, so it reports the gates as open rather than unknown (run r35).
  The refusal stands, but the check's lines do not point at the fault there.
* ``make signoff`` runs ``capture-survivors-built`` and its bad input from commit cf9108a on,
  and has not run as a whole since; both targets passed on their own in r35, and every DEF
  that ``make signoff`` builds is r34's (r37).
* The downsizing of cells on paths with slack after routing (``repair_timing -recover_power``)
  sized nothing down, since the netlist's logic is at its least sizes, and was dropped from
  the flow (run r33).
* The derivative's cluster starts detailed routing from a global route with 495 tracks over
  capacity in the middle of the upper corridor, against the rule of starting only from none;
  the router clears it (run r29). The derivative's other thin margins stand (flat hold
  +0.055 ns, port register skew 0.281 ns against 0.3 ns, the scan rate met only at full rate).
* The derivative's whole-write checker is not in its sign-off bench, as the review of
  release 3.0 asked: it has to watch the table macros' pins, and sign-off's design check
  refuses a bench that reaches inside the design. It runs in ``make s64-mutants`` alone. The
  sign-off bench now catches the split-write mutant at the ports through
  ``tear_free_under_load`` on every seed tried (run r36). Splits of word 0 alone, and splits
  that join the first version's word 3 to the second's other words (10 of the 28 mixtures),
  still show only through ``tear_free``, when a byte falls between the parts. No mutant made
  of two whole writes was run, and the new test has not run at gate level or in a full
  sign-off run (only ``--only`` bench, design, coverage and mutants at both levels).
* RING_SPACING 8 for the derivative rests on an argument and on simulation at random clock
  phases without metastability.
* Carried from earlier releases: the kit's ``run_drc.py`` with its extra rules fails
  ``metal1_pin_Offgrid`` inside the kit's SRAM layout, which sign-off takes as a black box;
  timing across both levels counts port budgets from the mean over every register of both
  levels, where sign-off's top run counts from the top's own registers; repair with spare
  buffers was never exercised; no metal fill, so density is not checked; SRAM power is an
  estimate; the BIST drain bound is derived; the margins of the 140 MHz grade are thin (top
  hold +0.040 ns); the 140 MHz grade and the derivative were synthesized with no constraints
  read (they keep those netlists); release 1.2's open items stand for release 1.2.

Further results
~~~~~~~~~~~~~~~

Results of run r34 that the README's table does not carry.

================================  ========================================================
target                            result
================================  ========================================================
port register skew, fast          0.091 ns (limit 0.3 ns)
channels, keep-out                29.76 um (target 30 um); 4.02% (about 4%, south half)
cluster outline                   691.20 x 1,905.12 um at release 1.2's height
full scan                         cluster 2 chains of 1,700 and 1,699 flops, 2,143 behind
                                  56 gates; top 8 chains of 2,300 to 2,304, 16,806 behind
                                  279 gates; every chain shifts intact
memory BIST, final netlist        done after 5,128 cycles in the cluster and 5,131 at the
                                  top; a stuck bit fails it; DISPATCH_ENABLE cleared
spare cells                       cluster 4 and top 12 islands of 31 cells, none
                                  overlapping
hand-off views                    38 files, read back; -0.008 to +0.006 ns at the cluster
                                  pins against flat timing (limit +0.05 / -0.25 ns); pin
                                  tables of the integration notes
synthesis, cells (registers)      cluster 8,471 (3,399), top 24,224 (4,829)
clock gates in each cluster       56 gates, 2,143 of 3,399 flops behind them; holding
                                  flops 2,814 to 671
pins of both levels               every pin on its release 1.2 edge and in its order (make
                                  pin-order)
port records against release 1.2  the same in all 36 runs, 3,195,618 edges (make lp-ports)
mutants of the new enables        17 of 25 caught by the bench; 8 listed with their cause,
                                  each refused by a netlist check
capture through the gates         13 of 13 cases, 718 bits written and the rest held; 13
                                  stuck-enable copies refused
IR drop at full load              top VDD 0.384%, VSS 0.367%; cluster VDD 0.033%, VSS
                                  0.037%
load states, typical              idle 4.09 of 46.63 mW; one busy 49.63 of 185.88 mW
                                  (SRAMs estimated)
================================  ========================================================

Make targets
~~~~~~~~~~~~

=================================  ============================================================
command                            what it does
=================================  ============================================================
``make lp``                        both levels from the build's RTL to GDS in ``build/lp``
``make lp-make LP_TARGETS="..."``  any target of the build's own make, for example
                                   ``capture-gates``, ``capture-survivors``, ``pin-order``,
                                   ``density-cluster``, ``extra-drc``, ``views``, ``pin-table``,
                                   ``latency``
``make lp-ports``                  port records of every bench run on the build's RTL against
                                   release 1.2's (``-bad``: three wrong enables)
``make lp-mutants``                mutants of the new enables against the bench's own tests, with
                                   the listed survivors (``-bad``: the idle run alone)
``make power-before-1.2``          release 1.2's power on the same workload, then
                                   ``power-groups-1.2`` and ``power-groups-4.0`` by group and
                                   ``holding-registers`` (``-bad`` for each); ``holding-saving``
                                   estimates the saving
``make capture-survivors-built``   the 8 enable-mutant survivors built from their RTL to the placed
                                   netlist, each refused by the capture or scan shift check (``-bad``:
                                   the unmutated netlist in place of every survivor)
``make unloaded-cells``            no buffer or inverter of either final layout drives nothing
                                   (``-bad``: a load taken off)
``make signoff``                   release 4.0: both levels from RTL to GDS, the sign-off command
                                   at each level, every project check of the build with its bad
                                   input, the hand-off views with their check, and the checks
                                   against release 1.2
``make ci``                        the test command, also called by ``.ci/run``
=================================  ============================================================

Release 3.0
-----------

Release 3.0 is the 64-state derivative for rule sets that need more than 32 states in a
group (Rothesay-RXE specification, Derivative: 64-state rule groups (release 3.0)). Its
figures come from run r31, one ``make signoff`` from a clean checkout of commit c477781,
which also ran ``make signoff-2.0`` and ``make signoff-1.2`` at the same commit. r29 and
r30 took the derivative to sign-off. r32 followed up the review of the release, with the
released DEFs unchanged, and its items are listed under release 4.0.

Changes
~~~~~~~

* The derivative (Rothesay-RXE specification, Derivative: 64-state rule groups). Its RTL,
  model and bench are release 1.2's with the patches in ``s64/`` applied after 1.2's to a
  copy, so ``rtl/``, ``tb/`` and ``model/`` are unchanged and every earlier release
  builds the same netlists and DEFs as before. ``make s64`` builds both levels in
  ``build/s64`` with the shared scripts and the derivative's settings (``RELEASE=3.0``).
* The entry is laid out again with the 28 next-address bits on the data pins nearest the
  macro's address pins, and a table packet carries its entry address in a second frame
  (a write is six frames, a read two). RING_SPACING stays 8 and FETCH_DELAY 16; a read
  that must wake a gated cluster takes a nine-cycle handshake, which the specification
  shows loses no packet at that spacing.
* The corridor between the cluster's table columns (design review, V1): the lanes' nets
  to the north end fall from 528 (release 1.2's lane ports at a 6-bit state) to 233
  (``make crossing-nets``), by a 16-bit read bus chained through the lanes, write data sent
  in 16-bit words and staged in each lane, and one address bus for the ring and BIST. The
  east tables are mirrored so that the bus crosses the corridor straight, and the cluster
  is 830 um wide (run r29, with congestion pictures before and after).
* The table read borrows from the next cycle on a delayed clock branch of each lane, built
  by release 2.0's script: 0.52 to 0.58 ns at the slow corner, 0.21 to 0.24 ns at the
  fast corner.
* The top's ECO judges capacitance limits as sign-off extracts them and buffers a driver
  over its limit halfway to its loads (run r30).
* The derivative's bench adds five directed tests (``states_64``, ``table_address``,
  ``table_packets``, ``tear_free``, ``mbist_fault`` with a faulty 1024x64 model stuck
  above entry 511), and ``make s64-mutants`` runs 29 mutants of the changed logic against
  them, all caught (one survivor of the first run got a new check).
* The specification's derivative section was reviewed by a reviewer with no part in it
  (Design review, sixth review, W1 to W12), and the plan's review (fifth review, V1 to
  V5) is covered.
* The r28 record now marks its excerpt's bad-input lines, and the check counts of
  the grade are r28's (30 and 31).
* ``make signoff`` signs off release 3.0; release 2.0 moved to ``make signoff-2.0``.
* CI checks the derivative first (Make targets, below).

Closed
~~~~~~

* The derivative is signed off in r31: SIGNOFF PASS for ``rxe_cluster-s64`` (29 checks)
  and ``rxe_top-s64`` (30 checks), in every mode at the slow, typical and fast corners, with
  DRC, LVS, the levels check and the record check. The clean clones had no lock folder, so
  the lock check was not applicable there; ``signoff lock`` in the working checkout passes.
* Every project check of the derivative passes on its final databases, each with its bad
  input refused: timing across both levels, clock and port register skew, the capture lag
  per lane, the netlist scan, four-state and BIST checks, load-state power, the layout
  targets, the scan chain descriptions, the hand-off views with their check and the pin
  tables of the integration notes (figures in the run record).
* Releases 2.0 and 1.2 in the same run: ``make signoff-2.0`` and ``make signoff-1.2`` at
  the release commit exited 0, with SIGNOFF PASS for ``rxe_cluster-140`` and
  ``rxe_top-140``, ``rxe_cluster`` and ``rxe_top-metal``, and every project check of both
  releases with its bad input (r31). Their routed DEFs are byte-identical to r28's.
* The kit's extra DRC rules through sign-off's drc on the derivative's cluster and top GDS
  (862 rules and no marker at both levels, the SRAMs and the cluster taken as black boxes;
  r31).
* Crossing nets 233 against a budget of 300 (``make crossing-nets``, with release 1.2's
  cluster refused at 518), the derivative's mutants 29 of 29 (``make s64-mutants``, with
  the run without the new tests refused), latency 13 cycles (``make latency``).

Open items
~~~~~~~~~~

* The derivative's cluster starts detailed routing from a global route with 495 tracks
  over capacity in the middle of the upper corridor (at most 3 on a gcell edge), against
  the rule of starting only from none. The detailed router clears it in its first
  iterations (633 violations, then 0), and every narrower arrangement tried was worse or
  no better (run r29).
* Mutants: sign-off's mutant check leaves alive at the derivative's levels the survivors
  that the earlier releases left (the cluster's ``u_ring_node.u_bridge.pending_q`` never
  reset, the top's ``vrd_valid`` never reset and a state-hold condition bit), whose port
  records showed no difference in releases 1.0 and 2.0 (``make mutant-ports``); they were
  not rerun on the derivative's sources.
* Thin margins of the derivative: flat hold across both levels +0.055 ns at the fast
  corner, port register skew 0.281 ns against 0.3 ns at the slow corner, the views'
  pessimism on the cluster's ring pins 9 ps inside its limit, and the scan rate met only
  at full rate (3.8402 of 3.84 Gb/s).
* RING_SPACING 8 for the derivative rests on an argument and on simulation at random clock
  phases without metastability (the read that wakes a gated cluster takes nine ring
  cycles); the bench checks the spacing at the phases its clocks give.
* The derivative's ``tear_free`` test sees a torn write only where a scanned byte falls
  between its parts, and no mutant splits a write alone.
* Carried from releases 1.2 and 2.0: the kit's ``run_drc.py`` with its extra rules fails
  ``metal1_pin_Offgrid`` inside the kit's SRAM layout, which sign-off takes as a black box;
  timing across both levels counts port budgets from the mean over every register of both
  levels, where sign-off's top run counts from the top's own registers; repair with spare
  buffers was never exercised; no metal fill, so density is not checked; SRAM power is an
  estimate; the BIST drain bound is derived; the margins of the 140 MHz grade are thin
  (top hold +0.040 ns); release 1.2's open items stand for release 1.2.

Further results
~~~~~~~~~~~~~~~

Results of run r31 that the README's table does not carry.

=================================  =======================================================
target                             result
=================================  =======================================================
port register skew, fast           0.109 ns
capture lag per lane               0.519 to 0.583 ns slow, 0.212 to 0.235 ns fast (limits
                                   0.40 to 0.70 and 0.15 to 0.30 ns)
outline                            cluster 830.00 x 2,241.54 um (limit 1,950,000 um2), top
                                   3,889.92 x 2,593.08 um (limit 10,600,000 um2)
channels, keep-out                 29.68 um; 4.00%
crossing nets, lanes to north end  233 (budget 300)
full scan                          8 block chains of 2,472 to 2,479 flops, cluster 1,850
                                   and 1,850; every chain shifts intact
memory BIST, final netlist         done after 10,251 cycles; a stuck bit fails it;
                                   DISPATCH_ENABLE cleared
spare cells                        cluster 4 and top 12 islands of 31 cells
hand-off views                     40 files, pass; pin tables of the integration notes
synthesis, cells (registers)       cluster 13,756 (3,700), top 25,196 (5,025) (limits
                                   34,000 and 27,000)
IR drop at full load               top VDD 0.492%, VSS 0.505%; cluster VDD 0.048%, VSS
                                   0.064%
load states, typical               idle 4.29 of 85.54 mW; one busy 70.53 of 268.82 mW
                                   (SRAMs estimated)
=================================  =======================================================

Make targets
~~~~~~~~~~~~

===================================  ============================================================
command                              what it does
===================================  ============================================================
``make s64``                         the derivative, both levels from its RTL to GDS in ``build/s64``
``make s64-make S64_TARGETS="..."``  any target of the derivative's own make, for example
                                     ``crossing-nets``, ``congestion-cluster``, ``capture-lag``,
                                     ``views``, ``pin-table``, ``latency``
``make s64-mutants``                 mutants of the derivative's changed logic against its new tests,
                                     with the whole-write checker (``-bad``: without the tests)
``make s64-split-write``             ``table_word3_alone`` against ``tear_free_under_load`` alone,
                                     without the whole-write checker, seeds 1 to 5 (``-bad``:
                                     ``states_64`` in its place)
``make mutant-ports-s64``            port records of the derivative's surviving sign-off mutants
                                     against the unmutated RTL (``-bad``: a mutant that changes a port)
``make signoff-3.0``                 release 3.0 from RTL to GDS, sign-off and every project check
===================================  ============================================================

Release 2.0
-----------

Release 2.0 is the 140 MHz grade of release 1.2, both levels built anew from release 1.2's
RTL (Rothesay-RXE specification, Speed grade: 140 MHz (release 2.0)). Its figures come
from run r28 (commit bb0e0f3). r26 timed release 1.2 at the grade's period and r27 took the
grade to sign-off.

Changes
~~~~~~~

* The 140 MHz grade (Rothesay-RXE specification, Speed grade: 140 MHz). Its
  configurations are ``signoff/rxe_cluster_140.toml`` (``rxe_cluster-140``) and
  ``signoff/rxe_top_140.toml`` (``rxe_top-140``) with their locked limits; its constraints
  (``constraints/*_140``) set the core period and source the release's own; its design
  descriptions run the locked bench with ``+period_ns=7.142``. ``make grade`` builds both
  levels in ``build/g140`` with the release's scripts (``RELEASE=2.0``).
* The table read borrows 0.66 to 0.72 ns from the next cycle: each lane's capture flops
  hang on a delayed clock branch of their own, built by query after the clock tree, with
  the lag checked per lane at both corners (``make capture-lag`` in the grade).
* Spare cells at both levels, placed from the floorplan: four islands in the cluster and
  twelve in the top, none overlapping (Integration notes, Spare cells of the 140 MHz
  grade).
* Layout fixes of the grade: the core reset synchronizer under its pin, port nets held so
  every port keeps its buffer, no ``sg13g2_buf_1`` repeaters at the top, the top's cluster
  clock pins balanced to the view's min clock tree path, a flow-only hold margin on the
  verdict outputs, scan chains that never end on a ring-clock flop (run r27).
* Release 1.2 timed at 7.142 ns by path class before any rebuild (run r26,
  ``make grade-before``), and the grade's section of the specification reviewed (Design
  review, Fourth review: S1 to S3, G1 to G5).
* Scan chain descriptions of both levels, from release 1.2 on, in the hand-off views,
  held against the netlist scan shift with bad inputs refused (``make scan-chains``,
  ``check-scan-chains``). Release 1.2's top chain 1 is described inverted after
  DISPATCH_ENABLE bit 2.
* CI checks the grade (Make targets, below).

Closed
~~~~~~

* The grade is signed off in r28: SIGNOFF PASS for ``rxe_cluster-140`` (29 checks) and
  ``rxe_top-140`` (30 checks), in every mode at the slow, typical and fast corners, with
  DRC, LVS, the levels check and the record check; the lock check passes.
* Every project check of the grade passes on its final databases, each with its bad input
  refused: timing across both levels, clock and port register skew, the capture lag per
  lane, the netlist scan, four-state and BIST checks, load-state power, the layout
  targets, the scan chain descriptions, the hand-off views and their check (figures in the run record).
* Release 1.2 in the same run: ``make signoff-1.2`` at the release commit exited 0: SIGNOFF PASS
  for ``rxe_cluster`` (30 checks) and ``rxe_top-metal`` (32), and every project check of
  release 1.2 with its bad input (r28).
* No RTL change: the grade is release 1.2's RTL; latency 13 cycles at 7.142 ns
  (``make latency`` in the grade).
* Every pin of both levels is where release 1.2 has it (the views check holds the pin
  tables of the integration notes, which are release 1.2's, against the grade's
  abstracts).
* The kit's extra DRC rules through sign-off's drc on the grade's GDS: 862 rules and no marker
  on the cluster, the first run of them inside the cluster (the SRAMs as black boxes), and
  on the top (r28).

Open items
~~~~~~~~~~

* Mutants: the grade's runs leave alive the mutants that release 1.0's did (the cluster's
  ``u_bist.bist_read`` stuck at 1 at one table's BIST read enable and the ring bridge's
  ``pending_q`` never reset; the top's ``vrd_valid`` never reset and a state-hold condition
  bit), whose port records show no difference (``make mutant-ports``), and one more, a
  lane's ``issue_first_q`` never reset, whose port records on the grade's sources show no
  difference either (``make mutant-ports-140``). The bench is locked, so no better test
  was added; the survivors rest on equal port records, not on a proof.
* The margins of the grade are thin in places: hold +0.040 ns at the top and +0.062 ns in
  the cluster (fast corner), timing across both levels +0.055 ns hold at the fast corner,
  and the scan rate goal of 4.48 Gb/s is met only at full rate (4.4803 of a peak of
  4.4805 Gb/s).
* The grade's cluster sits at 53.86% utilization, 939 um2 below the 54% end of the
  target's tolerance.
* Timing across both levels counts port budgets from the mean arrival over every register
  of both levels, where sign-off's top run counts from the top's own registers; the grade
  holds the verdict outputs 0.1 ns harder in its layout flow to pass it.
* The kit's own ``run_drc.py`` with its extra rules fails ``metal1_pin_Offgrid`` inside the
  kit's SRAM layout (r24), which sign-off takes as a black box.
* Carried from release 1.2: island 2 of the 1.2 top has no mux or inverter left and its
  islands 7 and 8 overlap (both fixed in the grade, whose top is new); repair with spare
  buffers was never exercised; two D7 cases are shown by the RTL only; 202 free-running
  ring-clock flops against 200; a count's wrap at 2^32 by the RTL only; no metal fill, so
  density is not checked; SRAM power is an estimate; the BIST drain bound is derived.

Further results
~~~~~~~~~~~~~~~

Results of run r28 that the README's table does not carry.

==========================  ==============================================================
target                      result
==========================  ==============================================================
port register skew, fast    0.118 ns
capture lag per lane        0.663 to 0.721 ns slow, 0.266 to 0.289 ns fast (limits 0.60 to
                            0.80 and 0.25 to 0.45 ns)
cluster outline             700.00 x 1,905.12 um
channels, keep-out          29.60 um; 4.01%
full scan                   chains of 2,300 to 2,304 flops
memory BIST, final netlist  passes, as the derivative's, after 5,131 cycles
spare cells                 cluster 4 and top 12 islands
hand-off views              40 files, pass
==========================  ==============================================================

Make targets
~~~~~~~~~~~~

=======================================  ============================================================
command                                  what it does
=======================================  ============================================================
``make grade``                           the grade, both levels from release 1.2's RTL to GDS and views
                                         in ``build/g140``
``make grade-make GRADE_TARGETS="..."``  any target of the grade's own make, for example
                                         ``capture-lag``, ``views``, ``flat-timing``, ``latency``
``make grade-before``                    release 1.2's databases timed at 7.142 ns by path class
                                         (``grade-before-signoff``: sign-off's slack of them)
``make mutant-ports-140``                port records of the grade's extra survivor
``make scan-chains``                     scan chain descriptions of both levels into
                                         ``build/chains/RELEASE`` (``check-scan-chains``: held to the scan
                                         shift; ``-bad``: an inversion, a flop left out, a cut scan link)
``make signoff-2.0``                     release 2.0 from RTL to GDS, sign-off and every project check
=======================================  ============================================================

Release 1.2
-----------

Release 1.2 clears DISPATCH_ENABLE after a core reset and after every memory BIST pass that
was handed over to the clusters, so that no segment is scanned against a table that holds
random or BIST data before firmware has loaded it (Rothesay-RXE interface, Dispatch and
Memory BIST). The change is made in the metal layers alone, with spare cells of release
1.1, on the routed release 1.1 top. Its figures come from run r24, one ``make signoff``
from a clean checkout of commit c4f759f. r23 built the metal change, and r25 signed off
releases 1.1 and 1.0 again at the release sources.

Changes
~~~~~~~

* DISPATCH_ENABLE resets to 0x0 (was 0xF) and is held at 0 from the edge after a BIST
  pass is handed over until the pass releases the ports, whether it ended or was
  stopped. A pass that is not handed over leaves it as it was. The interface gives the
  first edge at which a first beat can be accepted after a write, and the outcome of a
  write during the pass and at its last edge. The integration notes give the firmware
  sequence (Integration notes, Firmware sequence).
* The RTL, model and bench changes are patches in ``eco/1.2`` that make applies after
  release 1.1's to a copy of the sources (``make metal-sources``); the 1.1 patches and
  scripts stay as released.
* The metal ECO stage (``make metal``, ``flow/metal/``) finds the four DISPATCH_ENABLE
  flops, the inverter on the BIST pass register and the nearest spares by query in the
  routed 1.1 database, lifts the spares' inputs from their ties and rewires them: per bit
  a ``sg13g2_mux2_1`` that clears the flop's data and a ``sg13g2_inv_2`` that keeps the
  old loads on the complement, all eight from spare island 2. No cell is added, removed,
  moved or resized, fill included. Nets with wiring on Via4 or above keep it and get
  their new pins by branches, and the other changed nets are rerouted on Metal2 to
  Metal4 with every other net's wiring held as fixed metal.
* The release 1.2 configuration (``signoff/rxe_top_metal.toml``) holds the layout to the
  rebuilt 1.1 database with ``[frozen]``: ports, pins, pin order, outline, placement, base
  layers and clock tree, and the wires, vias and fill of Via4, Metal5, TopVia1,
  TopMetal1, TopVia2 and TopMetal2. ``make signoff-1.1`` and ``make signoff-1.0`` still
  build and sign off the earlier releases.
* ``make masks`` compares the GDS of release 1.1 and 1.2 layer by layer and lists the
  masks that differ. The netlist BIST check also reads DISPATCH_ENABLE around an ended
  and a stopped pass, and the four-state check writes it after reset.
* The bench runs the same stimulus in sign-off's simulator and in the one the project's
  scripts use: every random draw is a statement of its own, the bench's processes at a
  clock edge run in a fixed order, and ``ring_access`` (seed 6) no longer draws a class
  map byte twice.

Closed
~~~~~~

* Both levels are signed off in r24: SIGNOFF PASS for ``rxe_cluster`` (30
  checks) and for the release 1.2 top ``rxe_top-metal`` (32 checks), in every mode
  (func, scan_shift, mbist) at the slow, typical and fast corners, with DRC, LVS, the
  frozen check and the record check. ``signoff/pending`` is empty.
* The metal ECO: 0 cells added, removed, resized or moved, 20 nets rerouted (12 of the
  1.1 layout and 8 new ones); base layers and the six held layers unchanged (r24,
  frozen check). The masks that differ from release 1.1 are Metal2, Metal3, Metal4,
  Via1, Via2 and Via3 (``make masks``). Spares used: four ``sg13g2_mux2_1`` and four
  ``sg13g2_inv_2`` of island 2; every other spare is left (Integration notes, Spare
  cells).
* The clear: six directed tests (reset and first write, an ended pass, a stopped pass, a
  write at the first edge after the clear, a pass never handed over, a ring reset
  alone), every earlier test with its seed, the reference model, and
  ``make metal-mutants`` (8 of 8 mutants of the new logic caught, 1 of 8 with the
  dispatch tests left out, ``metal-mutants-bad``). The netlist BIST check shows
  DISPATCH_ENABLE at 0 after both passes on the 1.2 netlist and refuses the 1.1 netlist.
* Equivalence: sign-off's equiv and rtl checks hold the final netlist to the 1.2
  synthesis and the 1.2 RTL.
* The scan chains are whole and balanced (2,297 to 2,305 flops, as in 1.1). One scan
  link now shifts inverted data (chain 1), which the scan check traces.
* Timing across both levels, clock skew, the netlist scan, four-state and BIST checks,
  load-state power, IR drop at 1.25 times full load, the layout targets, the mask
  comparison, the hand-off views and their check all pass (figures of r24).
* The bench in both simulators: all twelve runs print the same lines.
* The kit's extra DRC rules ran once on the 1.2 top GDS in sign-off's drc
  (``extra_rules = true`` in a copy of the configuration, ``--only drc``): 862 rules, no
  marker, with the cluster taken as a black box (r25).
* ``make signoff-1.1`` and ``make signoff-1.0`` at the release sources: SIGNOFF PASS for
  ``rxe_cluster`` with ``rxe_top-eco`` and with ``rxe_top``, and every project check of
  each release, exit 0 (r25).
* The cluster's and the top's timing views are written one corner to a session, so the
  fast view carries the fast corner's delays; flat timing agrees within +0.003 ns.

Open items
~~~~~~~~~~

* No spare is left in island 2 of the kinds this release used (mux and inverter); the
  eleven other islands keep all 31 cells. Islands 7 and 8 overlap north of the keep-out,
  so the east column has two islands in one spot; they stay, since the base layers are
  frozen. The cluster has no spare cells.
* The metal ECO's timing, hold and electrical repair had nothing to do, so repair with
  spare buffers is not exercised.
* Two cases of the clear are shown by the RTL only: ``mbist_en`` falling at the
  hand-over edge or the next (hold to F+8), and a write at the hand-over edge
  (Design review, D7). The ring reset test has four first beats inside the reset.
* The kit's own ``run_drc.py`` with its extra rules, on the flat 1.2 top GDS, fails one
  rule, ``metal1_pin_Offgrid`` (4,352 markers, r24). The off-grid Metal1 pin shapes lie
  inside the kit's SRAM macro layout (``RM_IHPSG13_1P_BLDRV`` and the SRAM's driver
  cells), which sign-off takes as black boxes; the extra rules have not run inside the
  cluster through sign-off, whose cluster run leaves them out at its size.
* Carried from release 1.1: the counts sit by the ring head, not by the ingress and
  egress (r19); 202 free-running flops on the ring clock against the plan's budget of
  200; a count's wrap at 2^32 is shown by the RTL only; the top's global route leaves 7
  to 9 gcell edges one track over (r15), with no violation after detailed routing; no
  metal fill, so density is not checked; SRAM power is an estimate; the faulty-macro
  extra bench does not count at a ``--release`` run; the BIST drain bound of 224 cycles
  is derived, not proven; the cluster's hold slack is thin.

Further results
~~~~~~~~~~~~~~~

Results of run r24 that the README's table does not carry.

============================  ============================================================
target                        result
============================  ============================================================
port register skew, fast      0.069 ns
full scan                     2,297 to 2,305 flops, chain 1 inverted after DISPATCH_ENABLE
                              bit 2
spare cells                   top 12 islands (islands 7 and 8 overlap)
synthesis, cells (registers)  cluster 13,381 (3,399), top 24,242 (4,829), from r31's
                              rebuild of the same sources
============================  ============================================================

Make targets
~~~~~~~~~~~~

=========================  ============================================================
command                    what it does
=========================  ============================================================
``make metal``             the release 1.2 top: patched sources, synthesis, the metal ECO
                           on the routed 1.1 top and its GDS (``picture-metal``: pictures
                           of the change)
``make metal-mutants``     mutants of the DISPATCH_ENABLE clear (``-bad``: without the
                           dispatch tests)
``make masks``             release 1.1's GDS against the release's own, layer by layer,
                           with the masks that differ (``-bad``: an added Metal5 box, a
                           truncated file and an unknown layer)
``make views``             hand-off views of both levels into ``build/metal/views``
                           (``check-views``: read back and held to flat timing)
``make check-netsim-top``  scan shift, four-state reset and memory BIST on the top's
                           netlist (``-cluster`` for the cluster), with DISPATCH_ENABLE
                           cleared by an ended and a stopped pass
``make bist-probe``        the BIST fence, stop and STATUS rules on the RTL, watching the
                           macros' BIST enables and a faulty macro
``make signoff-1.2``       release 1.2 from RTL to GDS (both levels, the ECO and the metal
                           ECO), sign-off and every project check
=========================  ============================================================

Release 1.1
-----------

Release 1.1 adds the top registers SEGMENT_COUNT and VERDICT_COUNT, with which firmware
can check that every segment handed in has left as a verdict, as a functional ECO on the
routed release 1.0 top. Its figures come from runs r20 (commit 8bcd425) and r22 (commit
e5dec06, the ECO's deterministic plan), with r21 signing off r20's top against its renewed
record. r19 built the ECO.

Changes
~~~~~~~

* Top registers 4 and 5 count first beats accepted on both ports and verdicts
  delivered (Rothesay-RXE interface, Segment and verdict counts). The RTL, model and
  bench changes are patches in ``eco/`` that make applies to a copy of the frozen
  sources (``make eco-sources``); ``rtl/``, ``tb/`` and ``model/`` stay release 1.0.
* The ECO stage (``make eco``, ``flow/eco/``) starts from the released top database,
  copies the changed registers' cones of the new synthesis into it, sweeps the dead
  cells, places the new cells with every start cell locked, puts the new flops on the
  scan chains and the clock tree, repairs, routes incrementally, fills and streams the
  GDS. Twelve islands of spare cells (372 cells, about 1.1% of the top's) sit along
  the north strip and down the east column (Integration notes, Spare cells).
* The top's release 1.1 configuration (``signoff/rxe_top_eco.toml``) holds the layout to
  the rebuilt 1.0 database with ``[frozen]``: ports, pins, pin order, outline, placement
  and clock tree, with the new cells, the spares, the added clock sinks and the swept
  cells named under ``except``. Release 1.0 is still signed off on its own by
  ``make signoff-1.0``.
* Sign-off's mutant check now catches the cluster's table 0 BIST fail flag synchronizer
  stuck at 0, through an extra bench over faulty macro models. The claim that the other
  surviving mutants change no port is a make target with a bad input
  (``make mutant-ports``).
* CI runs the release 1.1 bench in place of release 1.0's top bench (it holds every 1.0
  test with the same seeds and the seven count tests).

Closed
~~~~~~

* Both levels are signed off: SIGNOFF PASS for ``rxe_cluster`` in r20 (30 checks) and
  for the release 1.1 top ``rxe_top-eco`` in r22 (32 checks), in every mode (func, scan_shift,
  mbist) at the slow, typical and fast corners, DRC, LVS, the frozen check and the record
  check included. ``signoff/pending`` is empty. The cluster's database and the ECO's
  start are byte for byte release 1.0's (r20 against r18).
* The ECO on the rebuilt 1.0 top: 1,729 cells added (91 registers, 2 clock gates, 712
  copied cone cells, 277 tap buffers, 11 clock leaf buffers, 24 ties, 372 spares and 240
  repair cells), 74 dead cells removed, none resized or moved, 2,805 nets routed again.
  The frozen check holds ports, pins, pin order, outline, placement and clock tree
  (r22). The scan chains stay balanced (top flops per chain 598 to 605, from 587 to
  593). Pictures of the change are in r20. The ECO plan is deterministic: two ECO runs
  from the same start give the same DEF (r20).
* The counts: seven directed tests in the bench (counts against the bench's own count
  over the workload, two first beats in one cycle, a write against a count, the
  difference against ACTIVE after a stall and at the end, a core reset in traffic, a
  ring reset alone, reads right after each reset, a BIST pass), the reference model
  holds both registers, and ``make eco-mutants`` catches 31 of 31 count mutants (12 with
  the count tests left out, ``make eco-mutants-bad``).
* Equivalence: sign-off's equiv and rtl checks hold the final netlist to the new
  synthesis and to the release 1.1 RTL.
* Timing across both levels, clock skew, the netlist scan, four-state and BIST checks,
  load-state power, IR drop at 1.25 times full load, the layout targets, the hand-off
  views and their check all pass on release 1.1 (figures of r22).
* The mutant survivors' port records: for the five listed survivors (``vrd_valid`` and
  ``rule_q`` without reset, one bit of a lane's state hold, a BIST read enable stuck at
  1, the ring bridge's ``pending_q`` without reset) every output of the top is the same at
  every clock edge in the twelve bench runs from three start states
  (``make mutant-ports``), and a mutant that changes a port is refused
  (``make mutant-ports-bad``).

Open items
~~~~~~~~~~

* The counts sit with the read select by the ring head, not by the ingress and the
  egress: every layout that put a count's sum on the far side of the die from the read
  select missed setup by 2.3 to 4.1 ns (r19). Only the handshake registers' inputs
  cross the die.
* Node 4's frame bits 15:4, which release 1.0 never read, add 24 free-running flops on
  the ring clock: 202 against the plan's budget of 200. Idle power is 5.8% against 15%.
* The cluster has no spare cells in this release.
* The wrap of a count at 2^32 is shown by the RTL only; no bench run reaches it.
* Runs of the bench in the simulator named in ``tools/README.rst`` draw different
  stimulus from sign-off's Verilator runs (operand order of two random draws in one
  expression), and ``ring_access`` (seed 6) fails there on a bench bookkeeping defect;
  the latency, BIST probe and count mutant scripts use that simulator.
* The top's global route leaves 7 to 9 gcell edges one track over, in the columns of
  the clusters' supply pin straps in the strip and at the mouth of the channel east of
  cluster 3, from release 1.0 (r15). Detailed routing ends with no violation.
* The top's sign-off runs the kit's main DRC rules only, the setting for a design of
  over 10,000 cells; the extra rules passed once on the 1.0 layout (r18) and were not
  run on release 1.1. Density is not checked, since the layout carries no metal fill.
* SRAM power is the kit's Liberty internal power alone, so every figure that includes
  the SRAMs is an estimate.
* The extra bench that catches the BIST fail flag mutant does not count at a
  ``--release`` run, and its faulty macro models choose their instance by a plusarg
  that names its path.
* The drain bound of 224 cycles before a BIST pass is derived, not proven (214 worst in
  24 runs).
* The cluster's sign-off hold slack is +0.021 ns at the fast corner (thin).
* No clean ``make signoff`` of commit e5dec06 as a whole was run: r22 took the cluster
  and the ECO's start from r20, which had rebuilt them byte for byte as released, since
  the change of e5dec06 is the ECO plan's tie-breaking alone.

Make targets
~~~~~~~~~~~~

=====================  ============================================================
command                what it does
=====================  ============================================================
``make eco``           the release 1.1 top: patched sources, synthesis, the ECO stage on
                       the routed 1.0 top and its GDS (``picture-eco``: pictures of the
                       change)
``make eco-mutants``   count mutants against the count tests (``-bad``: without them)
``make mutant-ports``  port records of the surviving mutants against the unmutated RTL
                       (``-bad``: a mutant that changes a port)
``make signoff-1.1``   release 1.1, sign-off and every project check (``RELEASE=1.1``
                       for any check)
=====================  ============================================================

Release 1.0
-----------

Release 1.0 is the first signed-off layout of both levels. Its figures come from run r18,
one ``make signoff`` from a clean checkout of commit 5389b03. Runs r01 to r17 took the
design from sizing to sign-off.

Closed
~~~~~~

* Both levels are signed off: SIGNOFF PASS for ``rxe_cluster`` and ``rxe_top`` in
  every mode (func, scan_shift, mbist) at the slow, typical and fast corners, DRC and
  LVS included (run r18). ``signoff/pending`` is empty.
* Timing across both levels (``make flat-timing``, both routed netlists and SPEF, one
  mode and corner per session) meets setup and hold everywhere, and times the
  scan-shift paths between the top's and the clusters' ring registers clk to clk.
* The route stage's extraction agrees with sign-off's (r14), and a scripted ECO stage
  on the routed top mends hold and electrical misses found by query.
* The third review's five cases are handled: T2, T3 and T5 were fixed in the RTL,
  each after its new test failed on the design before the fix; T1 and T4 are stated in
  the interface and covered by bench runs (Design review, Third review).
* Load-state power is measured on the routed netlists with more than 99% of pins
  annotated from simulation (r16 method, r18 figures).
* Hand-off views of both levels (``make views``) read back cleanly and agree with flat
  timing within +0.05 ns (``make check-views``).
* A clean ``make signoff`` rebuilds the signed-off databases: both routed DEFs of r18
  are byte for byte those of the recorded runs, and sign-off's record check passes.

Open items
~~~~~~~~~~

* The top's global route leaves 7 to 9 gcell edges one track over, in the columns of
  the clusters' supply pin straps in the strip and at the mouth of the channel east of
  cluster 3. Five attempts did not remove it (r15). Detailed routing ends with no
  violation, and sign-off's routing, DRC and LVS checks pass.
* The top's sign-off runs the kit's main DRC rules only, the setting for a design of
  over 10,000 cells. The kit's extra rules passed once on the same layout, in a run of
  their own with a copy of the configuration (862 rules, about two hours, r18). Density
  is not checked, since the layout carries no metal fill.
* SRAM power is the kit's Liberty internal power alone, so every figure that includes
  the SRAMs is an estimate (64% of full-load power).
* Sign-off's mutant check passes at both levels (top 28 of 30, cluster 28 of 30), and
  six mutants survive: ``vrd_valid`` and ``rule_q`` without reset, one bit of a lane's
  state hold, a cluster's table 0 BIST fail flag synchronizer stuck at 0, a BIST read
  enable stuck at 1 and the ring bridge's ``pending_q`` without reset. For each, the
  mutated RTL gave the same port behaviour in all twelve runs (a digest of every output
  at every edge, in a scratch copy of the bench that is not committed), and the reason is that the value is rewritten before it is read, or
  only a faulty macro shows it (the ``status_fail`` probe outside sign-off reads that
  flag).
* The drain bound of 224 cycles before a BIST pass (interface, Memory BIST) is derived
  and was not exceeded in 24 runs (214 worst), not proven.
* The cluster's sign-off hold slack is +0.021 ns at the fast corner, from the ring
  node's access data register into a table macro's data input (lane 3, A_DIN[36]);
  the cluster's route stage read +0.054 ns at its worst end.

Make targets
~~~~~~~~~~~~

=====================  ============================================================
command                what it does
=====================  ============================================================
``make``               the cluster from RTL to GDS, its views and checks
``make gds-top``       the release 1.0 top from RTL to GDS, the ECO's start
``make flat-timing``   timing across both levels (``clock-skew``: port register
                       arrivals across the hierarchy)
``make power-states``  power of each load state on the routed netlists
``make targets``       layout targets and load-state power
``make latency``       the 13-cycle latency measured on the RTL
``make signoff-1.0``   release 1.0, sign-off and every project check (``RELEASE=1.0``
                       for any check)
=====================  ============================================================
