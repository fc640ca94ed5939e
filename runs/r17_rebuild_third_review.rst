r17: both levels rebuilt on the third review's RTL
==================================================

The BIST fence, stop and STATUS changes (RTL commits 321b48a to 2b6dfdb), the sign-off
Liberty and the extraction of r14 went into both levels, and the rebuilt databases went
through sign-off runs of their own before the recorded runs. Each run found something;
this record lists what and the fix.

What the runs found
-------------------

==============================================  ==================================================
finding                                         fix
==============================================  ==================================================
Cluster route stage: hold into the SRAM pins    the cluster's route stage repairs hold on
-0.008 ns at the fast corner by its own         extracted wires with 0.05 ns of margin, as the
extraction (the estimate had read +0.017 ns)    top's does, and fills after routing; +0.090 ns
Cluster outline 700 x 1,908.90 um, one row      the outline is held at the RTL freeze's height of
taller than at RTL freeze and over the          1,905.12 um; routed utilization 53.2%
locked die area of 1,334,000 um2
Top sign-off, electrical: ``mbist_en`` meets    port buffers on inputs under case analysis are
logic with no buffer (repair had taken the      set dont_touch
port buffer out again)
Top sign-off, structure: two drivers on         the stitching renames the cluster's scan output
``scan_out[2]``, where the cluster's scan       net once the port has moved to the chain's end
output net kept the port's name in the DEF
Top abstract reached 0.6 um past the north      rows end one row below the north edge
edge (rail and rail vias of the top row)
Views against flat timing: hold at four         an input port whose lone buffer stands over 50 um
cluster ring inputs 82 ps optimistic, since     away gets a buffer of its own at the port; the
their buffers stood 0.7 to 1.4 mm from the      views then agree within +0.003 ns
port and a Liberty pin lumps that wire
Netlist BIST check read STATUS before           the check waits four ring cycles after
MBIST_DONE could show (it now follows its       ``mbist_done``, as the interface's memory BIST
synchronizer by one ring cycle)                 section gives
==============================================  ==================================================

The cluster's run on the database before the port buffer change passed every check but
the record, whose figures were those of r10::

   PASS  slack        63 of 63 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1358 s
   FAIL  record       23 of 24 items passed
         fail excepted_endpoints: 1076, recorded as 1148 (within 0.02)

The top's run of the timing group on its rebuilt database passed slack in every mode
and corner with no pending row (the hold miss of r13 is gone) and failed only the port
buffer on ``mbist_en``.

Global route
------------

The rebuilt top's global route still leaves the gcell edges of r15 one track over.
