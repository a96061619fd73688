Mutant draws on the mended sequencer
====================================

The sequencer mend of commit 8fdc371 changed the text of the pair-state logic, so the sign-off
command draws other mutants from it. We ran the default draw and the draws with seeds 3 and 7 on
commit 07d24a6, whose RTL and bench are those of the release. Each draw must catch 26 of 30 mutants
over all modules and 14 of 20 in control logic, and all three meet both bars.

Results
-------

=========== ========= ========= ================================ ====== ===============================
Draw        All       Control   Proved equivalent or set aside   Time   Command
=========== ========= ========= ================================ ====== ===============================
default     30 of 30  18 of 20  2 equivalent, 2 set aside (all), 204 s  ``--only lock,design,bench,``
                                1 equivalent (control)                  ``coverage,mutants -j 6``
seed 3      27 of 30  19 of 20  1 equivalent (all)               267 s  ``--only lock,design,bench,``
                                                                        ``mutants --seed 3 -j 4``
seed 7      26 of 30  19 of 20  4 equivalent (all), 1 set aside  252 s  ``--only lock,design,bench,``
                                (control)                               ``mutants --seed 7 -j 4``
=========== ========= ========= ================================ ====== ===============================

Coverage in the default run was lines 100% (651 of 651) and branches 98.9% (266 of 269). The
default run printed::

  PASS  mutants      2 of 2 items passed, 204 s
        note: all: set aside by rule, without proof, and redrawn: 10, 21. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 91 (control): rtl/acs_integrator.sv:57: u_band0.u_integrator.active stuck at 1 in 'active && !step[0]', in the logic of u_band0.u_integrator.drain_read
        note: survivor 107 (control): rtl/acs_integrator.sv:145: u_band3.u_integrator.read_high stuck at 1

Survivors
---------

The seed 3 survivors (12, 25, 29 and 104) and the seed 7 survivors (13, 18, 28, 30 and 97) are the
mutants of the record *Mutant draws of seeds 3 and 7 on the mended read-out*, each with the same
verdict there. Seed 7's 97 is that record's 96 (``read_pair`` loaded in every cycle), renumbered.
Default survivor 91 is the one answered in the testbench description.

Default survivor 107 is new to the default draw. It makes ``read_high`` of band 3's integrator a
constant 1 where it selects the high half, so ``read_word`` loads the high half of the captured
word at every edge without ``read_low``, not only at the edge after the low half. The read-out takes
a band's word only in the two cycles after the edges that load the low and the high half, and at
those edges both forms load the same half, so no output changes. ``make read-high-stuck`` proves
this. It puts band 3's integrator behind its gate, with the sequencer and the read-out, beside a
copy with the mutant (``formal/integrator_high_stuck.patch``), and shows every output and every
register but ``read_word`` equal in every cycle after a core reset of the minimum length. The
helper assertions are those of ``read-word-reset``. The proof passed by k-induction in a few
seconds, and its case (``tests/cases/readout_select_reset_high.patch``, the read-out's word select
reset to all ones) failed at step 11. Both are in CI.

Not run
-------

The gate-level bench with the new segments runs only in the full sign-off.
