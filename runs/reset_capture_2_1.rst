Link reset assertion into the FIFO's read pointer
==================================================

In release 2.0 the crossing FIFO cleared ``output_valid`` at once with the link reset, and that
valid formed ``accept``, which advanced ``read_pointer`` and ``read_gray`` at the same edge. The
link reset leaves both pointers alone, because the core side needs the read position to flush its
write pointer. A ``link_rst_n`` that falls close to a link edge can reach some D pins of the
pointer before the edge and others after it. At the step from 7 to 8 the pointer can then take 15
or 0, and the core side's ``accepted_pointer`` walks to that value and raises ``record_accepted``
for entries that were never taken or were counted already. A zero-delay simulation never splits
the bits, so no ordinary test showed it.

The mend (commit 95e3de2) registers the accept into the single flop ``taken``, which only the core
reset clears. The pointers add ``taken`` at the next edge, so no flop of the pointer samples the
clear while it spreads. Only ``taken`` can still catch it, and either value is a state of the FIFO:
at 1 the word counts as accepted, at 0 it stays unread and is dropped by the flush.

We added two checks, each with release 2.0's FIFO as its failing case. The case writes that file
into the build folder at run time, from the current FIFO and the patch
``tests/cases/fifo_read_pointer_on_accept.patch``, and the result equals the file of commit ff11dc0
byte for byte. Both checks and both cases run in CI.

Checks
------

``make reset-capture`` runs ``scripts/reset_capture.py``. It reads the RTL of ``design.json`` with
``read_slang``, flattens it, maps everything except the flip-flops to gates and writes the netlist
as JSON. For each reset port a three-valued evaluation with that port low, ``test_mode`` at 0 and
every other input unknown finds the flops whose asynchronous clear becomes active, through the
reset synchronizers and the AND of the FIFO's ``output_rst_n``. Every flop, and every input of an
SRAM macro, is then a sink. Its D input (and the enables of the clock gates in front of it) is
traced back through gates to flops, and the sink is flagged when a port clears one of those flops
but not the sink. The flagged registers must match the entries of ``scripts/reset_capture.toml``,
each with its ports and reason, and an entry that matches nothing fails too.

The treatment of the other elements is fixed in the script and the list:

- A flop without an asynchronous reset is a sink that no port clears. There is none today.
- A latch, an asynchronous load of data, a cell type outside the gates, the kit's clock gate and
  the SRAM, a combinational loop, a net without a driver, a gated clock read as data, and any
  warning of yosys fail the check.
- The kit's clock gate holds its enable for one cycle only, so it is not a sink. Its enable
  counts as a part of the D input of everything behind it.
- The SRAM has no reset. Its outputs are sources that no port clears, and its content counts as
  cleared by ``core_rst_n``, because every integration writes each word of its bank in the first
  drained frame before reading it.
- A reset port read as data is listed and not judged. These are the core side's synchronizer of
  ``link_rst_n`` and the clock gates that are held open during a core reset.

``make fifo-reset-edge`` compiles ``tb/fifo_reset_edge_tb.sv`` with the FIFO, its three reset
synchronizers as in ``acs_core`` and the kit's clock-gate model in Icarus Verilog 13. The bench
writes one-word replies with spectra records at records 10 and 40, keeps ``east_spec_ready`` high
and follows the read-out's room rule (``level + write + 1 <= 16``), dropping its record when the
link goes down. ``link_rst_n`` falls in the same time step as the link edge at which the word at
FIFO position 7 is taken, after 32 words. One picosecond later the bench forces the flop that
samples the cleared valid to the value of ``+capture`` and releases it, which holds the value to the
next edge. The reset is released 85 ns after it fell, and traffic goes on until 120 records have
been offered and the FIFO is empty. The bench fails when:

- the ``record_accepted`` pulses differ from the records accepted on the port, with the word at the
  reset edge counted when ``taken`` was 1 (release 2.0: either count is taken),
- the ``record_accepted_spectra`` pulses differ from the spectra records accepted,
- ``level`` is above the words written since the flush less those taken more than 57.6 ns ago (two
  link and five core periods, the return path and some margin), or below the true fill,
- a word is taken at the first three link edges after the release, or taken out of order, twice,
  or skipped without a link reset.

``make fifo-reset-edge`` runs the reset on a reply (word 71) and on a spectra data word (word 39),
each with ``taken`` at 0 and at 1. ``make fifo-reset-edge-case`` compiles the bench with
``-DDEPOSIT_READ_POINTER`` on release 2.0's FIFO and runs ``+capture=15`` and ``+capture=0``, in
place of the 8 that the step would give. Both must end with ``$fatal``.

Results
-------

Release 2.0's FIFO, ``make reset-capture-case``:

::

  reset_capture: core_rst_n clears 8925 of 8927 flop bits
  reset_capture: link_rst_n clears 36 of 8927 flop bits
  reset_capture: FAIL u_fifo.read_gray (5 bits, cleared by core_rst_n) reads u_fifo.output_valid, which link_rst_n clears
  reset_capture: FAIL u_fifo.read_pointer (5 bits, cleared by core_rst_n) reads u_fifo.output_valid, which link_rst_n clears
  reset_capture: FAIL allow-list entry u_fifo.taken matches no flagged flop
  reset_capture: FAIL 3 problems, 1002 registers (8927 flop bits) and 8 macros, 2 flagged

The mended RTL, ``make reset-capture``:

::

  reset_capture: core_rst_n clears 8926 of 8928 flop bits
  reset_capture: link_rst_n clears 36 of 8928 flop bits
  reset_capture: read core_rst_n as data, not judged: 52 registers and macros, u_config.enable_active, u_config.enable_staged, u_config.g_queue[0].stored and more
  reset_capture: read link_rst_n as data, not judged: 1 registers and macros, u_fifo.u_link_reset_sync.stage1
  reset_capture: allowed u_fifo.taken (1 bit, cleared by core_rst_n) reads u_fifo.output_valid, which link_rst_n clears
  reset_capture: PASS, 1003 registers (8928 flop bits) and 8 macros, 1 flagged, all on the allow-list

The two flops that ``core_rst_n`` does not clear are the stages of the link domain's synchronizer
of ``link_rst_n``. The 36 that ``link_rst_n`` clears are those two, ``output_valid`` and the 33 bits
of ``output_word``.

Release 2.0's FIFO with ``read_pointer`` at 0, ``make fifo-reset-edge-case``:

::

  FIFO_RESET_EDGE link_rst_n falls at 821.301 ns as word 71 (reply, position 7) is taken, read_pointer 0 deposited
  FIFO_RESET_EDGE 928.473 ns: level 15, fill 0, 0 words taken within 57.6 ns
  FIFO_RESET_EDGE 106 records taken on the port (2 spectra), 89 after the reset, the word at the reset edge ends a record
  FIFO_RESET_EDGE 131 record_accepted pulses (2 spectra), 104 after the core saw the link up again
  FIFO_RESET_EDGE FAIL 3928.155 ns: level overstates the fill in 20 of 499 core cycles, by up to 15 words
  FIFO_RESET_EDGE FAIL 3928.155 ns: 131 record_accepted pulses for 106 records accepted on the port

The mended FIFO with ``taken`` at 1, ``make fifo-reset-edge``:

::

  FIFO_RESET_EDGE link_rst_n falls at 821.301 ns as word 71 (reply, position 7) is taken, taken 1 deposited
  FIFO_RESET_EDGE 107 records taken on the port (2 spectra), 90 after the reset, the word at the reset edge ends a record
  FIFO_RESET_EDGE first word after the release taken at link edge 7
  FIFO_RESET_EDGE 108 record_accepted pulses (2 spectra), 90 after the core saw the link up again
  FIFO_RESET_EDGE PASS

===================================== ======================================== ==========================================
Run                                   Release 2.0 FIFO (ff11dc0)               Mended FIFO (95e3de2)
===================================== ======================================== ==========================================
reset capture                         FAIL, ``read_pointer`` and ``read_gray`` PASS, ``taken`` flagged and on the list
reply at the edge, 15 or ``taken`` 0  FAIL, 114 pulses for 106 or 107 records  PASS, 107 pulses for 107 records
reply at the edge, 0 or ``taken`` 1   FAIL, 131 pulses for 106 or 107 records, PASS, 108 pulses for 107 records and the
                                      ``level`` up to 15 words over in 20      word at the edge
                                      cycles
spectra word, ``taken`` 0 and 1       not run                                  PASS, 119 pulses for 119 records
===================================== ======================================== ==========================================

The false pulses match the walk of ``accepted_pointer``: from 8 up to 15 with 15 deposited, and
from 8 round to 0 over 24 entries with 0 deposited. We also ran release 2.0's FIFO with 7, the value
of a clean "not taken", and it failed as well (138 pulses for 106 records). In that simulation
``read_gray`` had taken the accept (``01100``, position 8) while ``read_pointer`` held 7, so the
Gray copy stepped back at the next edge and ``accepted_pointer`` walked 31 entries. Two clean
values in the two registers are therefore enough to break release 2.0, not only a mixed pointer.
That run is not part of the case.

Not checked
-----------

The structural check reads the RTL, not the synthesized netlist, so a flop that synthesis
duplicates or merges is not seen as such. It traces every input of every gate, whether or not the
path can be sensitized, and looks at D inputs and clock-gate enables only. The reset tree itself,
the release of each reset, scan mode (``test_mode`` at 1) and the latch inside the clock gate are
outside it. The SRAM treatment rests on the integrator's first drained frame, which the check takes
as given.

The simulation is zero-delay and places the reset at one point of one traffic pattern: position 7,
a reply or a spectra data word, ready high throughout and a reset of 85 ns. Ready that toggles, a
header or last word at the edge, a reset of exactly 80 ns, both resets together and the core reset
were not run. The bench's writer stands in for the read-out, so ``LINK_DROPS`` and ``open_other``
are not simulated here. The first word after the release came at the seventh link edge in every
run, so the check against the first three edges was never close to failing in this bench.
