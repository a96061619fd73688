Mutant draws on the mainline RTL with the status-counter clear
==============================================================

The mainline RTL now holds the status-counter clear (``acs_config``, ``ID`` version 2). We ran the
sign-off command's mutant check on it three times: the default draw and the draws of seeds 3 and 7.
Each draw must catch 26 of 30 mutants over all modules and 14 of 20 in control logic. The default
draw met both bars from the start. Seeds 3 and 7 did not, and seed 3 is the draw of an earlier
release whose survivors had never been looked at.

Before any draw could run, ``design.json`` and the bench had to name the mainline's own files again.
The fold-in had taken them over from the ECO's patched copy in ``build/eco/status_clear/``, so the
main configuration read RTL, vectors and model that only ``make eco-patch`` writes. That target can
no longer build the copy, because ``rtl/``, ``tb/``, ``model/`` and ``design.json`` already hold its
patches::

  Reversed (or previously applied) patch detected!  Assume -R? [n]
  3 out of 3 hunks ignored -- saving rejects to file design.json.rej
  make: *** [mk/eco.mk:16: eco-patch] Error 1

With the paths restored (commit deb536a) the bench passed 16 of 16 items on ``tb/vectors``, which
``python3 tb/gen_vectors.py --check`` finds equal to a fresh generation.

Results
-------

The draws before the new tests ran on commit deb536a, the ones after on 9a52e09. The seed 3 draw
after ran on the same files just before they were committed.

========= =========== =========== =============== =============== ===================
Draw      All, before All, after  Control, before Control, after  Time, before, after
========= =========== =========== =============== =============== ===================
default   29 of 30    29 of 30    19 of 20        19 of 20        124 s, 125 s
seed 3    25 of 30    27 of 30    19 of 20        19 of 20        173 s, 194 s
seed 7    24 of 30    25 of 30    19 of 20        19 of 20        215 s, 175 s
========= =========== =========== =============== =============== ===================

The outputs are ``build/mut_default``, ``build/mut_seed3`` and ``build/mut_seed7`` before, and the
same names with ``_b`` after.

The reset check of commit 9054641 (section Argument (A) below) raised the draws again, on that
commit:

========= =========== =============== ====== ==========================
Draw      All         Control         Time   Output
========= =========== =============== ====== ==========================
default   30 of 30    19 of 20        112 s  ``build/mut_default_20h``
seed 3    27 of 30    19 of 20        170 s  ``build/mut_seed3_20h``
seed 7    27 of 30    19 of 20        132 s  ``build/mut_seed7_20h``
========= =========== =============== ====== ==========================

Besides these, the command proved 3 and 2 mutants equivalent in the default draw (all and control)
and set one aside, proved 2 equivalent in seed 3, and proved 4 equivalent and set one aside in seed
7. All of them were replaced by new draws.

Every draw now meets both bars. Before the reset check, seed 7 caught 25 of 30, one short of the
bar over all modules. We first argued that its five survivors over all modules change no output port
under any input that the specification allows (see below). A proof then showed that one of them,
mutant 10, does change the FIFO's writes (argument (A)). The specification's Resets section now
gives the earliest FIFO write after a core reset, and the bench checks it, which catches mutant 10
of seed 7 and mutant 12 of the default draw. Seed 7's mutant 18 was proved equivalent in the new
draw and replaced.

New tests
---------

All three cases are in ``test=config``, in the two segments whose ``LINK_DROPS`` replies the model
predicts exactly (the sixteen replies in the first of them, the rest in the last). The run grew from
21,521 to 24,516 words.

- Sixteen readbacks while the receiver is stalled fill the crossing FIFO with replies to its last
  entry, and a link reset then drops all 16. ``LINK_DROPS`` must grow by 16.
- An integration with N = 16. Every other length in the runs (8, 9 and 60) has bit 3 set, so a
  fault in that bit of the frame count did not show before.
- ``test_mode`` is high, with both resets high, over the last frames, drain and read-out of that
  integration and two readbacks. It only selects the reset source, so the core must run on as in
  function mode. The bench now drives ``test_mode`` from bit 53 of each stimulus word, and the
  generator refuses a reset while it is high, since the segments do not model a reset that bypasses
  its synchronizer.

The mutants that they catch fail with::

  seed 3, 24: BENCH FAIL test=config core cycle 8927 link word 1402: reply 112: expected 80580012 (register b value 00012), seen 80580011
  seed 3, 10: BENCH FAIL test=config core cycle 24515 link word 2921: run ended with spectra record 56 (header 40000036) not delivered
  seed 7, 2:  BENCH FAIL test=config core cycle 24515 link word 2923: run ended with spectra record 56 (header 40000036) not delivered

The passing run prints ``link reset dropped 16 replies`` for the first case.

Survivors
---------

======= ====== ============================ ========================================== =========================
Draw    Mutant Module and place             Change                                     Verdict
======= ====== ============================ ========================================== =========================
seed 3  24     ``acs_readout``, line 88     bit 0 of ``level + write + 1`` stuck at 1  caught by the sixteen
                                            in ``room_one_idle``, so a reply or header replies that a link reset
                                            is refused with 15 words in the FIFO       drops
seed 3  10     ``acs_reset_sync``, line 23  ``rst_n`` inverted in the test-mode        caught by the
                                            branch of ``u_link_pointer_reset_sync``    ``test_mode`` stretch
seed 7  2      ``acs_sequencer``, line 156  ``start_length[3]`` stuck at 1 in          caught by N = 16
                                            ``start_length - 1``
default 12     ``acs_sync``, line 14        ``u_fifo.u_link_reset_sync.stage1`` loses  argument (A), found
                                            its reset                                  wrong; caught by the
                                                                                       reset check of
                                                                                       ``test=reset_core``
seed 7  10     ``acs_sync``, line 14        the same change as default 12              as default 12
default 91     ``acs_integrator``, line 57  band 0's ``active`` stuck at 1 in          argument (B), proved
                                            ``drain_read``
seed 3  105    ``acs_integrator``, line 57  band 0's ``!first`` stuck at 1 in          argument (B), proved
                                            ``drain_read``
seed 3  12     ``acs_west_in``, line 34     ``packet_register`` loses its reset        argument (C), proved
seed 3  25     ``acs_correlator``, line 36  band 1's ``delayed_q`` loses its reset     argument (C), proved
seed 3  31     ``acs_readout``, line 116    ``reading`` loses its reset                argument (C), proved
seed 7  28     ``acs_integrator``, line 145 band 2's ``read_pending`` loses its reset  argument (C), proved
seed 7  13     ``acs_reset_sync``, line 23  ``test_mode`` inverted as the select in    argument (D)
                                            ``u_link_reset_sync``
seed 7  18     ``acs_correlator``, line 94  band 1's ``code_i[0]`` stuck at 1 in       argument (E), proved
                                            ``code_i == -1``
seed 7  30     ``acs_sequencer``, line 249  ``!pass_pair`` stuck at 1 in the new       argument (F), proved
                                            integration's pair choice
seed 7  96     ``acs_readout``, line 170    ``read_pair`` loaded in every cycle, not   argument (G), proved
                                            only on a read request
======= ====== ============================ ========================================== =========================

Mutants 91, 105 and 96 are in the control group, the rest in the group over all modules.

Why no port shows the others
----------------------------

A "never reset" mutant may either keep its value through a reset or follow its input there. Each
argument below holds in both cases. The core reset is at least 80 ns long with both clocks running
(Cowrie-ACS correlator core specification, Resets).

(A) The argument in the testbench description (Top-level testbench, section Mutants) still holds.
After a core reset the core side may take the link as up at the first ``core_clk`` edge instead of
the second, but the read-out is still in reset then and the FIFO's write pointer equals the returned
read pointer (both 0), so nothing is written and no port changes.

This argument is wrong. The read-out leaves its reset together with the FIFO's link reset
synchronizer, so it is not in reset when the mutant takes the link as up, and its write does
change. The proof section below gives the counterexample.

(B) Both make band 0's integrator read its integrating bank when the original does not: 91 in its
idle steps from a reset to the first drain, 105 in the read steps of an integration's first drained
frame. A first drained frame adds nothing to what it reads (``base`` is 0 while ``first`` is set),
and the read-out reads only the other pair's bank, through the other capture register, since a pair
in read-out is never written. So the word captured by the extra read reaches no output. The sign-off
command sets aside such reads of a RAM, but its analysis did not decide these two.

(C) Each of these registers is cleared within a cycle, or is masked until it has been loaded again.
``packet_register`` is read only together with ``valid_register``, which is reset, and both load
from the port on the first edge after the release. ``reading`` is cleared at the first edge after
the read-out's reset ends, by ``link_down`` if the link is still down and otherwise by
``finish_pair``, since no band is left after the reset. In that one cycle a stale ``reading`` could
only release a pair that is not being read (none is), load ``aborted_records`` with
``records_total`` (0 after the reset) and hold off the take of a full pair (none can be full so soon
after a reset). ``read_pending`` follows ``read_enable``, which is 0 during the reset, and the band
clock runs during the reset because ``clock_on`` resets to all ones. If it keeps a 1 through the
reset instead, it copies the capture register of pair 0, which is reset to 0, into ``read_word``,
which is 0 already, before any bank is read. ``delayed_q`` is the lag line, and a product is counted
only when the requantizer's run counter, which is reset, has seen LAGS valid band samples in a row.
By then each lag line entry in use has been shifted in after the reset.

(D) In function mode the mutant releases the link domain's own reset straight from ``link_rst_n``,
two ``link_clk`` edges early, and in test mode it does the opposite. The only register behind it is
the east output register. At the end of a link reset of at least 80 ns the FIFO is always empty. The
core side sees the reset two ``core_clk`` edges after it falls and sets its write pointer to the
returned read pointer from the fourth edge on (about 30 ns), the link side sees that pointer two
``link_clk`` edges later, and no word can be accepted during the reset. After the release, the first
new word moves the write pointer no earlier than the fourth ``core_clk`` edge (22.5 ns), and the
link side needs two more ``link_clk`` edges to see it and a third to load it. That is after the
second link edge, where the original's own reset ends, so both present the same words at the same
edges.

(E) The requantizer forms ``code_i`` as ``{valid & low, valid & (high | low)}``, so bit 1 is never set
without bit 0 and the code 2'b10 never occurs. For 2'b00, 2'b01 and 2'b11 the mutated compare gives
the same result as the original.

(F) The mutant adds, at a start where the ending integration passes its pair on, the lowest free
pair to the new integration as well. A pass needs an integration with no drained frame, whose cut
frame was discarded because it ended within 2W + 2 = 56 words of another integration's drained
frame. That integration ended at or after its drained frame, and its pair stays ended for 60 edges
and then full until its read-out has written its last word. The passing integration holds the other
pair. So at every pass both pairs are taken, no pair is free, and the added term is always false.

(G) ``read_pair`` is used only together with ``read_enable``, which is loaded on the same read
request, and ``reading_pair`` changes only when a pair is taken. In every cycle where ``read_enable``
is set, the mutant and the original hold the same ``read_pair``, and the integrators' pending pair
and bank choice take it only in those cycles.

The sign-off command proved none of these mutants equivalent. For (A), (C) and (D) it needs the
reset synchronizers and clock gates, which its proof cuts out, and (B), (E), (F) and (G) need
invariants over many cycles. We have since proved (B), (C), (E), (F) and (G) with SymbiYosys (next
sections). The same method showed that (A) is wrong. (D) is still argued from the RTL only.

Proofs of (B), (E), (F) and (G)
-------------------------------

Each proof is a property module in ``formal/`` with its own make target, built like
``make packet-events``. The modules under proof are read from ``rtl/`` unchanged, every input at
their boundary is free, and the first cycle is a core reset. The proofs are by k-induction (sby
mode ``prove``, smtbmc with yices), so they hold in every cycle and not only up to the depth. An
undecided induction, an error or the 600 s time-out fails the target. Every target has a case that
applies a small wrong change from ``tests/cases/`` to a copy of the RTL and must end in a
counterexample. All sixteen targets are in the CI step list.

(E) ``make requant-codes`` reads ``acs_requant`` alone and asserts that neither ``code_i`` nor
``code_q`` is ever 2'b10, and that each compare with -1 gives the same result as the mutated compare,
which takes bit 0 as 1. The proof covers every band, and so band 1 of the mutant. The band clock gate
only removes edges, at which the codes hold, so the free clock of the proof covers it.

(G) needs two proofs. ``make readout-pair`` reads ``acs_readout`` and its mutant side by side with
the same inputs. The mutant is made by ``formal/readout_mutant.patch``, which applies the mutation
and renames the module. Every output but ``read_pair`` is equal in every cycle, ``read_pair`` is
equal whenever ``read_enable`` is not zero, and every other register is equal, which closes the
induction. ``make integrator-pair`` reads two copies of ``acs_integrator`` whose read pairs may
differ while ``read_enable`` is low. It asserts equal bank pins (the enable, and the write flag and
address of an enabled bank, and the write data of a write), equal registers and an equal
``read_word``. The SRAM is replaced by a model with free read data (``formal/sram_free.v``), and the
read data of the two copies is assumed equal. That is sound because the pins are asserted equal: up to
the first cycle in which they differ, both copies of a bank hold the same words. The integrator runs
on the band clock, whose edges are a subset of the core clock's, so the read-out's guarantee holds at
each of them. The four integrators are the only other loads of ``read_pair``.

(F) ``make pair-pass`` reads ``acs_sequencer`` with ``acs_readout`` connected as in ``acs_core``,
because only the read-out's take of a full pair moves a pair out of turn. It asserts that a start with
``pass_pair`` set never finds a free pair. Five helper invariants close the induction. ``since_drain``
stays within 1 to 57. Before the first start nothing runs and both pairs are free. ``drained_any``
implies ``has_pair``. The running pair is ``PAIR_INTEGRATING``. While the drain spacing is busy in an
integration with no drained frame, a pair other than the running one is ``PAIR_ENDED`` with a timer
no larger than ``since_drain``. A cover run of the same module, outside CI, reached a start with
``pass_pair`` set 18 cycles after the reset: a first frame cut by a tag is drained because the spacing
is free, and the next integration is cut 8 words later. So the property is not vacuous.

(B) needs three proofs. ``make drain-read-idle`` (default 91) and ``make drain-read-first`` (seed 3
105) read ``acs_integrator`` and the mutant, made by ``formal/integrator_mutant_idle_read.patch`` or
``formal/integrator_mutant_first_read.patch``, with the same inputs. Each bank is one memory in the
property module, written by the original, and each copy's read data is the memory word at the
address that it read. The mutant must make the same bank writes (enable, address and data) and give
the same ``read_word``, and the drain engine and read-out registers must be equal. The proof assumes
that the read-out reads no bank in a cycle where either copy's drain engine uses that bank, nor in
the two cycles before. Without that assumption both mutants fail at step 4 or 5 on ``read_word``.
The margin is needed because a read-out read of a bank one cycle ahead of a drain read of it would
see the capture register loaded again before the high half is taken.

``make bank-keepout`` proves that assumption for band 0, where both mutants sit. It reads the
sequencer, the read-out and ``acs_band`` (the filter, requantizer and correlator drop out of the
proof as they reach no assertion), wired as in ``acs_core``. The engine's use of a bank there also
covers the idle reads of 91 (from a core reset to the band's first drain) and the first-frame reads
of 105. The band clock gate is replaced by a model of a gating cell, a latch and an AND
(``formal/clock_gate_model.sv``), and ``formalff -declockgate`` turns it into a clock enable of the
band registers, so the proof runs on the core clock alone. The induction is closed by 35 helper
assertions. The main ones tie the band to the last drain word while the band clock has run since
then: the drain marker is at stage ``since_drain`` of the band's pipeline, then the engine runs the
drain at step ``since_drain - 7``. An ended pair with band 0 enabled has a timer no more than 7
ahead of its drain's step, and a full pair's drain is over. The band clock is also on in the cycle
of every read-out read of band 0 and in the cycle after. The band's state changes only at its own
edges, so the two cycles after a read are the band's next two cycles, and the assumption of the
drain-read proofs holds at the band's edges.

A cover run of ``bank-keepout`` without the property, outside CI, reached a first drained frame at
step 16 and a read-out read of band 0 at step 75, four cycles after the last write of that pair's
drain, so the property is not vacuous. The case of ``bank-keepout`` fails first on a helper
invariant. With the helpers removed, the same case fails on the property itself at step 15 (a
one-off run, outside CI).

The proofs ran on commit 4223c59, each as ``make TARGET`` on a clean ``build/formal``. The first
runs of (E), (F) and (G) on 2cf9145 gave the same results. The times are wall-clock times of the
make target.

========= ======================== ===== ====== ==============================================
Argument  Target                   Depth Time   Result line
========= ======================== ===== ====== ==============================================
(E)       ``requant-codes``        8     0.3 s  ``summary: successful proof by k-induction.``
(G)       ``readout-pair``         16    2.1 s  ``summary: successful proof by k-induction.``
(G)       ``integrator-pair``      8     1.3 s  ``summary: successful proof by k-induction.``
(F)       ``pair-pass``            20    0.7 s  ``summary: successful proof by k-induction.``
(B)       ``drain-read-idle``      12    3.7 s  ``summary: successful proof by k-induction.``
(B)       ``drain-read-first``     12    3.9 s  ``summary: successful proof by k-induction.``
(B)       ``bank-keepout``         20    1.5 s  ``summary: successful proof by k-induction.``
========= ======================== ===== ====== ==============================================

Each log also ends with ``DONE (PASS, rc=0)``. The cases fail as they must:

========================= ===================================== =================================================
Case                      Wrong change                          Result line
========================= ===================================== =================================================
``requant-codes-case``    bit 0 of ``code_i`` without the low   ``failed assertion ... at requant_codes.sv:52.5-52.30
                          side, so a sample below threshold     step 2``
                          gives 2'b10
``readout-pair-case``     ``read_enable`` never cleared         ``failed assertion ... at readout_pair.sv:123.7-123.46
                                                                step 8`` (``read_pair`` with a read enable set)
``integrator-pair-case``  ``read_bank`` loaded in every cycle,  ``failed assertion ... at integrator_pair.sv:94.5-94.56
                          not only with a read pending          step 3`` (``read_bank``)
``pair-pass-case``        a frame cut by a tag never drained    ``failed assertion ... at pair_pass.sv:121.7-121.97
                                                                step 10`` (the pass finds a free pair)
``drain-read-idle-case``  a first drained frame adds the        ``failed assertion ... at drain_read.sv:95.11-95.65
                          captured word instead of 0            step 5`` (the bank write data)
``drain-read-first-case`` the same change                       ``failed assertion ... at drain_read.sv:95.11-95.65
                                                                step 5`` (the bank write data)
``bank-keepout-case``     an ended pair turns full at once,     ``failed assertion ... at bank_keepout.sv:214.9-214.42
                          while its last drain still runs       step 12`` (an ended pair with the spacing busy)
========================= ===================================== =================================================

``scripts/run_steps.sh build/ci/formal_steps`` with the sixteen targets, on 4223c59, gave
``16 passed, 0 failed`` in 20 s, each in 4 s or less.

Writing the proofs showed two loose points in (G). The mutant does change the ``read_pair`` output
of ``acs_readout``: a miter that compares every output fails at step 3, after a take with no read
request. Argument (G) holds for the core's ports, not for the read-out's. The integrators'
``read_pending_pair`` also loads ``read_pair`` at every band clock edge, not only with a read. Only
``read_bank``, which loads from it while ``read_pending`` is set, is held to those cycles. And the
fact that ``reading_pair`` changes only on a take is not needed, since the original loads
``read_pair`` in the same cycle as ``read_enable``. (E) and (F) hold as written. (B) holds, but its
reason is more than the argument says. The read-out must also keep off the bank in the two cycles
before an added read, not only in the cycle itself, and for 91 the bank is not always an integrating
one: it is bank 0, which the engine reads from the reset until the band's first drain, whichever
pair is integrating then. What keeps the read-out off is the sequencer's timing, in which a pair
turns full only after its last drain has written, and the band clock, which runs while a pair with
the band enabled is not free.

Proofs of (C)
-------------

The four registers of (C) have one proof each. A property module reads the original and two copies
of the mutated module, made from ``rtl/`` by a patch in ``formal/`` that also renames the module. In
one copy the register holds its value while the reset is low (``_hold.patch``), in the other it is
loaded at every edge as out of reset (``_follow.patch``). Yosys makes the first a flop with the
reset as its enable and the second a plain flop. Neither copy gives the register an initial value,
so it starts free. All three share every input. ``formal/reset_minimum.sv`` puts the first cycle in
reset and holds every later reset for at least 11 edges. The specification's 80 ns hold 10 edges of
the 7.5 ns core clock, and the reset synchronizer keeps the core's reset low over two more. Resets
may come again at any time. Out of reset, every output of the group is equal in every cycle, and
helper assertions on the registers close the induction. The proofs are by k-induction as before, so
they hold in every cycle, and an undecided result, an error or the time-out fails the target.

``make west-packet-reset`` (seed 3 mutant 12) reads ``acs_west_in`` alone. The valid flag is reset
and masks the packet flag in the first cycle after a reset, and both flags load from the port at
the next edge. Every output is equal in every cycle out of reset.

``make lag-line-reset`` (seed 3 mutant 25) reads the requantizer with three correlators fed by it.
The proof asserts that an entry of the lag line is equal wherever the requantizer's run of valid
samples reaches back to it, and that product-valid implies a full run. Every pre-accumulator, shadow
and drain word is then equal. Both units run on the band clock, which is the proof clock here.
Since ``clock_on`` resets to all ones, the band clock runs through a reset. The shadow clock gate is
the latch model of ``bank-keepout`` with ``formalff -declockgate``, and ``scan_en`` is free.

``make readout-reading-reset`` (seed 3 mutant 31) reads the read-out with the sequencer, one of each
per copy, and the FIFO's link reset synchronizer, which keeps the link down for the first two cycles
after a core reset. All outputs of the group are equal out of reset, except ``read_release`` in the
first cycle, where a stale ``reading`` may set it. The sequencer's registers are asserted equal, so
that release is shown to change nothing. ``records_total`` is 0 then, so ``aborted_records`` also
stays equal.

``make read-pending-reset`` (seed 7 mutant 28) reads band 2's integrator behind the latch model of
its clock gate, enabled by the sequencer's ``clock_on[2]``, with the read-out that drives its read
port. The bank pins and ``read_word`` are equal in every cycle out of reset. The SRAMs have free read
data, assumed equal while the pins are equal, as in ``integrator-pair``. A held ``read_pending``
moves into ``read_low`` and ``read_high`` over the next two band edges. The band clock runs in the
first cycle after the reset, where the read enable is still low, so in those edges the original
reads nothing and the capture register of pair 0, which the stale halves copy, still holds 0. The
argument left out that this needs the band edge of that first cycle, which the proof's helpers
assert. Had the band clock stopped there, a read at the first band edge could reach ``read_word``
through the stale halves (reasoned from the RTL, not run).

All four proofs also pass with a reset of a single cycle (one-off runs, outside CI), so none of them
rests on the reset length.

The proofs ran on commit 8ede864, each as ``make TARGET`` on a clean ``build/formal``. The times are
wall-clock times of the make target.

========= ========================== ===== ====== ==============================================
Argument  Target                     Depth Time   Result line
========= ========================== ===== ====== ==============================================
(C)       ``west-packet-reset``      16    0.4 s  ``summary: successful proof by k-induction.``
(C)       ``lag-line-reset``         13    13.8 s ``summary: successful proof by k-induction.``
(C)       ``readout-reading-reset``  16    2.0 s  ``summary: successful proof by k-induction.``
(C)       ``read-pending-reset``     16    1.4 s  ``summary: successful proof by k-induction.``
========= ========================== ===== ====== ==============================================

Each log also ends with ``DONE (PASS, rc=0)``. The cases fail as they must:

============================== ======================================== ====================================================
Case                           Wrong change                             Result line
============================== ======================================== ====================================================
``west-packet-reset-case``     the packet flag alone marks a packet     ``failed assertion ... at west_packet_reset.sv:96.7-96.35
                               word, without the valid flag             step 11`` (the outputs of the first cycle out of reset)
``lag-line-reset-case``        product-valid on every valid sample,     ``failed assertion ... at lag_line_reset.sv:145.7-145.50
                               without a full run                       step 12`` (product-valid without a full run)
``readout-reading-reset-case`` the sequencer's reset leaves pair 1 in   ``failed assertion ... at readout_reading_reset.sv:301.7-301.79
                               read-out                                 step 12`` (the sequencer's pair states)
``read-pending-reset-case``    the capture registers load at every      ``failed assertion ... at read_pending_reset.sv:278.9-278.47
                               edge, not only after a read              step 12`` (capture register of pair 0)
============================== ======================================== ====================================================

Three cases fail first on a helper. Without the helpers, in one-off runs outside CI, the lag-line case
fails on the drain word at step 16 and the read-pending case on ``read_word`` at step 13. The
reading case shows no port difference up to step 16, since pair 1, stuck in read-out in the
original, is taken only at a later integration. It fails on the pair states, which the proof asserts.

``scripts/run_steps.sh build/ci/formal_steps`` with the 24 targets and cases of ``FORMAL_TARGETS``,
on 8ede864, gave ``24 passed, 0 failed`` in 49 s. ``lag-line-reset`` took 16 s there and its case
6 s, every other step 4 s or less.

(A) and (D)
-----------

``make link-up-early`` reads the core side from the west input to the FIFO write (``acs_west_in``,
``acs_config``, ``acs_sequencer``, ``acs_readout`` and the FIFO's link reset synchronizer) three
times, with the original synchronizer and with both forms of the mutant (``formal/sync_stage_*.patch``),
on one core clock with the same core reset and free inputs. It asserts that the FIFO takes the same
words in the same cycles. That fails::

  summary:   failed assertion link_up_early._witness_.check_3646 at link_up_early.sv:55.7-55.49 step 14

The target therefore passes on the counterexample and is kept outside CI. It took 2.8 s on 8ede864.
The held form fails in the same step (one-off run). In the counterexample ``link_rst_n`` is high
through the core reset, and the first west word after it, taken at the third ``core_clk`` edge after
``core_rst_n`` rises, is a readback. The original sees the link up only after the fourth edge, since
the synchronizer is reset by the synchronized core reset. It then spends one cycle on the link
accounting and sends the reply at the sixth edge. The mutant sees the link up after the third edge,
settles the accounting in the cycle before the reply is waiting and sends it at the fifth. The FIFO
takes the reply one core cycle early. A link reset that falls in that cycle also changes which
words the FIFO takes.

So argument (A) is wrong. With clock periods of 7.5 ns and 10 ns, a ``link_clk`` edge falls between
the two ``core_clk`` edges in about three of four phases, and the reply then reaches the east port
one link cycle early. The proof does not model the link side, but the simulations below show it.

We then looked for a bench check from the specification that shows this, and found none. A one-off
simulation of ``test=reset_core`` with a probe on the FIFO's write pointer (outside the bench, with
both forms of the mutant) shows the pointer step for the first-word readback at the seventh
``core_clk`` edge after ``core_rst_n`` rises in the original and at the sixth in the mutant. The
specification (Resets) held the link down for the core side until the fourth edge, so it allowed a
write from the fifth edge on, and gave no cycle for the link accounting nor a latency from a
readback to its reply. A check bounded by the fifth edge passed on the mutant (one-off run).

The specification's Resets section now states the RTL's bound (commit ade997a): after a core reset
nothing is written into the FIFO before the seventh ``core_clk`` edge, and a written word is accepted
at the fourth ``link_clk`` edge after it at the earliest. The bench checks that no word is taken
earlier, and ``test=reset_core`` gains a first-word readback placed so that a link edge falls 3.3 ns
after the sixth core edge (commit 9054641). The original passes and both forms of the mutant fail.
They fail first on the older first-word readback of the second segment, whose phase also shows the
mutant, and with ``+max_errors=5`` on the new one at core cycle 6908::

  BENCH FAIL test=reset_core core cycle 2291 link word 321: spectra word 80700218 taken at link edge 3 after core_clk edge 2288, the seventh after core_rst_n rose, where the FIFO can first be written; a word needs four link edges to cross

The form that follows its input also fails ``test=config``, where both resets are released together.
On commit 9054641, ``signoff run signoff/acs_core.toml --only design,bench,coverage -j 6 --out
build/bench_20h`` passed 16 of 16 bench items with lines at 100% and branches at 98.5%, and the draws
are those of the second table under Results.

(D) is not proved. It needs both clocks, because the mutant's early release is harmless only if the
flush of a link reset has reached the link side by then, which takes link edges after the core
side's last pointer step. With both clocks free and no ratio, that order is not given, so we expect
a proof to need the periods. Two models of the FIFO and its mutant copy, with the reset
synchronizers of ``acs_core`` and both reset ports held for the minimum, were tried and not
committed. With both clocks as gated copies of one proof clock, the bounded check had reached step 25
after about 13 minutes. With ``multiclock on``, free clocks and the order of edges that the periods
allow (two link edges have a core edge between them, three core edges have a link edge after the
first), it compared the east valid and the core side outputs and found no difference up to step 53,
in 5 minutes. A step there is an edge of either clock, so 53 steps do not reach a link reset after
traffic. No induction was tried, and we left (D) within the time.

Bench and coverage
------------------

``signoff run signoff/acs_core.toml --only bench,coverage -j 6 --out build/bench_check`` on commit
3316951, whose bench and vectors are those of 9a52e09::

  PASS  bench        16 of 16 items passed, 11 s
  PASS  coverage     3 of 3 items passed, 13 s
  figures: bench_cycles=5704 bench_samples_per_cycle=8 bench_count_latency_cycles=7

Lines are covered at 100% (655 of 655) and branches at 98.5% (269 of 273). The twelve runs
together simulate in 4.6 s (``rtl_simulation_s``), ``test=saturation`` in 3.7 s and ``test=config``
in 0.19 s. The first run of the same command, on 9a52e09, gave the same items and figures in 14 s
and 16 s.

Commands
--------

::

  signoff run signoff/acs_core.toml --only design,bench -j 6 --out build/bench0
  signoff run signoff/acs_core.toml --only mutants -j 6 --out build/mut_default
  signoff run signoff/acs_core.toml --only mutants -j 6 --seed 3 --out build/mut_seed3
  signoff run signoff/acs_core.toml --only mutants -j 6 --seed 7 --out build/mut_seed7
  python3 tb/gen_vectors.py
  python3 tb/gen_vectors.py --check
  signoff run signoff/acs_core.toml --only mutants -j 6 --seed 3 --out build/mut_seed3_b
  signoff run signoff/acs_core.toml --only mutants -j 6 --seed 7 --out build/mut_seed7_b
  signoff run signoff/acs_core.toml --only mutants -j 6 --out build/mut_default_b
  signoff run signoff/acs_core.toml --only bench,coverage -j 6 --out build/bench_check
  make packet-events packet-events-case
  make requant-codes requant-codes-case
  make readout-pair readout-pair-case
  make integrator-pair integrator-pair-case
  make pair-pass pair-pass-case
  make drain-read-idle drain-read-idle-case
  make drain-read-first drain-read-first-case
  make bank-keepout bank-keepout-case
  make west-packet-reset west-packet-reset-case
  make lag-line-reset lag-line-reset-case
  make readout-reading-reset readout-reading-reset-case
  make read-pending-reset read-pending-reset-case
  make link-up-early
  signoff run signoff/acs_core.toml --only design,bench,coverage -j 6 --out build/bench_check_c
  signoff run signoff/acs_core.toml --only mutants -j 6 --out build/mut_default_c
  signoff run signoff/acs_core.toml --only mutants -j 6 --seed 7 --out build/mut_seed7_c
  scripts/run_steps.sh build/ci/formal_steps TARGETS AND CASES OF FORMAL_TARGETS

What failed or went unchecked
-----------------------------

- Seed 7 missed the bar over all modules, 25 of 30 against 26, until the reset check of commit
  9054641.
- ``make eco-patch`` fails on the mainline, and with it ``make ci-eco-bench`` (a CI step), the
  ECO's equivalence steps and ``signoff/acs_core_status_clear.toml``, which read the patched copy.
  We left them as they are.
- Gate-level simulation was not run, so the new ``test=config`` cases, the ``test_mode`` stretch
  among them, have not been seen on a netlist.
- Argument (A) was wrong. Default 12 and seed 7 10 are now caught by the reset check, whose bound
  the specification took from the RTL after the mutant had shown the gap.
- Argument (D) rests on reading the RTL, not on a proof, and covers function mode only. In test mode
  the mutant synchronizes the link reset that the original passes straight through.
- The specification's statement on how long a core reset holds the link down for the core side did
  not match the RTL. Commit 92b81bb changed it to the fourth edge.
- (B), (E), (F) and (G) are proved on the modules that they concern, each with free inputs at its
  boundary. Some steps between the proofs are read from the RTL and not proved: that the band clock
  gate only removes edges (E, G), that the integrators are the only other loads of ``read_pair``
  (G), that an SRAM read leaves the words unchanged, that the clock gate model behaves as the kit's
  gating cell, and the step from core cycles to band cycles (B). ``bank-keepout`` covers band 0
  only, where both mutants of (B) sit.
