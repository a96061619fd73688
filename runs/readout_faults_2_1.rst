Bench cases for the read-out faults of release 2.0
===================================================

Two faults of release 2.0 (commit ff11dc0) sit in ``acs_readout``. A pair was released only after
every queued reply had been written, so replies waiting behind a stalled record held the pair and
the next integration was dropped. A link reset added every record of the pair in read-out to
``LINK_DROPS``, including records that the port had already taken in full. The RTL mend is commit
95e3de2. This record covers the bench side: the model, the generator and the bench's
``LINK_DROPS`` rule, and the cases that show both faults.

Cause and fix in the bench
--------------------------

The model counted every record of the cut pair, and the bench allowed the delivered records of that
pair to be counted too, so ``test=reset_link`` failed on the mended RTL::

  BENCH FAIL test=reset_link core cycle 6537 link word 905: reply 3: LINK_DROPS expected 14 to 14, seen reply 8058000c

The model now keeps, for each record read out, the time at which the port takes its last word, and
a link reset counts the records not taken in full when ``link_rst_n`` fell, of the pair in read-out
and of pairs already released. The generator supplies those times, to the link edge when the
receiver is ready and from the word count otherwise. The bench now counts exactly the records and
replies that never arrived after the link resets that the core had counted at the readback's
request, and waits for the records after a reset before it judges a reply that comes first. A range
is left only where one gap in the records follows two resets and the readback lies between them.

The bench keeps its twelve runs, the most that the sign-off command allows, so the cases go on
after the earlier stimulus of two runs, each in a segment of its own after a core reset.

- ``test=backpressure``, last segment: band 0 alone, six read-outs that stall after the header and
  40 data words with 0 to 5 readbacks waiting, a start tag 60 core cycles into each stall and
  ``DROPPED`` read 40 cycles later. The new integration must take the stalled pair, ``DROPPED`` must
  read 0 and its record must follow the stall.
- ``test=reset_link``, last segment: from the reset values, six read-outs cut by a link reset of
  80 ns after the header and three data words of the band 0, 1, 2 and 3 record, and half a link
  cycle before and after the edge that takes the last word of the band 0 record. ``LINK_DROPS`` is
  read 20 core cycles after each reset rises and then cleared.
- ``test=reset_link``, first segment: ``LINK_DROPS`` read after the first and the fifth link reset,
  before the records that follow them. The first is the case with a range (0 to 7).

Commands
--------

On the mended RTL, in the worktree::

  python3 tb/gen_vectors.py
  python3 tb/gen_vectors.py --check
  python3 -m pytest -q model
  signoff run signoff/acs_core.toml --only design,bench -j 4 --out build/so_bench

On release 2.0, in a copy of the same tree in ``build/old_tree`` whose ``rtl/`` holds the files of
ff11dc0 (``git show ff11dc0:rtl/NAME``), not committed::

  cd build/old_tree
  signoff run signoff/acs_core.toml --only design,bench -j 4 --out ../so_bench_ff11dc0

The bench stops at its first error, so each failing run was repeated with the command line of its
``.cmd`` file and ``+max_errors=20``. The single-variant runs below used throwaway vector files of
the last ``test=backpressure`` segment with one readback count each.

Results
-------

The checks pass with the mended RTL: 16 of 16 bench items, ``--check`` equal, 34 model tests. The
run ``test=backpressure`` grew from 31,244 to 41,248 words and ``test=reset_link`` from 6,786 to
14,593 words. They took 0.43 to 0.61 s and 0.11 to 0.19 s in Verilator, well within the bench's
3 s a run.

========================================== ========================= =========================
Case                                       ff11dc0                   95e3de2
========================================== ========================= =========================
stall with 0, 1 or 2 readbacks waiting     C takes the pair, passes  passes
stall with 3, 4 or 5 readbacks waiting     C dropped, DROPPED 1      C takes the pair, passes
LINK_DROPS, cut in band 0, 1, 2, 3 record  4, 4, 4, 4                4, 3, 2, 1
LINK_DROPS, 54 and 55 words of band 0      4, 4                      4, 3
LINK_DROPS after five resets, first part   14                        12
========================================== ========================= =========================

Release 2.0, sign-off::

  FAIL  bench        14 of 16 items passed, 19 s
        fail run/test=backpressure: BENCH FAIL test=backpressure core cycle 37213 link word 1941: reply 15: expected 80500000 (register a value 00000), seen 80500001
        fail run/test=reset_link: BENCH FAIL test=reset_link core cycle 6315 link word 740: reply 3: LINK_DROPS expected 12, seen 14, counting the records and replies that the 5 link resets before its request dropped

Release 2.0, ``test=backpressure`` with ``+max_errors=20``. Replies 15 and 20 are the ``DROPPED``
readbacks of the cases with 3 and 4 readbacks. After them the chain of cases has gone astray, and
the later lines follow from the dropped integrations::

  BENCH FAIL test=backpressure core cycle 37213 link word 1941: reply 15: expected 80500000 (register a value 00000), seen 80500001
  BENCH FAIL test=backpressure core cycle 38400 link word 2001: reply 20: expected 80500000 (register a value 00000), seen 80500001
  BENCH FAIL test=backpressure core cycle 38484 link word 2056: spectra record 36: header expected 40000836 (sequence 8 band 0), seen 40000936 (sequence 9 band 0)
  BENCH FAIL test=backpressure core cycle 41247 link word 2176: run ended with spectra record 39 (header 40000b36) not delivered

Release 2.0, one case at a time (throwaway vectors)::

  readbacks=0: BENCH PASS
  readbacks=1: BENCH PASS
  readbacks=2: BENCH PASS
  readbacks=3: BENCH FAIL test=backpressure core cycle 33579 link word 1605: reply 9: expected 80500000 (register a value 00000), seen 80500001
  readbacks=4: BENCH FAIL test=backpressure core cycle 33580 link word 1606: reply 10: expected 80500000 (register a value 00000), seen 80500001
  readbacks=5: BENCH FAIL test=backpressure core cycle 33581 link word 1607: reply 11: expected 80500000 (register a value 00000), seen 80500001

The mended RTL passes each of these six alone and all six together.

Release 2.0, ``test=reset_link`` with ``+max_errors=20``. Replies 8 to 13 are the six readbacks of
the last segment, and the cut in the band 0 record (reply 8, 4) and at 54 words (reply 12, 4)
pass::

  note: test=reset_link core cycle 3242 link word 201: reply 0: LINK_DROPS reads 4, where one gap of 0 to 7 records and replies spans its request
  BENCH FAIL test=reset_link core cycle 6315 link word 740: reply 3: LINK_DROPS expected 12, seen 14, counting the records and replies that the 5 link resets before its request dropped
  BENCH FAIL test=reset_link core cycle 9045 link word 974: reply 9: expected 80580003 (register b value 00003), which no link reset drops, seen 80580004 after a link reset
  BENCH FAIL test=reset_link core cycle 10143 link word 1089: reply 10: expected 80580002 (register b value 00002), which no link reset drops, seen 80580004 after a link reset
  BENCH FAIL test=reset_link core cycle 11240 link word 1259: reply 11: expected 80580001 (register b value 00001), which no link reset drops, seen 80580004 after a link reset
  BENCH FAIL test=reset_link core cycle 13136 link word 1370: reply 13: expected 80580003 (register b value 00003), which no link reset drops, seen 80580004 after a link reset

The mended RTL, sign-off and ``+verbose``::

  PASS  bench        16 of 16 items passed, 16 s
  note: test=reset_link core cycle 3242 link word 201: reply 0: LINK_DROPS reads 3, where one gap of 0 to 7 records and replies spans its request
  note: test=reset_link core cycle 7910 link word 913: link reset with 4 words of record 40000036 taken
  note: test=reset_link core cycle 9008 link word 973: link reset with 4 words of record 50000136 taken
  note: test=reset_link core cycle 10105 link word 1088: link reset with 4 words of record 60000236 taken
  note: test=reset_link core cycle 11202 link word 1258: link reset with 4 words of record 70000336 taken
  note: test=reset_link core cycle 12074 link word 1313: link reset with 54 words of record 40000436 taken
  BENCH PASS

In every stall of the new ``test=backpressure`` segment the port had taken 41 words of the record
when ready fell, as a temporary print in a copy of the bench showed.

Mutants
-------

The default draw (``--only design,bench,coverage,mutants -j 4``) on the mended RTL first caught 30
of 30 and 18 of 20 (``build/so_mut_pre``). Its new survivor 103 lets a read-out read of pair 1 in
band 1 enable bank 0 as well. The second part of ``test=backpressure`` caught it on release 2.0,
but with the read pointer returned a link cycle later its reads no longer met step 1 of band 1's
drain. We made its ready window move by one cycle a frame over six places. With hand-made copies of
that mutant in each band, the fixed window caught bands 0, 2 and 3 only and the moving one catches
all four. It also catches band 1's copy on release 2.0. The final draw (``build/so_mut``)::

  PASS  coverage     3 of 3 items passed, 36 s
  PASS  mutants      2 of 2 items passed, 191 s
        note: survivor 91 (control): rtl/acs_integrator.sv:57: u_band0.u_integrator.active stuck at 1 in 'active && !step[0]', in the logic of u_band0.u_integrator.drain_read

That is 30 of 30 and 19 of 20, lines 100% and branches 98.5%. Survivor 91 is answered in the
testbench's notes.

Not done or not as stated
-------------------------

- Gate-level simulation of the new cases was not run. The full sign-off runs it.
- With the stall after 41 words, only two replies fit behind the record, so release 2.0 already
  drops the new integration with 3 or 4 readbacks, not only with 5.
- The third link reset of the first ``test=reset_link`` segment, meant to fall between two records,
  falls with 53 of the record's 55 words taken. We left that case as it was.
- ``test=saturation`` took 4 to 5 s in these runs, beyond the 3 s a run in ``design.json``. It was
  not changed.
