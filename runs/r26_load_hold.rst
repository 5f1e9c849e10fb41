.. ============================================================================
.. r26_load_hold.rst    Run R26: load hold rounds in release 1.1's bench
.. ============================================================================

=====================================================
R26: the load hold in release 1.1's bench and mutants
=====================================================

1. Cause
========

The control draw of the mutant check left one survivor on both releases,
``pimc_config.sv:142: u_loop.u_fir.history_clear[0] stuck at 0`` (mutant 92
of 1.1's draw). The bench notes called it equivalent, because the
pass-through samples after an enable push zeros through the FIR history
before any sample reads it. That reasoning left out a third reader of the
same net. ``history_clear`` also restarts the counter of the load hold
(``settle``), and with the mutant path 0's counter stays settled from reset
on. A LOAD of path 0 right after a DISABLE of the enabled path is then
written at the first slot from t + 2 on instead of in the write cycle
w >= max(t + 2, s_d + 12) of the specification (section 6, Clear engine and
loads), and a STAGE, LOAD or ENABLE word inside the hold is taken instead of
refused. No case of either bench loads path 0 after disabling it, so the
mutant survived.

2. Fix
======

The sign-off accepts at most twelve bench runs, so the new probing is a
second part of release 1.1's run ``load`` (eco/model.patch), after a second
reset in cycle 3240. Each path in turn carries line-rate adapting traffic,
is disabled, and is loaded in the next cycle. A STAGE, LOAD or ENABLE word
of the path inside the hold must be refused, with its alarm seen and
cleared, and the same kind of word in the write cycle w (17 to 20 cycles
after the DISABLE word) must be taken. The path is then enabled again, and
the residuals must show the loaded points. The generator's check fails the
case on the model variants without the load hold (``load_hold=False``: 24
loads taken instead of 20) and without the STAGE refusal. Up to the second
reset, the run drives the stimulus lines of release 1.0's run unchanged (a
diff of the two .stim files finds no other line than the title and the
cycle count), and its checks there read only those cycles.

Release 1.0's bench is frozen as released and keeps the survivor; its notes
(tb/README.rst, section 7) now give the correct analysis.

3. Results
==========

On a copy of the patched RTL with ``history_clear[0]`` tied to 0 for every
reader, the run ``load`` fails: with assertions on, the scatter's check
stops it when the early load write meets a write-back of path 0 in bank 3
(pimc_scatter.sv:302), and with ``+verilator+noassert`` it prints
``MISMATCH cycle 3543 stat_alarm expected 1 actual 0`` and ``BENCH FAIL``
with 1,832 mismatches, none before the second reset. On the patched RTL it
passes.

``signoff run signoff/pimc_eco.toml --only
lock,design,bench,coverage,mutants,gatesim -j 8 --out build/signoff/eco-load``
ran with the patches of commit ``03d2ee0`` on R23's netlists from 11:40 to
11:46 UTC:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        15 of 15 items passed, 75 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  gatesim      24 of 24 items passed, 366 s
   PASS  mutants      2 of 2 items passed, 371 s
   SIGNOFF PARTIAL pimc_eco (not signed off): 6 passed; not run: size, equiv, ...

The mutant figures before and after are compared in the following table.

.. table:: Mutants of release 1.1

   ==============  ========================  =============================
   Draw            R23 (bench of d2721fe)    R26 (hold rounds in ``load``)
   ==============  ========================  =============================
   all modules     29 of 30                  29 of 30
   control logic   19 of 20                  20 of 20
   survivors       23 and 92                 23
   ==============  ========================  =============================

Mutant 92 is caught by ``test=load``. The survivor left, mutant 23 (bit 8 of
the W0 numerator in pimc_weights), is the one that ``make mutant-weights``
shows equal over all 65,536 envelopes.

``make eco-checks THREADS=4`` then ran every own check on R23's final
database with the same patched tree, from 11:47 to 12:16 UTC, and ended
with ``eco-checks: every own check passed on build/eco/13_final.odb``. The
netlist bench ran the twelve runs, ``load`` with its hold rounds among
them, on the final netlist:

.. code-block:: text

   netlist bench: load passed, BENCH 0 mismatches, 0 figure errors, 0 case errors
   NETLIST BENCH PASS 12 of 12 tests on build/scan-shift-eco/pimc_sim.v
   netlist-bench-bad: the bench failed on the netlist with a broken residual flop, as it must

4. Not run
==========

R26 is a partial run: the command's other groups, which read the layout,
were not run with the new bench. The full sign-off of release 1.1 with it
is part of the clean run R24 (runs/r24_clean_signoff.rst). The release run
of release 1.1 (runs/release_1_1.rst) was made with the bench of commit
``d2721fe`` and was not repeated.
