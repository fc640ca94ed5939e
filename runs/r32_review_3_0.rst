r32: follow-ups from the review of release 3.0
==============================================

Four items that run r30 left open or thin on the derivative: the unloaded ``rebuffer``
inverters of two intermediate cluster builds, the views check's pessimism on the cluster's
ring pins, the port records of the derivative's surviving mutants, and a table write that
lands in parts. Every layout below was rebuilt in a clone of the working tree with the
pinned thread counts (cluster 6, top 8), and the released databases were only read.

Unloaded inverters
------------------

Timing-driven global placement buffers and restructures nets as it places, and the router
keeps those cells (``SOURCE TIMING``, named ``rebufferN``). At that point every scan flop's
``SCD`` is still tied to the flop's own ``Q``, so placement treats it as an ordinary load and
sometimes gives it a branch of its own: an inverter fed from an inverted copy of ``Q``.
Scan stitching then moves ``SCD`` onto the previous flop of the chain and leaves that
inverter driving nothing. Whether a later step takes it away is chance. The clock-tree
stage's setup repair removes buffers when it needs slack, and the router's repair may reuse
a cell whose output is free.

We rebuilt the cluster at the committed states around r30 (``make s64-make
S64_TARGETS=route-cluster`` in a worktree of each commit) and counted buffers and inverters
without a load in every stage's DEF.

==============================  ==================  =========================================
build                           after stitching     routed
==============================  ==================  =========================================
c3255d4, first derivative RTL   9                   9 (``rebuffer2319``, ``rebuffer3801``,
                                                    ``rebuffer4389`` to ``rebuffer4395``)
2e382f6 and ff51396, final RTL  2 (``_10406_``,     0
                                ``rebuffer2362``)
released build (c477781)        2                   0
==============================  ==================  =========================================

After global placement of the c3255d4 build, each of the nine drove one ``SCD`` alone, for
example ``rebuffer4389`` into ``g_lane[1].u_lane.staging_q[0]`` from the inverted ``Q`` net
``_01609_``. With the final RTL the clock-tree stage's repair reported ``Removed 364
buffers``, which took ``_10406_``, and the router's repair reused ``rebuffer2362``. At
c3255d4 the same repair removed none and all nine reached the routed DEF with no wires on
their outputs. The r30 builds with five were made from RTL states between these commits
that were not kept, so their count was not reproduced. The final RTL rebuilt from
synthesis gives byte-identical databases at 2e382f6 and ff51396 (hold margin 0.05 ns), so
a rebuild of unchanged inputs does not clear or create them.

Removing the cells right after stitching would change the released databases, which have
two there. The route stage of the cluster and the fill stage of the top now remove, after
the last repair, every buffer or inverter that drives nothing, and then any that this
leaves without a load. Spare cells are held by ``dont_touch`` and stay. On the c3255d4
build the route stage printed ``route: 9 unloaded buffers and inverters removed``, with
setup +0.452 ns at the slow corner and hold +0.080 ns at the fast corner.

``make unloaded-cells`` reads both levels' final DEFs and the kit's Liberty, and fails on
any buffer or inverter whose output has no load. Spare cells, whose inputs are tied off, are
left out (32 in the cluster, 96 in the derivative's top). ``make unloaded-cells-bad`` takes
the one load off a buffer in a copy of the cluster's DEF, and the check must refuse it::

  def_drop_load: capture_lag_0_root A taken off net capture_lag_0_clock_delay_0, buffer capture_lag_0_delay_0 left without a load
  target: unloaded buffers and inverters in unloaded.def 1 (capture_lag_0_delay_0 (sg13g2_buf_2)), limit 0: FAIL
  bad input refused, as it must be

The check passes on the final DEFs of releases 1.2, 2.0 and 3.0 and on the c3255d4 build
after the fix, and fails on that build before it (9). Both stage scripts were run again on
the released inputs. Every output is byte-identical to the released one:

====================  ======================================  ==========
database              files compared                          MD5 of DEF
====================  ======================================  ==========
release 1.2 cluster   7_route DEF, database, netlist, SPEF    34f10332
release 1.0 top       9_fill DEF, database, netlist           860dac6f
release 2.0 cluster   7_route DEF, database, netlist, SPEF    c5225b6e
release 2.0 top       9_fill DEF, database, netlist           ecd9f2ad
release 3.0 cluster   7_route DEF, database, netlist, SPEF    1b4cfb34
release 3.0 top       9_fill DEF, database, netlist           080ec8f2
====================  ======================================  ==========

Release 1.2's top (``11_metal``, ``c4e18639``) is made from release 1.0's ``9_fill``
database, which is byte-identical, and its own stages do not read the fill script.

View pessimism on the ring pins
-------------------------------

The cluster's ring bridge compares each header with ``node_id``. ``ring_in_data[13]`` and
``[14]`` pass an XNOR with ``node_id[0]`` and ``[1]`` on their way to ``packet_header_q``. The top ties ``node_id`` to a different number
for each cluster, so in flat timing each XNOR is inverting or not, and a rising pin reaches
the header register along one sense only. The Liberty view is written with ``node_id``
free and keeps the worse sense. Timed alone at the slow corner with a 0.829 ns input slope,
``ring_in_data[13]`` has +37.394 ns of setup slack with ``node_id`` free, and +37.635 ns with
it held at 0, the difference that the check read at ``u_cluster0``. Clock skew among the
registers behind the pin, which the check's comment gave as the reason, is 0.04 ns there.
How much the two senses differ depends on where placement puts the compare logic, hence
-0.258 ns on one build and -0.241 ns on the next.

The hand-off view of the cluster is now written five times in each mode and corner, once
with ``node_id`` free and once for each number held by case analysis, and
``flow/views/node_arcs.py`` gives every pin whose arcs differ by more than 1 ps between the
numbers one set of arcs for each number, under ``when`` conditions on ``node_id``. The
top's timer resolves them from its tie cells. ``ring_in_data[13]`` and ``[14]`` change in
every view, and ``[15]`` also in release 1.2's slow views. The limits of the check are as
before.

Worst setup pessimism at the cluster pins, over every mode:

=======  ================  =========================  ===============================
release  corner            before                     after
=======  ================  =========================  ===============================
1.2      slow, typ, fast   -0.097, -0.060, -0.043 ns  -0.005, -0.003, -0.002 ns
                           (``u_cluster1/``
                           ``ring_out_data[13]``)
2.0      slow, typ, fast   -0.106, -0.068, -0.051 ns  -0.003, -0.003, -0.001 ns
                           (same pin)
3.0      slow, typ, fast   -0.241, -0.147, -0.084 ns  -0.006, -0.003, -0.003 ns
                           (``u_cluster0/``
                           ``ring_in_data[13]``)
=======  ================  =========================  ===============================

A ring output's figure is the next cluster's ring input seen from the other side. Hold
pessimism stays at -0.002 ns and optimism at +0.003 ns at most. Every read-back and pin
table check passes, and ``make check-views-bad`` still refuses its three cases in all three
releases. The views' pessimism now rests on no build's placement, with 0.244 ns inside the
limit on the derivative.

The cluster's abstract Liberty (``flow/cluster/abstract.tcl``) is read by the top's
synthesis and layout stages and by sign-off of the top, so it is an input of the top's DEF.
It is left as it was and keeps the free arcs, which are safe.

Port records of the derivative's survivors
------------------------------------------

Sign-off's mutant check left three of release 1.0's survivors alive in the derivative. They
are written for its applied sources in ``scripts/mutant_ports/survivors_s64.toml``, and
``make mutant-ports-s64`` runs the port comparison on them with ``designs/rxe_top_s64.json``.

The unmutated copy passes all 36 runs, 12 bench runs from each of three start states, with
4,370,715 edges recorded over 11 output ports. Each mutant gives the same port records as
the unmutated copy in all 36 runs:

===================  ====================================================  ==============
mutant               drawn by sign-off                                     port records
===================  ====================================================  ==============
vrd_valid_no_reset   ``rxe_verdict_builder.sv:35``, ``vrd_valid`` never    same in 36
                     reset
state_hold_bit       ``rxe_lane.sv:223``, the state-hold condition, bit    same in 36
                     11 of 12
pending_q_no_reset   ``rxe_ring_bridge.sv:229``, ``pending_q`` never       same in 36
                     reset
===================  ====================================================  ==============

Bit 11 of the twelve state bits of both flows is bit 5 of a state, and the mutant holds that
bit in either flow, as release 1.0's record did with bit 2. ``make mutant-ports-s64-bad``
runs release 1.0's bad mutant at the derivative's width (the next state's bit 5 inverted),
which the comparison must refuse::

  state_new_bit_inverted: port difference in 33 of 36 runs (bench: BENCH FAIL in 33, BENCH PASS in 3)
  mutant_ports: 1 mutants, 0 with the same ports, differing or not compared: state_new_bit_inverted: FAIL
  the comparison refused a mutant that changes a port, as it must

Whole table writes
------------------

``tear_free`` catches a write that lands in parts only when a scanned byte reads the entry
between the parts. The new mutant ``table_word3_alone`` writes entry bits 63:48 alone in the
lane's table cycle and bits 47:0 in the macro's next free cycle, through the macro's bit
mask. On the committed bench it was caught by ``tear_free`` alone, where a byte fell into the
window (cycle 639, ``verdict byte f4 ... from neither whole entry``). With ``tear_free`` left
out it survived ``states_64``, ``table_address``, ``table_packets`` and ``mbist_fault``.

The bench now binds a checker to every 1024x64 table macro. Any write through the macro's
functional port that does not enable all 64 bits fails the run, whichever test it is in::

  table_address_table_packets: ERROR cycle 80 (670.9 ns): rxe_tb.dut.u_cluster0.g_lane[0].u_lane.u_table.u_macro.u_whole_write_check: table write of entry 0 with bit mask ffff000000000000, not the whole entry

=============================================  ==========================================
run                                            result
=============================================  ==========================================
``make s64-mutants``                           30 of 30 caught, unmutated copy passes,
                                               ``table_word3_alone`` caught by three runs
``make s64-mutants-bad``                       refused, 21 of 30 caught, 9 survived
sign-off bench of ``rxe_top-s64``              PASS, 16 of 16
sign-off bench of ``rxe_cluster-s64``          PASS, 16 of 16
=============================================  ==========================================

The sign-off benches were run as ``signoff run signoff/rxe_top_s64.toml --only bench`` and
the same for the cluster, each with its own ``--out`` folder.

Unchecked or thin
-----------------

* The bench's checker sees writes that use the bit mask. A split made of two whole writes,
  the first with stale words, is still left to ``tear_free`` and its timing.
* The conditional arcs were timed with ``node_id`` tied, as the top ties it. A view driven
  with ``node_id`` from logic was not tried.
* The five-inverter builds of r30 themselves were not kept, so their count was not
  reproduced. The c3255d4 build shows the same cause with nine.
* The ECO and metal stages of releases 1.1 and 1.2 have no step of their own for unloaded
  cells. The check passes on release 1.2's final DEF.
* Sign-off's gate-level runs of the bench were not run with the new checker. The one try
  (``--only gatesim`` on the cluster) stopped when the machine's disk filled.

Correction (run r34)
--------------------

The checker above was bound from the derivative's bench patch, and the sign-off runs of this
record took only the ``bench`` check. Sign-off's ``design`` check, which CI runs with the
bench, refuses a bench that reaches inside the design (``bench/inside``, at the ``bind``
line), so the derivative's bench failed it from this record's commit on. The checker now
stands in a file of its own that only ``make s64-mutants`` adds to its benches, and the
derivative's bench patch is r31's again; see r34.
