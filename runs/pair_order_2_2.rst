Bench cases for the order of full pairs
=======================================

Full pairs must be read out in the order in which they became full (specification, Bank pairs, and
interface, Ordering). The sequencer of release 2.1 (commit 2692e6d) wrote ``older_pair`` only when
the other pair was not full. Once a pair had been read, freed and taken again while the other pair
stayed full and unread, ``older_pair`` still named the reused pair, and its later record went out
first. Commit 8fdc371 writes ``older_pair`` on every turn to full. This record covers the bench
side.

Cases
-----

Both cases end a run in a segment of their own after a core reset, with band 0 alone and
INT_LENGTH 0x7FFFF, so each integration gives one record and ends only at a start tag. The receiver
is stalled, and 20 readbacks leave 4 replies in the queue behind a full FIFO. No pair is taken while
replies wait, so A (pair 0) and B (pair 1) both become full unread, and C is dropped.

- ``test=backpressure``, third segment: the receiver is ready for the replies and 41 words of A's
  record, with five readbacks after 20 data words. Pair 0 is then free while three replies wait. D
  takes pair 0 60 cycles into the stall and becomes full after B, and E is dropped.
- ``test=reset_link``, third segment: a link reset of 3 us falls once A's header and 4 data words
  are taken. The core side frees pair 0 at once, D takes it 75 words after the fall and becomes
  full before the link is up, and E is dropped. ``LINK_DROPS`` then reads 1.

In both, B's record must come before D's. The figures of the report were checked against the RTL.
20 readbacks, 200 words and 41 words hold as given. The report's 2 us link reset could not be used,
because D needs about 262 core cycles (1.97 us) from its start to full and starts after the fall,
so the case uses 3 us.

The model applied a link reset only in the word in which the core side counts it, after the reset
ends. It now also frees the pair in read-out when the core side sees ``link_rst_n`` fall, and takes
no full pair until the reset has ended, so an integration that starts during a long link reset gets
the freed pair, as on the RTL. The vectors of the other ten runs and of the earlier segments are
unchanged. The stimulus word held a reset length of at most 409.5 ns, and a longer one overflowed
into the ``hold_ready`` and ``test_mode`` bits without an error. The length now has 20 bits and the
generator stops on a value that does not fit. ``model/test_model.py`` has a unit test of the read-out
order after a long link reset.

Results
-------

``signoff run signoff/acs_core.toml --only lock,design,bench`` on each RTL, with the same testbench
and vectors:

================ ================================ ===============================================
RTL              bench                            first failure
================ ================================ ===============================================
2692e6d          14 of 16 items passed            backpressure and reset_link, in the new segments
8fdc371          16 of 16 items passed            none
================ ================================ ===============================================

On 2692e6d the bench prints::

  BENCH FAIL test=backpressure core cycle 42626 link word 2421: spectra record 42: header expected 40000136 (sequence 1 band 0), seen 40000336 (sequence 3 band 0)
  BENCH FAIL test=reset_link core cycle 15918 link word 1730: unexpected spectra record with header 40000136

Both failures come after the base of the new segment (cycles 41261 and 14606), so the earlier
segments pass. In ``test=reset_link`` the bench takes D's record as the first after the reset and
counts A's and B's as dropped by it, which its rule of at most two lost integrations allows, and
fails only when B's record arrives after D's.

Not run
-------

Coverage, mutants and the gate-level bench were not run. The spectra records have no mark for those
that no link reset may drop, like the one that replies have, so a wrong order after a link reset
shows only as a late record. The specification does not say when a link reset frees the pair in
read-out, and the cases take the RTL's timing, about two core cycles after ``link_rst_n`` falls.
