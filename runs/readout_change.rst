Read-out word registered beside the banks (RTL change after the freeze)
======================================================================

Reason
------

The full sign-off of the frozen RTL (``freeze_signoff.rst``) missed setup at the slow corner by
1.639 ns on 13 endpoints, all from ``u_readout/band`` through a 4:1 mux of 64 bits to
``u_readout/write_data``, and the same nets gave 187 slew pins and 3 SRAM ``A_DOUT`` capacitance
pins over their limits. The read data of all four bands travelled unregistered as 256 wires from
the capture registers beside the banks to the mux in the east strip, and the band select fanned out
to every mux there. One ECO round (``freeze_eco.rst``) left -0.513 ns and 68 slew pins and added 29
antenna nets, so the cause is in the RTL, not in the repair.

Change
------

- Each integrator registers the word of a read-out access itself, beside its banks: the low half
  three edges after its read enable and the high half four edges after it (``read_word``, 32 bits).
  Only registered data leaves the SRAM column.
- The read-out holds a one-hot band select from the record's header until its last word is
  written, and takes the selected band's word through an AND-OR of four 32-bit inputs into the
  FIFO write register. The band select drives 32 gates a band in the east strip instead of a 64-bit
  4:1 mux.
- The read-out's words in flight gain one stage (five), and the FIFO room count counts them, so the
  FIFO still never overflows. The records, their order and their contents are unchanged; a record
  leaves one core cycle later.

The outline stays the one that the freeze fixed: the floorplan takes the frozen die size
(``ACS_DIE_SIZE``) and reports the netlist's starting utilization against it.

Checks on the changed RTL
-------------------------

``signoff run signoff/acs_core.toml --only lock,design,bench`` (out ``build/signoff_bench``): lock
2 of 2, design 14 of 14, bench 15 of 15 items, ``samples_per_cycle`` 8.000,
``count_latency_cycles`` 7. ``make reset-xcheck``: pass, no unknown control output after reset.

Drain pair and first-drain flag from registers (second change after the freeze)
-------------------------------------------------------------------------------

The sign-off of the first change (``readout_signoff.rst``) gave, as its worst typical and fast
setup path, ``west_tag[0]`` through the start-tag look-ahead of ``u_west_in`` and the sequencer's
drain decision to the ``first`` register of an integrator, and the ECO round on that database left
this path as the worst at the slow corner (-0.603 ns on ``u_band0.u_integrator/first``). The
sequencer offered ``drain_first`` and ``drain_pair`` through a mux that passed the look-ahead values
in the word of a drain and the held values after it. The integrators take them only when their
drain starts, ``DRAIN_TAP`` (6) edges after that word, and drains are at least ``DRAIN_WORDS``
(2W + 3) words apart, so the held values are always the ones taken. The sequencer now outputs the
held registers alone, which removes every path from a west port to the integrators.

``signoff run --only lock,design,bench`` on the changed RTL (out ``build/signoff_bench``): bench 15
of 15, ``samples_per_cycle`` 8.000, ``count_latency_cycles`` 7.
