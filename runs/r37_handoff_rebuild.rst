r37: hand-off of release 4.0, clean rebuilds and CI
===================================================

Release 4.0's hand-off changes no layout: the README was cut down, the release notes moved
to ``doc/``, the enable-mutant survivors were built from their RTL (r35), and the
derivative's bench gained a test (r36). This run shows that every released make target
still gives r34's routed DEFs, that the README's commands work in a clean clone, and that
CI passes with the new checks. Every clone below is a fresh clone of the repository with
``build/`` a link to an empty cache folder. The sign-off figures of every product stay
those of their release runs (r34 for release 4.0).

Runs
----

=========  ==================================================  ==============  ==============
commit     run                                                 time            result
=========  ==================================================  ==============  ==============
6a6d539    the README's commands for release 4.0 (below)       7 min 30 s      every one
                                                                               exit 0
d357919    ``make lp``, ``s64``, ``grade``, ``metal``,         11 min 32 s     exit 0, DEFs
           one after another                                                   as r34's
307c229    CI (``.ci/run``, empty HOME, ``THREADS=8``),        24 min 51 s     25 passed,
           with ``capture-survivors-built`` as a step                          0 failed
3a3a3fa    CI (``.ci/run``, empty HOME, ``THREADS=8``)         23 min 17 s     24 passed,
                                                                               0 failed
3a3a3fa    ``make lp``, ``s64``, ``grade``, ``metal``,         12 min 25 s          exit 0, DEFs
           one after another
=========  ==================================================  ==============  ==============

The README's commands, as a new user runs them for one product: ``make lp`` (124 s),
``make lp-make LP_TARGETS=capture-gates`` (13 s, 13 of 13 cases), ``pin-order`` (1 s),
``latency`` (3 s, worst 13 cycles), ``views`` (95 s, 38 files) and ``make lp-ports``
(214 s). Every one worked as written, so nothing in the README had to change for it.

Routed databases
----------------

MD5 of each DEF, first eight digits, in the clean clone of 3a3a3fa:

=========================  ================  ==========  ==========
database                   built by          r34         r37
=========================  ================  ==========  ==========
release 4.0 cluster        ``make lp``       2c14f3e1    2c14f3e1
release 4.0 top            ``make lp``       1f42c195    1f42c195
release 3.0 cluster        ``make s64``      1b4cfb34    1b4cfb34
release 3.0 top            ``make s64``      080ec8f2    080ec8f2
release 2.0 cluster        ``make grade``    c5225b6e    c5225b6e
release 2.0 top            ``make grade``    ecd9f2ad    ecd9f2ad
release 1.2 cluster        ``make metal``    34f10332    34f10332
release 1.0 top, 9_fill    ``make metal``    860dac6f    860dac6f
release 1.2 top, 11_metal  ``make metal``    c4e18639    c4e18639
=========================  ================  ==========  ==========

The release 4.0 GDS files are r34's too (cluster ``a9e96080``, top ``41a907f1``). The clone
of d357919 gave the same nine DEFs.

CI
--

At 307c229 CI carried ``capture-survivors-built`` (133 s) and the derivative's two
split-write steps (10 s), and took 24 min 51 s, with a 4-thread run of ``make lp-mutants``
beside it for part of the time. Commit 3a3a3fa leaves the survivors to ``make signoff``; CI
then took 23 min 17 s with nothing else running, against 20 min 11 s at dcdfad9 (r34). The
two new steps take 12 s. The derivative's two sign-off steps took 247 s and 268 s, and their
``mutants`` items 245 s and 267 s; the rest of the difference was not traced, so CI stays a
little over its 20-minute aim.

The derivative's sign-off steps with the new test, from the CI logs at 3a3a3fa::

  PASS  bench        16 of 16 items passed, 41 s        (rxe_top-s64)
  PASS  mutants      2 of 2 items passed, 245 s
  PASS  bench        16 of 16 items passed, 117 s       (rxe_cluster-s64)
  PASS  mutants      2 of 2 items passed, 267 s
  s64-split-write: table_word3_alone caught and the unmutated copy passed with seeds 1 2 3 4 5
  eco_mutants: 0 of 1 caught, 1 survived: table_word3_alone      (bad input, refused)

What was not run
----------------

* No product was signed off again, since every DEF is r34's. ``make signoff`` now also runs
  ``capture-survivors-built`` and its bad input; no ``make signoff`` has run with them (r35
  ran both targets on their own).
* ``make lp-mutants`` passed (103 s, 17 of 25 caught, the 8 survivors listed) after the mutant
  script gained the options that ``s64-split-write`` uses.

Excerpt: ``runs/excerpts/r37_handoff.txt``.
