Mutant draws of seeds 3 and 7 on the mended read-out
====================================================

The read-out mend of commit 95e3de2 changed the RTL after the draws of the earlier record (Mutant
draws on the mainline RTL with the status-counter clear), so the sign-off command draws other
mutants from it. We ran its mutant check with seeds 3 and 7 on commit 86cd685, whose RTL,
``design.json`` and bench are the inputs listed in both reports. Each draw must catch 26 of 30
mutants over all modules and 14 of 20 in control logic, and both draws meet both bars.

Of the eight survivors, six are mutants of the earlier draws, and each is answered there. Seed 3
mutant 29 is new and is proved to change no output (target ``read-word-reset``). Seed 3 mutant 108
is new and does change the count and spectra ports under inputs that the specification allows.
``test=tags`` now has a case for it, and the seed 3 draw catches it (section Bench case for seed 3
mutant 108).

Results
-------

=========== ========= ========= ============================== ====== ==========================
Draw        All       Control   Proved equivalent or set aside Time   Output
=========== ========= ========= ============================== ====== ==========================
default     30 of 30  19 of 20  not recorded                   191 s  see below
seed 3      27 of 30  18 of 20  1 equivalent (all)             402 s  ``build/mut_seed3_21``
seed 7      26 of 30  19 of 20  4 equivalent (all), 1 set      431 s  ``build/mut_seed7_21``
                                aside (control)
=========== ========= ========= ============================== ====== ==========================

The default draw is the final one of the record Bench cases for the read-out faults of release 2.0
(section Mutants), on the same RTL. We did not run it again. The command replaced the equivalent and
set-aside mutants by new draws. Seed 3's equivalent is mutant 22 (``read_pair`` stuck at 1 in the
branch taken on ``read_request``) and seed 7's are 3, 8, 12 and 15. Seed 7 set aside 95, an SRAM
whose read enable stays high while it writes, by the command's rule for a RAM's idle pins and
unused reads. The seed 3 run printed::

  PASS  mutants      2 of 2 items passed, 402 s
        note: survivor 12 (all): rtl/acs_west_in.sv:34: u_west_in.packet_register is never reset
        note: survivor 25 (all): rtl/acs_correlator.sv:36: u_band1.u_correlator.delayed_q is never reset
        note: survivor 29 (all): rtl/acs_integrator.sv:145: u_band3.u_integrator.read_word is never reset
        note: survivor 104 (control): rtl/acs_integrator.sv:57: '!first' stuck at 1, in the logic of u_band0.u_integrator.drain_read
        note: survivor 108 (control): rtl/acs_sequencer.sv:105: 'running & ~start_register' stuck at 1, in the logic of u_sequencer.frame_last

Survivors
---------

The arguments (B) to (G) are those of the earlier record, section Why no port shows the others.

======= ====== ============================= ========================================== ============================
Draw    Mutant Module and place              Change                                     Verdict
======= ====== ============================= ========================================== ============================
seed 3  12     ``acs_west_in``, line 34      ``packet_register`` loses its reset        argument (C),
                                                                                        ``west-packet-reset``
seed 3  25     ``acs_correlator``, line 36   band 1's ``delayed_q`` loses its reset     argument (C),
                                                                                        ``lag-line-reset``
seed 3  29     ``acs_integrator``, line 145  band 3's ``read_word`` loses its reset     argument (C), new,
                                                                                        ``read-word-reset``
seed 3  104    ``acs_integrator``, line 57   band 0's ``!first`` stuck at 1 in          argument (B),
                                             ``drain_read``                             ``drain-read-first``, the
                                                                                        earlier seed 3 105
seed 3  108    ``acs_sequencer``, line 105   ``running & ~start_register`` stuck at 1   changes the ports, caught
                                             in ``frame_last``                          by ``test=tags`` now
seed 7  13     ``acs_reset_sync``, line 23   ``test_mode`` inverted as the select in    argument (D), argued, not
                                             ``u_link_reset_sync``                      proved
seed 7  18     ``acs_correlator``, line 94   band 1's ``code_i[0]`` stuck at 1 in       argument (E),
                                             ``code_i == -1``                           ``requant-codes``
seed 7  28     ``acs_integrator``, line 145  band 2's ``read_pending`` loses its reset  argument (C),
                                                                                        ``read-pending-reset``
seed 7  30     ``acs_sequencer``, line 249   ``!pass_pair`` stuck at 1 in the new       argument (F), ``pair-pass``
                                             integration's pair choice
seed 7  96     ``acs_readout``, line 172     ``read_pair`` loaded in every cycle, not   argument (G),
                                             only on a read request                     ``readout-pair`` and
                                                                                        ``integrator-pair``
======= ====== ============================= ========================================== ============================

Mutants 104, 108 and 96 are in the control group, the rest in the group over all modules. Seed 7's
13, 18, 28 and 30 are the same changes as the seed 7 mutants of those numbers before. Seed 7's 96 is
the earlier one too, at line 172 now instead of 170, since the mend changed the lines above it.

Seed 3 mutant 104 is the earlier 105. Both make ``!first`` a constant 1 in ``drain_read`` of band 0
at line 57 of ``acs_integrator``, and that file has not changed since commit 11579fc, before either
draw. Only the number differs. ``formal/integrator_mutant_first_read.patch`` makes exactly this
change, and ``drain-read-first`` passes on 86cd685.

Band 3's read word (seed 3 mutant 29)
-------------------------------------

``read_word`` is the 32-bit register beside the banks that offers the read-out one half of a bank
word at a time. It loads only when ``read_low`` or ``read_high`` is set, and both are reset, so
after a core reset the mutant keeps a stale word until the band's first read. The read-out takes a
band's word only through ``word_select``, in the two cycles that follow the edges loading the low
and the high half of a read of that band. The band clock runs over every such read, because the pair
in read-out holds the band, and ``clock_on`` stays set while a pair with the band enabled is ended,
full or being read. So every word that the read-out takes from band 3 was loaded after the reset,
and the stale word reaches no port. This is argument (C), "masked until it has been loaded again".

``make read-word-reset`` reads band 3's integrator behind the latch model of its clock gate, with
the sequencer and the read-out, one of each per copy, for the original and both forms of the mutant
(``formal/integrator_word_hold.patch`` and ``formal/integrator_word_follow.patch``). The gate takes
``clock_on[3]`` of its own copy's sequencer. The drain start and drain word, the other bands' read
words, the FIFO side, ``link_down`` and ``scan_en`` are free inputs shared by all three, so the
group allows more than the core does. After a core reset of the minimum length, every output of the
group is equal in every cycle, the read-out's FIFO write data among them. The mutants' ``read_word``
itself is not asserted equal.

The helpers assert that every other register of the three units is equal, that the pair in read-out
is being read and holds every band that the read-out has left or has selected, and that an ended,
full or read pair with band 3 enabled has the band clock on. A read of band 3 is in the integrator's
``read_pending``, ``read_low`` and ``read_high`` one, two and three cycles after its read enable,
and the words of the three copies are equal in the cycles where the read-out selects band 3. The
SRAMs have free read data, assumed equal between the copies, as in ``read-pending-reset``.

A cover run of the same module, outside CI, reached at step 11 a held word of 80000000 against the
original's 0 in the first cycle after the reset. At step 88 it reached the first read of band 3,
after an integration with band 3 alone had ended, turned full and been taken. The read-out selected
the word in the first cycle after the edge at which ``read_low`` loaded it, and the held word stayed
stale until that edge.
So the proof covers the difference that the mutant makes. The proof also passes with a reset of a
single cycle (one-off run).

The case ``tests/cases/readout_select_reset_high.patch`` resets the read-out's ``word_select`` to
all ones, so that a reply in the first cycle after a reset also takes every band's word. The
original's ``read_word`` is 0 there and changes nothing, but the mutants' stale word does. The case
fails first on a helper, the word select against the band select. Without the helpers, in a one-off
run, it fails on the outputs of the follow form at step 12.

The proof takes about 15 s, nearly all of it the induction step, and the group with one mutant
copy instead of two took 5.5 s (one-off run).

A start tag on the last word of a frame (seed 3 mutant 108)
-----------------------------------------------------------

``frame_last`` marks the 128th word of a frame. The original masks it with ``running &
~start_register``. Out of reset ``frame_position`` is 0 until the first start, so the mask matters
only in the first word of an integration, where ``start_register`` is set. There
``frame_position`` is 127 exactly when a start tag falls on the 128th word of a running frame, and
the frame that the tag cuts ends on the word before, 127 words long. The specification allows that
tag (Cowrie-ACS correlator core specification, Frames and integrations), since any tag 8 words or
more after the previous start ends the running integration.

The mutant then also takes the start word as a frame end of the old grid. It reports a one-word
count window, and it drains the start word as a one-word frame into the old integration's pair,
whether or not the drain is free. In the run below the cut frame had been drained one word
earlier, and the record of that pair shows the one-word frame's sums in place of the cut frame's.
When the tag falls in the last frame of an integration, the mutant's ``auto_start`` also starts an
extra integration of one word (read from the RTL, and seen in the bench case below).

A one-off vector file, written outside the repository with the generator's own scenario code, has
40 sample words, a start tag, and a second start tag 127 words after it, followed by 24 frames and
the status readbacks. A copy of the bench, built with Verilator and the latch model of the clock
gate, passes it on the original and fails on the mutant::

  BENCH FAIL test=tag127 core cycle 190 link word 0: count window 1 ending at cycle 310: band 0 count expected 72, seen 2 (at latency -120)
  BENCH FAIL test=tag127 core cycle 190 link word 0: count window 1 ending at cycle 310: samples expected 128, seen 1
  BENCH FAIL test=tag127 core cycle 328 link word 55: spectra record 0 (sequence 0 band 0) word 1 (bank word 0 bits  31:0): expected 00000053, seen 00000002

Core cycle 190 is seven cycles after the second tag's word. The same copy passes ``test=tags`` and
``test=gaps`` on the mutant. The sequencer alone with the two tags differs from the original in
``word_frame_end``, ``word_drain``, ``word_window_end`` and ``window_report`` in the tag's word and
in ``drain_first`` after it. A start tag on the 128th word of a frame therefore catches the mutant
at the count port.

Bench case for seed 3 mutant 108
--------------------------------

``test=tags`` goes on after its earlier stimulus, which is unchanged, with two start tags on the
128th word of a frame (``tags_frame_end`` in the vector generator, commit 88e37c6). The first falls
in the seventh frame of an integration with N = 9, the second in the ninth and last frame of the
next one, where the automatic start would have come with the following word. Each cuts its frame
to 127 words, which is drained because the drain is free. The run grows from 15,148 to 19,498 core
cycles and takes 0.17 s on the RTL. No run was added, so the bench keeps its 12 runs.

On the RTL the run passes (``build/so_bench``)::

  PASS  bench        16 of 16 items passed, 18 s

We copied the tree to ``build/mutant_tree``, made ``frame_last`` at line 105 of
``rtl/acs_sequencer.sv`` read ``1'b1 & (frame_position == 7'(FRAME - 1))`` and ran the same
checks there (``build/so_bench_mut``). Only ``test=tags`` fails::

  FAIL  bench        15 of 16 items passed, 19 s
          fail run/test=tags: BENCH FAIL test=tags core cycle 15481 link word 3304: count window 129 ending at cycle 15601: band 0 count expected 75, seen 2 (at latency -120)

Core cycle 15481 is seven cycles after the first tag's word, where the mutant reports a one-word
window. The draw's own run of mutant 108 stops on the same line. With ``+max_errors=400`` the
mutant's run also shows the second tag. The mutant drains the tag's word into the ended
integration, whose records differ, and starts again with the next word. The integration of the tag
then lasts one word, has no drained frame and is dropped, so the records after it carry sequence
numbers one higher and ``DROPPED`` reads 3 instead of 2. A one-off vector file with the second tag
alone fails on the mutant too, at ``count window 131 ending at cycle 15857: samples expected 128,
seen 1``, and passes on the RTL.

The draws were run again on commit 88e37c6:

=========== ==================== ==================== ====== ===================
Draw        Before               After                Time   Output
=========== ==================== ==================== ====== ===================
seed 3      27 of 30, 18 of 20   27 of 30, 19 of 20   298 s  ``build/mut_seed3``
default     30 of 30, 19 of 20   30 of 30, 19 of 20   272 s  ``build/mut_default``
=========== ==================== ==================== ====== ===================

The figures before are those of the table in section Results, the default draw's from the earlier
read-out record on the same RTL. The RTL, the model and ``design.json`` have not changed since
commit 86cd685. Seed 3 keeps its survivors 12, 25, 29 and 104, and mutant 22 is again proved
equivalent. The default draw's one survivor is still 91. It proved 2, 6 and 21 (all) and 96 and
107 (control) equivalent and set aside 10, a clock gate's test enable, by the command's rule for
scan mode. Lines stay at 100% and branches at 98.5% in both. The seed 3 run printed::

  PASS  mutants      2 of 2 items passed, 298 s
        note: survivor 12 (all): rtl/acs_west_in.sv:34: u_west_in.packet_register is never reset
        note: survivor 25 (all): rtl/acs_correlator.sv:36: u_band1.u_correlator.delayed_q is never reset
        note: survivor 29 (all): rtl/acs_integrator.sv:145: u_band3.u_integrator.read_word is never reset
        note: survivor 104 (control): rtl/acs_integrator.sv:57: '!first' stuck at 1, in the logic of u_band0.u_integrator.drain_read

Proof runs
----------

The targets ran on commit a9510e5, each as ``make TARGET`` on a clean ``build/formal``. The times
are wall-clock times of the make target.

========= ======================== ===== ====== ==============================================
Argument  Target                   Depth Time   Result line
========= ======================== ===== ====== ==============================================
C         ``read-word-reset``      16    14.9 s ``summary: successful proof by k-induction.``
B         ``drain-read-first``     12    5.8 s  ``summary: successful proof by k-induction.``
========= ======================== ===== ====== ==============================================

=========================== ========================================= ======================================================
Case                        Wrong change                              Result line
=========================== ========================================= ======================================================
``read-word-reset-case``    the read-out's word select resets to all  ``failed assertion ... at read_word_reset.sv:437.9-437.83
                            ones                                      step 11`` (word select against band select)
=========================== ========================================= ======================================================

``scripts/run_steps.sh build/ci/formal_steps`` with the 26 targets and cases of
``FORMAL_TARGETS``, on a9510e5, gave ``26 passed, 0 failed`` in 106 s on a loaded machine.
``read-word-reset`` took 22 s there, ``lag-line-reset`` 25 s and every other step 9 s or less.
A run of the same steps just before the commit, with only a comment different, took 88 s.

Commands
--------

The seed 7 draw ran the same checks with ``--seed 7`` into ``build/mut_seed7_21``.

::

  signoff run signoff/acs_core.toml --only design,bench,coverage,mutants -j 2 --seed 3 --out build/mut_seed3_21
  make read-word-reset read-word-reset-case drain-read-first
  scripts/run_steps.sh build/ci/formal_steps TARGETS AND CASES OF FORMAL_TARGETS

The bench case and the draws after it ran as follows, the mutant's bench in ``build/mutant_tree``.

::

  python3 tb/gen_vectors.py
  python3 tb/gen_vectors.py --check
  python3 -m pytest -q model
  signoff run signoff/acs_core.toml --only design,bench -j 3 --out build/so_bench
  signoff run signoff/acs_core.toml --only design,bench -j 3 --out build/so_bench_mut
  signoff run signoff/acs_core.toml --only design,bench,coverage,mutants -j 3 --seed 3 --out build/mut_seed3
  signoff run signoff/acs_core.toml --only design,bench,coverage,mutants -j 3 --out build/mut_default

What failed or went unchecked
-----------------------------

- Seed 3 mutant 108 changes the count and spectra ports. ``test=tags`` catches it since commit
  88e37c6, and before that it survived every bench run.
- The default draw was not run again on 86cd685. Its figures there are those of the earlier
  read-out record, on the same RTL. It ran on 88e37c6 with the bench case.
- ``read-word-reset`` covers band 3, where the mutant sits. It rests, like the earlier proofs, on
  the clock gate model behaving as the kit's gating cell and on SRAM reads leaving the words
  unchanged. The FIFO and the east port are outside the group, and they only take the read-out's
  outputs.
- Argument (D) for seed 7 mutant 13 is still argued from the RTL only.
- The one-off runs for mutant 108 used a copy of the bench built outside the sign-off command, with
  the latch model in place of the kit's gating cell. They are not committed, and neither is the
  vector file with the second tag of the bench case alone, which ran on the sign-off command's
  bench builds.
- The seed 7 draw was not run again after the bench case.
