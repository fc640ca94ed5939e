r09: first sign-off runs of the routed cluster
==============================================

Three full sign-off runs of ``rxe_cluster`` on the routed database of r05, with six
jobs. The first was stopped after its structure check, the other two ran to the end
in about 25 minutes each, most of it in DRC.

First runs
----------

The first run failed the structure check::

   FAIL  structure    5 of 6 items passed
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]]
           what = "drivers": scan_out[0], scan_out[1]

Synthesis drives each scan output of the RTL through a tie cell and a buffer, and the
scan stitching took the port off that net but removed the tie only where it drove the
port alone. The buffer and its net, still named after the port, stayed behind, so the
netlist that sign-off writes from the DEF had two drivers on each scan output. The
stitching now removes every cell that drove only the old net. The run was stopped
because the flow was rebuilt under it.

The second run passed structure and failed three other checks, besides the mutant
check that the third run describes::

   FAIL  crossings    4 of 6 items passed
           fail unlisted/func: 244 crossings with no [[crossing]] entry
   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between:
           mbist_en, ring_in_data[10], ring_in_data[15]
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rxe_cluster

The port buffer failure came from the repair after the clock tree. It moved loads
onto input port nets and removed their buffers, and ``mbist_en``, held by case
analysis in the flow's SDC, never got one. The tree stage now gives every input port
net a single buffer again and holds the net with ``dont_touch``, and the port diodes
went from 127 (one per load) to 123 (one per input).

The crossings were listed from the draft that the run wrote: the request and
acknowledge synchronizers of the ring bridge and the BIST status synchronizer as
synchronisers, and the holding register and the core side's read data and dropped
flag as qualified by the request and acknowledge synchronizers. The cluster's resets
arrive already synchronized in the top, are timed against their clocks, and gave no
crossing.

Third run
---------

The third run, with ``--record``, passed structure, crossings (10 of 10) and
electrical (28 of 28), and wrote the cluster's row of the record. It failed only the
mutant check, on a pending row of the bench's list that no longer covers a failure:
the runs with no mutant on pass since the ring bridge fix, and the survivors stay
within the bars.

==================================  =============  =============
figure                              second run     third run
==================================  =============  =============
setup slack, slow (ns)              +0.880         +0.879
setup slack, fast (ns)              +1.550         +1.555
hold slack, slow (ns)               +0.247         +0.242
hold slack, fast (ns)               +0.040         +0.035
clock latency / skew (ns)           2.133 / 0.093  2.136 / 0.089
port skew (ns)                      0.062          0.060
router violations                   0              0
DRC markers                         0              0
LVS                                 pass           pass
IR drop                             0.048%         0.048%
power, workload (mW)                58.1           58.1
cell area (um2)                     343,974        344,235
failed checks                       4              1 (mutants)
==================================  =============  =============

Slacks are the worst over func, mbist and scan_shift, with sign-off's own extraction.
The worst setup path is the planned one, the table macro's read into the capture flops
of lane 1. The worst hold path at the fast corner runs from ``access_data_q[50]``, the
ring's write data, into lane 1's table macro. The router's own extraction put the
fast-corner hold at +0.056 ns, 21 ps above sign-off. The DRC did not check density and
did not look inside the kit's SRAMs.

The picture ``runs/pictures/rxe_cluster.png`` is drawn by ``make route-cluster``
(``flow/common/picture.tcl``) from the database of the third run.
