r35: the enable mutants' survivors built from their RTL
========================================================

Release 4.0's enable-mutant run leaves 8 survivors, which the bench cannot tell from the
design. Until now each was refused only as a hand edit of the placed cluster netlist
(``make capture-survivors``). ``make capture-survivors-built`` builds each survivor from its
own RTL instead: the mutant's find and replace, applied by the mutant run's own code to a copy
of the build's applied sources, then the build's synthesis, floorplan, power grid and
placement with scan stitching, with the build's constraints and layout settings, each in a
folder of its own under ``build/lp_survivors``. The check that must refuse the copy then reads
its placed, scan-stitched netlist: the capture check with the release's 13 cases for seven of
them, and the scan shift check for ``word_test_enable_tied_low``. A copy counts as refused only
when the check fails with the expected line, the same lines that ``capture-survivors``
requires.

Before any copy is checked, the target builds the build's own placed netlist and runs the
capture and scan shift checks on it, which pass. The unmutated sources are then built through
the same copy machinery, and their placed netlist must equal the build's byte for byte, which
it does. A refusal therefore comes from the mutant alone.

=======  ===============================================  =====  ===========================
commit   run                                              time   result
=======  ===============================================  =====  ===========================
307037d  ``make capture-survivors-built``, empty build    157 s  exit 0, 8 of 8 refused
         folder, ``THREADS=4``
307037d  ``make capture-survivors-built-bad``             110 s  exit 0, the unmutated
                                                                 netlist refused as a whole
307037d  ``make lp-make LP_TARGETS=capture-survivors``    170 s  exit 0, the 8 hand-made
                                                                 copies refused as in r34
=======  ===============================================  =====  ===========================

Results
-------

Cell counts are those of synthesis (all cells, logic cells without buffers and ties, buffers
and ties) and of placement (instances). Every copy has the build's 3,399 registers, 5 macros
and 56 clock gates, and places in a die 691.20 or 691.68 um wide at 1,905.12 um.

.. list-table::
   :header-rows: 1

   * - copy
     - RTL change
     - check
     - result
     - failing line (the first)
     - synthesis
     - placed
   * - build (unmutated)
     -
     - both
     - passed
     - capture 13 of 13 cases, scan shift 2,143 flops behind 56 gates
     - 8,471 (7,936, 530)
     - 12,194
   * - word_strobe_dropped
     - word gate enable from the pointer decode alone
     - capture
     - refused, 0 of 13 cases
     - case word:0:0: 19 of 2108 bits of the other banks changed, behind
       g_flow[1].u_buffer.g_word[0].u_gate.u_cell
     - 8,477 (7,948, 524)
     - 12,213
   * - head_gate_free_only
     - head gate enable ``!head_valid_q || head_done``
     - capture
     - refused, 0 of 13
     - case word:0:0: 37 of 2108 bits changed, behind both flows' u_head_gate.u_cell
     - 8,465 (7,931, 529)
     - 12,166
   * - access_gate_open
     - access gate enable tied high
     - capture
     - refused, 1 of 13 (access)
     - case word:0:0: 34 of 2108 bits changed (access_address_q[4]), behind
       u_access_gate.u_cell
     - 8,462 (7,924, 533)
     - 12,159
   * - verdict_gate_open
     - verdict gate enable tied high
     - capture
     - refused, 2 of 13 (verdict)
     - case word:0:0: 41 of 2108 bits changed (vrd_context[11]), behind
       u_verdict_builder.u_gate.u_cell
     - 8,475 (7,942, 528)
     - 12,193
   * - buffer_test_enable_test_mode
     - flow buffers' gates take test_mode as test enable
     - capture
     - refused, 0 of 13
     - case word:0:0: 974 of 2108 bits changed, behind the segment and word gates of both
       flows
     - 8,475 (7,935, 535)
     - 12,249
   * - access_test_enable_test_mode
     - access gate takes test_mode as test enable
     - capture
     - refused, 1 of 13 (access)
     - case word:0:0: 39 of 2108 bits changed (access_address_q[1]), behind
       u_access_gate.u_cell
     - 8,466 (7,933, 528)
     - 12,159
   * - verdict_test_enable_test_mode
     - verdict gate takes test_mode as test enable
     - capture
     - refused, 2 of 13 (verdict)
     - case word:0:0: 43 of 2108 bits changed (vrd_context[10]), behind
       u_verdict_builder.u_gate.u_cell
     - 8,476 (7,935, 536)
     - 12,140
   * - word_test_enable_tied_low
     - word gates' test enable tied low
     - scan shift
     - refused, both chains lost
     - gated word: 1680 of 1680 flops not shifted
     - 8,485 (7,950, 530)
     - 12,192

Synthesis kept every mutant's effect. The two gates whose enable is tied high stay in the
netlist with GATE on the tie-high net, so the capture check finds their banks and sees them
written in every case but their own. No survivor is a miss.

The scan shift check on the tied-low copy
-----------------------------------------

The hand-made copy of ``word_test_enable_tied_low`` fails the scan shift check with 48 lines
of the form ``gate ...g_word[N].u_gate.u_cell: open on 896 of 3591 shift edges``. The copy
built from the RTL fails it with both chains lost (1,828 of the last 1,828 bits unknown) and
every gated group unshifted, and names no gate. The target therefore requires the word group's
line (``gated word: N of N flops not shifted``) for this copy, not the 48 gate lines.

The cause is the chain order of the copy's own placement. The word gates' enable decodes
``in_valid_q`` and the write pointers. In the build's chains ``in_valid_q`` is the first flop
of chain 1, so it takes known values from the first shift edge and the tied-low gates are
seen shut. In the copy it is flop 1,698 of chain 0, behind word flops, which the shut gates
leave unknown: the decode then stays unknown, so do the gates' outputs and every word flop,
and the unknown values spread along both chains. A probe of the copy (a copy of the shift
bench outside the repository, counting unknown gate outputs one nanosecond after each clock
edge) showed all 48 word gates' outputs and ``in_valid_q`` unknown on all 3,591 shift edges,
and the other 8 gates known. The bench counts an edge into an unknown value as a rising edge,
so the check reports the word gates as open on every edge. The refusal still comes from the
mutant, but the check's lines would not by themselves point to the word gates.

What failed, and what was not checked
-------------------------------------

* Our first run of the scan shift check on the tied-low copy, by hand before the target was
  written, looked for the hand-made copy's gate lines and found none. The cause is given
  above. The check itself was not changed.
* The copies stop at placement. Their clock trees, routing and sign-off were not run, since
  both checks read the placed, scan-stitched netlist, as ``capture-survivors`` does.
* ``capture-survivors`` is kept unchanged beside the new target. From commit cf9108a on,
  ``make signoff`` runs ``capture-survivors-built`` and its bad input after the checks against
  release 1.2; no ``make signoff`` has run since.

Excerpt: ``runs/excerpts/r35_survivors_built.txt``, copied from the output of both runs at
307037d and from the tied-low copy's check log.
