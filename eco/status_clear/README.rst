Release 1.2: status counter clear
=================================

Release 1.1 stays frozen. Release 1.2 is the patches in this folder, applied to a copy of ``rtl/``,
``tb/``, ``model/`` and ``design.json``. A write packet to ``DROPPED`` (0xA), ``LINK_DROPS`` (0xB),
``RB_REJECTED`` (0xC) or ``DISCARDED`` (0xD) sets that counter to 0 in the word in which the packet is
taken, and ``ID`` reads version 2 (Cowrie-ACS interface, Registers and Requests that meet).

Patches
-------

================ =======================================================================================
Patch            Contents
================ =======================================================================================
``design.patch`` the copy's ``design.json`` names the copy's RTL, bench, vectors and model (paths from the
                 project root). The twelve runs keep their release 1.1 names.
``model.patch``  ``model/acs_model.py``: ``VERSION = 2``, and a write to 0xA to 0xD sets the counter to 0
                 without being a staged write. ``Core.step`` takes the packet before it counts the events
                 of the same word. ``model/test_model.py``: ID reads 0x220 at 32 lags, and nine tests of
                 the clear are added (31 tests).
``rtl.patch``    the RTL change. It was written separately from the bench, and the bench was not written
                 from it.
``tb.patch``     ``tb/acs_core_tb.sv``: reads ``build/eco/status_clear/tb/vectors/NAME.hex``. After a link
                 reset, a reply marked as one that no link reset drops (bit 35 of its entry, which
                 release 1.1's files never set) ends the search for the next reply, so a wrong value is
                 reported at its own readback. ``tb/gen_vectors.py``: version 2, and the clear's cases
                 after the release 1.1 stimulus of ``config`` and ``saturation``.
================ =======================================================================================

``make eco-patch`` (``mk/eco.mk``) builds ``build/eco/status_clear/`` from scratch. It copies the four
sources and applies every ``*.patch`` here in name order (``patch -p1``). It then removes the copied
release 1.1 vectors, runs the model's self-checks (31 of 31, 1 s) and writes the twelve vector files
into ``build/eco/status_clear/tb/vectors/``. Generation takes about 20 s, 12 s to 15 s of it for
``saturation`` (release 1.1's generator took 19 s as well). The vectors are not committed.
``make ci-eco-bench`` is a CI step (``CI_STEPS``). It runs ``eco-patch`` and then
``signoff run signoff/acs_core_status_clear.toml --only bench --out build/signoff_ci_eco``.

Runs
----

Sign-off allows twelve runs, and release 1.1 already uses all twelve. ``[[extra_bench]]`` does not count
at a release. The change's cases therefore follow the release 1.1 stimulus of two runs, in the same
vector file. In the copy, each release 1.1 run's stimulus, count windows and records are unchanged word
for word. The only difference is ``ID``'s version in three replies of ``config``, three of ``latency``
and one of ``reset_core``. Replaying a second file within one run would need the bench to restart its
bookkeeping and its reset timing part way through a run. The generator already writes several
segments, one per core reset, into one file. So here the change is one more segment, and the bench
changes only where it reads its vectors and how it reports a reply after a link reset.

``test=config`` grows from 7,531 to 21,521 words. Its second part begins at word 7,531. From word 8,004
on (after a core and link reset), every ``LINK_DROPS`` reply is compared with the model's exact value.
In the table below, *E* is the word taken at the second ``core_clk`` edge after ``link_rst_n`` rises.
The core side takes the link reset as ended at that edge (specification, Resets) and adds the dropped
records to ``LINK_DROPS`` in that word.

======= ============================================================== ==========================================
Word    Case                                                           Expected
======= ============================================================== ==========================================
7,552   clear of ``RB_REJECTED`` at 1 (left by release 1.1's burst),   1 before, 0 in the word after
        readback in the next word
8,028   writes to 0xE and 0xF (DATA 0x7FFFF and 0), each between two   ``ID`` 0x218 (version 2, 24 lags), 0xF 0
        readbacks
8,079   5 replies held in the FIFO (receiver not ready, grid idle),    ``LINK_DROPS`` 5
        then a link reset
8,237   3 replies, a clear in word *E*                                 3 (clear lost: 8, clear first: 0)
8,398   4 replies, a clear in *E* - 1                                  0 read in *E*, 4 in *E* + 1
8,556   2 replies, a clear in *E* + 1                                  4 read in *E*, 0 in *E* + 2
8,716   2 replies                                                      2
8,866   ``BAND_ENABLE`` 0x5 200 words before a start, then clears of   bands 0 and 2 in force at the start: 2
        0xA to 0xD and writes to 0xE and 0xF 127, 100, 64, 30, 8 and   records, bands 1 and 3 count 0;
        1 words before it; ``LINK_DROPS`` read in the word after its   ``LINK_DROPS`` 0 (it was 2)
        clear
9,233   clear of ``DISCARDED`` on the last word of a frame that a tag  ``DISCARDED`` 1; the next integration
        cuts 40 words after a drained frame                            uses 0xF, staged 148 words before it
10,043  clear of ``DISCARDED`` in the word after the discarding tag    0 (it was 2)
14,954  receiver stalled for 4,416 words: A (bands 0, 2) stuck in its  ``DROPPED`` 1 in the next word (not 0 or 3)
        first record, B full; auto start of D with no free pair in
        the word of a clear
15,977  clear in the word before E's auto start, which drops           1
17,002  readback in F's start word, clear in the next, readback        1 (before F's drop), then 0
17,077  link reset ends the stall; clear in *E*                        ``LINK_DROPS`` 2, A's records, not B's 4
19,163  stall in a record: 16 readbacks fill the queue, one rejected,  ``RB_REJECTED`` 2 when the queue has
        the clear, two more rejected                                   drained (3 without the clear)
21,289  all counters above 0 (2, 2, 2, 4), ``DROPPED`` cleared in the  after the reset all four read 0, ``ID``
        last word before ``core_rst_n`` falls; a clear of              0x218
        ``RB_REJECTED`` in the first word after the release
======= ============================================================== ==========================================

``test=saturation`` grows from 528,108 to 533,276 words. Release 1.1's stimulus leaves ``DROPPED`` at
0xFFFF. With the receiver stalled, an automatic start with no free pair comes in the word of a clear
(word 530,612). ``DROPPED`` reads 0xFFFF in the word before the clear and 1 in the word after it, and a
tag 20 words later brings it to 2.

A clear and a ``DISCARDED`` event cannot share a word at the ports. Only a start tag discards, and
only on a sample word, so a packet word carries no tag, and a full frame always finds the drain free.
The specification's row "clear and a counted event in the same word" (``DISCARDED`` reads 1) can
therefore only be checked from the words on either side: words 9,233 and 10,043. A clear and a
rejected readback cannot meet either, since a word holds one packet. At word 19,163 they are next to
each other.

Figures
-------

From ``signoff run signoff/acs_core_status_clear.toml --only design,bench,coverage,mutants -j 4
--out build/signoff_eco_bench``: design, bench (16 of 16), coverage and mutants pass.

======================== ======== ==================================== ===========
Figure                   Value    Run                                  Release 1.1
======================== ======== ==================================== ===========
bench_cycles             5,704    ``test=workload``                    5,704
samples_per_cycle        8.000    ``test=workload``                    8.000
count_latency_cycles     7        ``test=workload``, ``test=latency``  7
rtl_simulation_s         4.3      all twelve runs (saturation 3.5)     4.2
======================== ======== ==================================== ===========

Coverage: lines 100% (655 of 655), branches 98.2% (268 of 273). The five branches not reached are
in the same files and of the same kinds as release 1.1's five. In ``acs_config`` it is a ``cond_then``,
which in release 1.1 is the ``LINK_DROPS`` limit. No run reaches that limit, since only ``DROPPED`` is
driven to 0xFFFF.

Mutants
-------

The draw catches 29 of 30 and 19 of 20. The seven mutants drawn in ``acs_config`` are all caught, by
``tags``, ``saturation``, ``link_sweep``, ``config``, ``latency`` and ``enables``. The survivors are
outside the changed logic:

========== ======================================================== ======================================
Mutant     Change                                                   Why no run can catch it
========== ======================================================== ======================================
12         ``u_fifo.u_link_reset_sync.stage1`` loses its reset      as in release 1.1 (``tb/README.rst``,
                                                                    Mutants): the core side takes the link
                                                                    as up one edge early after a core
                                                                    reset, before any word is taken
91         band 0's integrator reads word 0 of bank 0 in its idle   as in release 1.1 (``tb/README.rst``):
           steps                                                    the captured word is never used
========== ======================================================== ======================================

Mutant 21 of release 1.1 (band 3's imaginary shadow of lag 18 without reset) is drawn again and proved
equivalent.

Two review draws also ran, mutants only: ``--seed 2`` catches 29 of 30 and 20 of 20, and ``--seed 3``
catches 25 of 30 and 19 of 20. Their eleven ``acs_config`` mutants are all caught. Mutant 106 of seed 3
loaded ``records_total`` in every cycle except the one in which a pair is taken. It survived until A was
given two bands and B four (word 17,077), and ``test=config`` now catches it. All remaining survivors
are in release 1.1's logic and have not been analysed yet. Seed 2 leaves 14, the read-pointer
synchronizer's second stage without reset. Seed 3 leaves 10, 12, 24, 25, 31 and 105, in the reset
synchronizer's test mux, ``packet_register``'s reset, ``room_one_idle``, ``delayed_q``'s reset,
``reading``'s reset and the integrator's drain read. Seed 3's "all" draw (25 of 30) is below the bar of
26. The change does not cause this: on release 1.1 (``signoff/acs_core.toml --seed 3``) the same draw
leaves the same six survivors, and 106 as well.
