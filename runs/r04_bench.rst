r04: first bench runs
=====================

The first sign-off bench run on the complete RTL passed 12 of 16 items. Each failure
was traced to the RTL or to the bench's reading of the interface:

===============  ============================================================  =====================
run              seen                                                          fix
===============  ============================================================  =====================
one_busy         ACTIVE 0x22: light traffic opened cluster 1, since a port     RTL: a chosen context
                 chose its next context while its own was not eligible         moves down when a
                                                                               lower one is empty
ring_access      fetch 8 ring cycles after a read returned old data; no        interface: FETCH_DELAY
                 OVERRUN for a packet behind a pending access                  16 and one waiting
                                                                               access per node
verdict_full     ACTIVE counted 29 entries with 30 held                        RTL: the entry in the
                                                                               egress register counts
mbist            TREADY 1 for two cycles after mbist_en rose                   interface: TREADY
                                                                               falls from the second
                                                                               edge
===============  ============================================================  =====================

A private probe then showed the full-load run scanning one byte in every cluster
slot of its window. The bench's first rate figure (3.832 Gb/s) came from counting
whole verdicts in a window, which trails the bytes scanned by the change in partly
scanned data; the bench now takes the least-squares slope of released bytes over
the window and reads 3.8402 Gb/s. The same probe found a ring bridge fault (a third
packet behind a waiting access was written with the second packet's data), fixed
before the rate was measured again. After these changes all 16 items passed.
