Write-data source and FIFO read side from registers (prepared change)
=====================================================================

The sign-off of ``f2_eco`` left 17 setup misses at the slow corner in function mode. Eight are in
the read-out on the core clock and nine in the FIFO's read side on the link clock:

::

  -0.974437 u_readout/write_data[21]$_DFFE_PN0P_/D u_readout/in_flight[3]$_DFF_PN0_/Q
  -0.335211 u_readout/write_data[16]$_DFFE_PN0P_/D u_readout/bands_left[2]$_DFF_PN0_/Q
  -0.266430 u_fifo/output_word[2]$_DFFE_PN0P_/D east_spec_ready
  -0.015876 u_readout/write$_DFF_PN0_/D u_readout/bands_left[2]$_DFF_PN0_/Q

In the read-out, ``in_flight[3] | in_flight[4]``, ``send_header`` and ``send_reply`` chose the
source of ``write_data`` in the same cycle, so the select went from a register through the
decision logic and a buffer tree to 32 muxes. In the worst path that took 3.6 ns from the output
of ``in_flight[3]`` to the end of the buffer tree, then 1.0 ns in an ``a21oi_1`` and 2.3 ns in a
``nand2_1`` driving 226 fF. In the FIFO, ``east_spec_ready`` formed ``accept``, which incremented
the read pointer and then selected the head among 16 entries, behind the spectra port's 4.0 ns
input delay.

We rewrote both as pure logic restructuring, with no change in latency and the same value at
every port in every cycle. The change is prepared on the RTL alone and has not been through the
flow yet, so it can be taken or left with the next layout run.

Change
------

Read-out (review row F3):

- ``word_arriving`` is a register equal to ``in_flight[3] | in_flight[4]``, loaded from
  ``in_flight[2] | in_flight[3]`` and ``link_down`` a cycle ahead. ``word_select`` is the band
  select gated the same way, and ``busy`` is a register equal to ``|in_flight``.
- ``write_data`` loads from one AND-OR: the four ``read_word`` inputs under ``word_select``, and the
  header and reply words under ``~word_arriving`` with ``reply_waiting`` telling them apart. A
  header or reply is never sent with a word in flight, and never both at once, so ``send_header``
  and ``send_reply`` now drive only the load enable.
- With nothing in flight the pending count is the write register alone, so the room check of the
  two decisions adds ``level`` and ``write`` only. No path is left from ``in_flight`` to
  ``write_data`` or ``write``.

FIFO read side (review row F4):

- The head ``entry[read_pointer]`` and the word after it are read from registers. Since one of
  the two is always at an even and one at an odd index, they come from an 8:1 mux over the even
  entries and one over the odd entries, then a 2:1 swap by ``read_pointer[0]``, which costs about
  the same as the former 16:1 mux.
- Both candidates for ``output_valid`` are compared with the synchronized write pointer in the same
  way.
- The output register loads the head when it is empty and the word after it when it is full; a
  full register can only load on an accept. ``east_spec_ready`` therefore reaches only the load
  enables of the output register and of the read pointers.

Equivalence
-----------

Each module was proved equivalent to the previous one (the module of commit c874c4f, copied under
another name into the build folder only). ``equiv_make`` paired the two modules' registers and
wires by name, ``equiv_miter -assert`` turned every pair into an assertion, and SymbiYosys proved
the miter by k-induction (``mode prove``, ``smtbmc yices``, depth 4), with the resets asserted in
the first step and every input free from then on. The outputs are among the pairs. The new
registers ``word_arriving`` and ``word_select`` have no partner, so the induction has to show that
they follow ``in_flight`` and the band select (``busy`` is paired with the former wire). The
FIFO was run with both clocks free (``multiclock on``), so their edges fall in any order, and with
the kit's clock-gating cell modelled as a latch and an AND whose latch starts closed in both
copies. Each broken copy (build folder only) changed one line.

============================== ============= ===================================================
Proof                          Paired bits   Result
============================== ============= ===================================================
read-out, new against previous 147           PASS, basecase and induction
read-out, broken copy          147           FAIL, counterexample from reset at step 9 on
                                             ``write_data[31]`` (``word_select`` from
                                             ``in_flight[2]`` alone)
FIFO, new against previous     1,442         PASS, basecase and induction
FIFO, broken copy              1,442         FAIL, counterexample from reset at step 15 on
                                             ``output_word[20]`` (even row without the +1)
============================== ============= ===================================================

As a cross-check of the read-out, a second miter that compares only the outputs, with nothing
paired inside, was proved by ``abc pdr``: PASS in 71 s. It fails on the broken copy at step 9.

Bench: ``signoff run signoff/acs_core.toml --only design,bench --out build/so_bench -j 4`` passed
design 14 of 14 and bench 15 of 15 (``bench_cycles`` 5704, ``samples_per_cycle`` 8, count
latency 7). ``--only coverage,mutants`` also passed, 3 of 3 and 2 of 2.

Depth and delay
---------------

Each module alone was read with ``read_slang``, synthesized by Yosys and ABC (with buffering and
sizing) to the kit's slow Liberty (1.08 V, 125 C) without the cells that the cell list removes,
and given fanout and slew repair by the resizer (fanout 8, no placement, no wires). OpenSTA then
timed it with ideal clocks of 7.518 ns and 10 ns, every input at 0 ns except ``east_spec_ready``
at the port's 4.0 ns. The figures are data arrival after the startpoint's clock edge (after the
4.0 ns for ``east_spec_ready``) and the number of cells on the path, buffers included. They say
nothing about wires, which dominate the routed paths.

================================================ =================== ===================
Path                                             Before              After
================================================ =================== ===================
``in_flight`` to ``write_data``                  2.84 ns, 12 cells   no path
``in_flight`` to ``write``                       2.57 ns, 12 cells   no path
``bands_left`` to ``write_data``                 1.92 ns, 7 cells    2.42 ns, 7 cells
``bands_left`` to ``write``                      1.65 ns, 7 cells    2.14 ns, 7 cells
``east_spec_ready`` to ``output_word``           1.98 ns, 9 cells    0.82 ns, 4 cells
``east_spec_ready`` to ``output_valid``          1.80 ns, 9 cells    0.59 ns, 5 cells
``read_pointer`` to ``output_word``              2.32 ns, 9 cells    3.87 ns, 7 cells
read-out, cells and area after ABC               629, 10,635 um2     641, 10,954 um2
FIFO, cells and area after ABC                   1,469, 39,793 um2   1,291, 41,054 um2
================================================ =================== ===================

The worst read-out path into ``write_data`` falls from 2.84 to 2.42 ns and now starts at
``bands_left`` through ``send_header`` to the load enable of 33 registers. The FIFO's port path
after ``east_spec_ready`` falls from 1.98 to 0.82 ns. The path from ``read_pointer`` through the
two 8:1 muxes grows to 3.87 ns, but it runs between registers and has the whole 10 ns period,
not the 5.7 ns left after the port's input delay and the clock uncertainty. The two modules
together grow by about 1,600 um2.

Not checked
-----------

No layout was run with this RTL, so the routed slack is not known. The misses in ``f2_eco`` come
largely from wire and fanout across the SRAM channels, which these module figures leave out. The
same outputs-only check of the FIFO by ``abc pdr``, with both clocks free, was stopped unfinished
after 25 minutes, so the FIFO rests on the paired proof alone. Gate-level simulation, the
sign-off equivalence of netlists and the crossing check were not run on the changed RTL.
