r01: cluster sizing
===================

The flow buffer depth PAYLOAD_BYTES is the parameter that moves the cluster's size
most. The plan asks for the value in 32 to 96 that brings the cluster nearest its
planned 16,000 cells. We synthesized the cluster at the slow corner with each end and
the middle of the range (logic cells leave out buffers, ties and the five macros).

==============  =========  ===========  =========
PAYLOAD_BYTES   all cells  logic cells  registers
==============  =========  ===========  =========
32              8,439      7,724        2,263
64              10,528     9,496        2,827
96              13,270     11,814       3,397
==============  =========  ===========  =========

No value reaches 16,000, so we set 96, the nearest, and the planned size is
corrected in the specification. The top came out at 26,575 logic cells against a
planned 13,000, since the shared reorder buffer of 32 entries of 84 bits (2,688
flops and their read and write logic) replaced the plan's 16 slots.
