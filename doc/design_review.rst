Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases
through it. A second review added the cases S1 to S4. Each failing case is given as it was found in
the plan, and each fix is now in the specification. Bench runs are named as in the testbench
description (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Start tags every 1,050 cycles with N = 9 dropped every integration, and with N = 8 a tag 26
       cycles into an integration mixed one frame's shadows into another's state words.
     - serious
     - A start tag restarts the frame grid. Only a cut frame that ends while the drain is busy is
       discarded and flagged. The first drained frame of an integration writes without reading.
     - ``tags``: period 1,050 with N = 9, a tag burst, a tag in mid-drain, checked against the model.
   * - R2
     - A band disabled at an integration boundary lost its last frame, and on re-enable its lines
       still held old samples. The read-out ran under the next integration's enables.
     - serious
     - Enables are stored with the pair. A band is gated only after its last drain and read-out,
       and clocked from the staged write, at least one frame before its first integration.
     - ``enables``: bands disabled and re-enabled in mid-traffic, checked against the model.
   * - R3
     - With N = 8 and ready low for 40 us, blind ping-pong overwrote an unread bank that later left
       under the wrong label.
     - serious
     - Each pair is free, integrating, full or being read. An integration takes a free pair or is
       dropped and counted.
     - ``backpressure``: ready low for 40 us, labels, drop count and every delivered spectrum.
   * - R4
     - A readback reply queued behind the record in progress was lost at a link reset with no trace.
     - moderate
     - A link reset drops every record not fully sent, and ``LINK_DROPS`` counts records and replies.
     - ``reset_link``: link reset in mid-record with a reply queued.
   * - R5
     - Packets inside a frame gave a count over fewer samples than assumed, and a phase change off the
       grid put two phases into one count.
     - moderate
     - A count window ends at every frame end and phase change, and carries its phase and its valid
       sample number.
     - ``latency``: packets inside frames and phase changes off the grid, latency on split windows.
   * - R6
     - The state pre-counters closed their frame at another edge than the pre-accumulators.
     - minor
     - Every counter takes its frame end from its own tap of the marker pipeline.
     - ``gaps`` and ``latency``: gaps next to a frame end, valid-sample word against the model.
   * - R7
     - 6,050 correlator flops and 9,000 other cells filled a 630 um region to 64%.
     - moderate
     - Region widths 80, 320, 685, 785 and 80 um, about 57% in both logic regions.
     - In the placement of the run ``freeze`` (``runs/freeze_regions.txt``) the correlator region
       is at 57.8%, but the filter region only at 32.3% and the SRAM column at 45.2%, because no
       region guides hold the logic to its stripes yet. The run ``readout``
       (``runs/readout_density.txt``) put the FIFO and read-out into the channels of bands 1 and 2
       at 85 to 105% per 50 um bin, which broke the clock-pin slew limit there. A 250 um east strip
       (run ``east250``) did not move them out. Leaf buffers are now moved back to their registers
       after the tree (run record *Second change after the freeze, clock leaves, the ECO stage and
       their sign-off runs*). Open.
   * - R8
     - A 0.8 ns early SRAM clock branch left A_DIN short of hold at both corners.
     - moderate
     - The SRAM branch is about 1.0 ns early at the slow corner and 0.45 ns at the fast one. Residual
       hold buffers use buf_2 and count in the hold-buffer budget.
     - In the clock-tree run ``lags24_cts`` the branch leads its registers by 0.95 to 1.02 ns slow
       and 0.41 to 0.48 ns fast. The worst hold slack is +0.267 ns slow and +0.124 ns fast on A_DIN,
       and +0.401 and +0.132 ns on A_ADDR. Hold of the routed ``freeze`` database passes sign-off
       at both corners.
   * - R9
     - The logic-depth rule left 0.9 ns of margin, not 1.5 ns.
     - moderate
     - At most about 4.9 ns of logic per stage.
     - Placement of the run ``freeze`` (``runs/freeze_regions.txt``), worst setup slack by unit with
       ideal clocks: integrator +1.37 ns, sequencer +2.21 ns, read-out +2.54 ns, filter +3.13 ns,
       correlator +3.43 ns, requantizer +4.48 ns.
   * - R10
     - The SRAM read slack left out the capture setup and clock derate.
     - minor
     - The budget counts both, about 2.2 ns with the 1.0 ns branch.
     - Routed ``freeze`` database with its SPEF at the slow corner (``runs/freeze_sram_read_paths.txt``):
       worst A_CLK to A_DOUT path +1.10 ns, with A_CLK 0.68 ns ahead of the capture register, less
       than the planned 1.0 ns lead, and a slow capture input (1.65 ns slew).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Gaps were spliced out of the filter and lag lines although every gap cycle is eight samples of
       time, so after one packet a frame had 31 products at lag 31 taken at the wrong spacing, and
       alternate-valid words doubled every lag.
     - serious
     - Time advances in every word. A band sample is valid only with three sample words, and a
       product counts only when the lag line holds LAGS contiguous valid samples. The state counts
       use the same mask.
     - ``gaps``: one packet per frame (102 product-valid samples at 24 lags), alternate-valid words
       (nothing integrated).
   * - S2
     - An integration whose only frame was discarded never became full, so its pair stayed
       integrating and every second integration was dropped until a core reset.
     - serious
     - Its pair passes to the integration that starts at the tag, and it counts as dropped with no
       record. An integration whose last frame alone was discarded is full after its last drain.
     - ``tags``: N = 8, with the cutting start tag at cycle 1,032. The specification ignores a tag
       less than 8 words after a start, so tags at 1,030 and 1,031 are ignored in the same run.
   * - S3
     - After a core reset in mid-record the receiver could not find the next record, since sums can
       take any value.
     - moderate
     - ``east_spec_first`` marks each record's first word, and a first word ends any incomplete record.
     - ``reset_core``: core reset in mid-record, receiver realigns on the first word.
   * - S4
     - Readback requests in a burst had no defined storage, so replies could be lost silently.
     - moderate
     - A queue of 16 requests, values captured at the request, further requests rejected and counted
       in ``RB_REJECTED``.
     - ``config``: bursts of 8 and 17 readbacks.

Changes after the RTL freeze
----------------------------

Each change after the freeze starts from a report, and its record in the runs gives the reason and
the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Change
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Sign-off of the frozen RTL (run ``freeze``): setup -1.639 ns at the slow corner on 13
       read-out endpoints, 187 slew pins and 3 SRAM ``A_DOUT`` capacitance pins, all on the
       unregistered read data that crossed from the SRAM column to a 64-bit 4:1 mux in the east
       strip under a fanned-out band select.
     - serious
     - Each integrator registers the read-out word beside its banks, a 32-bit half at a time, and
       the read-out takes it through an AND-OR under a one-hot band select held for the record.
       This puts one more word in flight and leaves the records unchanged (run record *Read-out
       word registered beside the banks*).
     - All bench runs (records compared word for word, ``reset_link`` for the words in flight at a
       link reset). Layout: run ``readout`` (run record *Sign-off of the registered read-out word
       from a clean checkout*), where the 13 read-data endpoints no longer miss.
   * - F2
     - After F1 and one ECO round, the worst slow setup path ran from ``west_tag[0]`` through the
       start-tag look-ahead and the drain decision to each integrator's ``first`` register,
       -0.603 ns (run record *Read-out word registered beside the banks*).
     - moderate
     - The sequencer outputs the held drain pair and first-drain flag, which the integrators take
       6 edges after the drain's word, at least 2W + 3 words before the next drain.
     - All bench runs (every integration's records compared with the model, ``tags`` for drains
       that a start tag cuts). Layout: runs ``clean2`` and ``f2_eco`` (run record *Second change
       after the freeze, clock leaves, the ECO stage and their sign-off runs*), where no path from a
       west port is among the setup misses.
   * - F3
     - Sign-off of ``f2_eco``: setup -0.974 ns at the slow corner on ``u_readout/write_data[21]``
       from ``in_flight[3]``, and seven more read-out endpoints from ``bands_left[2]``, down to
       -0.016 ns on ``write``. ``in_flight[3] | in_flight[4]``, ``send_header`` and ``send_reply``
       chose the write-data source in the same cycle, and the select fanned out to 32 muxes.
     - moderate
     - The source is chosen from registers a cycle ahead (``word_arriving``, ``word_select``,
       ``busy``), ``write_data`` loads through one AND-OR, and the two decisions drive only the
       load enable, their room check counting the write register alone. Every port is unchanged in
       every cycle. The layout figures are in the run record *East fence, configuration fence and
       timing against sign-off*, and the RTL work in the run record *Write-data source and FIFO
       read side from registers*.
     - Equivalence with the previous module by k-induction in SymbiYosys (147 paired bits, pass,
       and a broken copy fails from reset at step 9), and of the outputs alone by PDR (pass). All
       bench runs pass (15 of 15). In module synthesis no path is left from ``in_flight``, and the
       worst path into ``write_data`` goes from 2.84 to 2.42 ns. The paths from ``bands_left``
       grow, from 1.92 to 2.42 ns into ``write_data`` and from 1.65 to 2.14 ns into ``write``,
       because the two decisions still drive the load enable of 33 registers. In ``f2_eco`` seven
       of the read-out misses started there, so the change trades the worst path for slightly
       slower ones that the east fence must keep short. The change was reviewed apart from its
       writing. Nine cases were worked cycle by cycle on the old and new module side by side
       (records, replies idle and during a record, link resets with words in flight and after a
       record's last word). The full bench and 3,000 random reset and ready segments were run with
       both modules on the same inputs, and all were equal. The change was accepted with the
       timing qualified as here.
   * - F4
     - Sign-off of ``f2_eco``: setup -0.266 ns on ``u_fifo/output_word[2]`` (link clock) and eight
       more FIFO output endpoints, all from ``east_spec_ready`` through ``accept``, the read
       pointer's increment and the 16:1 read mux.
     - moderate
     - The head and the word after it are read from registers, through an 8:1 mux over the even
       and one over the odd entries, together with both ``output_valid`` candidates. The output
       register takes the second word whenever it is full, so the ready input reaches only load
       enables. Every port is unchanged in every cycle (same run records as F3).
     - Equivalence with the previous module by k-induction with both clocks free (1,442 paired
       bits, pass, and a broken copy fails from reset at step 15). All bench runs pass (15 of 15).
       In module synthesis the path after the port's 4.0 ns input delay goes from 1.98 to 0.82 ns,
       and the FIFO grows by 1,261 um2. The ready input also still reaches ``read_gray`` through
       one mux and the Gray encoder, inside the link clock's 10 ns. The review was done as for F3.
       Its cases were the FIFO going from empty to one word and back with ready toggling, the FIFO
       full with ready low then high, pointer wrap and the Gray compare, and both resets alone and
       together, and all were equal. A FIFO proof that keeps the entry clock gates proved a broken
       copy equivalent too. The review's proof therefore models the entries as enabled flops, and
       its broken copy fails.

Clock tree review
-----------------

The clock structure of release 1.1 (specification, section Clock tree) was reviewed apart from
its writing. The cases were worked on the tree-stage and global-route databases of trial
``cg4`` (commit 58188ea), with one corner loaded per session. The first clean run of that commit,
``r11a``, then showed at sign-off which findings mattered. The fixes went into commit 7161d70 and were
checked on trial ``cg9`` and the clean run ``r11c``. That run failed one item, the load on one SRAM
output in ``electrical``, which is not among these findings. Its fanout items passed, and the second
ECO round ``r11c2`` passed every check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The band gate cell farthest from the pin (``u_band2.u_band_gate.u_cell_c22``, 2,110 um away,
       56 registers in 157 x 87 um) reached its registers at 2.15 to 2.31 ns slow with at most 93 ps
       of slew, inside the spread of the whole tree.
     - none
     - None needed.
     - Clock report of every trial and of the release run.
   * - C2
     - Groups were split by count only, so sparse registers ended on long nets: one always-enabled
       group spanned 809 x 272 um with a 690 um leaf net, and clock-pin slew reached 258 ps at global
       route. ``r11a`` failed sign-off's clock slew (181 ps at the typical corner on 8 pins) and its
       spread was 0.695 ns.
     - moderate
     - A group is halved again above a half-perimeter of 150 um (leaf) or 400 um (driver), and the
       buffer is sized from the final load.
     - Sign-off ``clocks`` slew check of ``r11c``.
   * - C3
     - The 0.85 ns lead was judged on placement estimates. At global route it fell to 0.69 to
       0.85 ns, and A_DIN held only after 242 hold buffers. ``r11a`` missed hold on two A_DIN pins by
       up to 0.107 ns slow, where the flow had seen them pass.
     - moderate
     - The balance delays the integrator registers toward the late shadow groups, which widens the
       lead, and hold is repaired to 0.1 ns in release 1.1 (0.05 ns before).
     - Sign-off ``slack`` hold checks and the SRAM table of the clock report of ``r11c``.
   * - C4
     - The read budget of 2.05 ns leaves out the capture logic (0.56 ns) and the derated lead; the
       measured slack was 1.27 to 1.67 ns at global route.
     - minor
     - The budget in the section Timing budgets now counts both.
     - Sign-off slow setup of ``r11c``.
   * - C5
     - Each SRAM tap was placed beside the root net's load nearest its banks, and the taps placed
       before counted as loads, so all four stacked at one place with tap nets up to 623 um.
     - moderate
     - The taps leave each other out of that search.
     - The log of the release run (``acs sram clock`` lines).
   * - C6
     - The SRAM gate clone drives both macros with 0.34 ns of slew at A_CLK.
     - minor
     - None made. The slew is under the macro's 0.595 ns limit. A buffer between the banks would
       sharpen the clock and lower the macro's hold time (1.04 ns at 0.39 ns of clock slew against
       0.82 ns at 0.06 ns, slow view) for about 0.15 ns of lead. Not tried.
     - Sign-off ``electrical`` of ``r11c``.
   * - C7
     - With the root buffer at the pin, the root net is 1,343 um long. Placement estimates read 0.79 ns
       of slew on it, against 0.15 ns at global route, and the lead and balance were judged on them.
     - moderate
     - The common root delay cancels in the balance. The lead is checked at global route and at
       sign-off, and hold is repaired with the larger margin (C3).
     - Clock report at global route of ``cg9`` and of ``r11c``.
   * - C8
     - The 16 FIFO entry gates (33 registers each) had 0.06 to 0.10 ns of skew inside an entry, write
       setup slack 5.32 ns and hold 0.150 ns fast, and every cell in the east fence.
     - none
     - None needed.
     - Sign-off of ``r11c``, fence check ``signoff-check-placed``.
   * - C9
     - With ``scan_en`` high every one of the 8,396 clock pins has a clock, and hold between gate
       groups in shift mode was at least 0.046 ns after repair.
     - none
     - None needed.
     - Sign-off shift-mode hold and the project's scan shift simulation (``signoff-scan-shift``) of
       ``r11c``.
   * - C10
     - Half of the 491 hold endpoints before repair ran from band to shadow registers, the shadow
       registers being 0.15 ns later slow.
     - minor
     - The cascaded clones get gate cells of their own and the balance brings the other gate cells
       to their level. Removing the cascade would be an RTL change and was not made.
     - Hold buffer count of ``r11c`` (``signoff-hold-buffers``).
   * - C11
     - In the flow's own mode (``scan_en`` free) SCE of the SRAM clones missed setup by 0.242 ns, and
       four enable nets had 9 loads until repair at global route.
     - minor
     - None. Sign-off holds ``scan_en`` in function mode, and shift mode runs at 40 ns. Repair at
       global route clears the fanout.
     - Sign-off ``electrical`` fanout of ``r11c``.
   * - C12
     - The tree step's arguments also built ``link_clk``, whose root buffer then drove 16 buffers.
       ``r11a`` failed sign-off's fanout check on it.
     - moderate
     - A tree net with more than 8 loads is split by buffers after the tree step.
     - Sign-off ``electrical`` fanout of ``r11c``.
   * - C13
     - 350 clock nets under 20 um (gate to driver, cascaded clone to leaf) are kept on Metal4 and
       Metal5 by the clock layer range, each with a via stack.
     - minor
     - None. Detailed routing finished without violations in ``r11a``. Left as it is.
     - Sign-off DRC of ``r11c``.
   * - C14
     - The leaf mover shifted 18 of the tree step's last buffers by 63 to 418 um after the balance.
     - minor
     - In the gated tree the mover runs before the balance.
     - Balance line of the release run's log.
   * - C15
     - The always-enabled gates tied SCE high, against the section Test.
     - minor
     - Their SCE is on ``scan_en``.
     - Sign-off ``equiv`` and the scan shift simulation of ``r11c``.
   * - C16
     - No clock cell was outside its fence, and the ECO's branch moves touch no gated net. One cell
       moved 303 um in the second legalization pass and was not identified.
     - none
     - None.
     - ``signoff-check-placed`` of ``r11c``.
   * - C17
     - The figures cited two trials, the trial script lay outside the repository, and the
       configuration row of the gate-group table left out the 111 registers of ``u_active_gate``.
     - minor
     - ``make clock-trial`` runs the tree stage on another variant's placement, and the
       specification's figures are from ``cg9`` and ``r11c``.
     - This review.

Release 1.2
-----------

Release 1.2 lets firmware clear each status counter by a write packet and reads version 2 in ``ID``
(Cowrie-ACS interface, sections Registers and Requests that meet). The RTL change is a patch on
``acs_config`` alone, applied to a copy of the frozen sources by ``make eco-patch``. The change was
reviewed apart from its writing. Each case where a clear meets another request was worked through the
frozen RTL with the patch, from the west port through ``acs_west_in`` to the counters and the readback
queue, and compared with the specification. In the rows below, word T is the word held in the west
input register during cycle T. A clear in word T sets the counter at the edge that ends word T, and a
readback in word T+1 captures the counter as it stands after that edge. The review found no fault in
the RTL patch. It found one row of the specification that described a case that cannot occur (E2),
since corrected, and a bench that still expected release 1.1 (E13), since patched.

Everything that the clear should leave alone was proved rather than worked by hand. ``make
eco-equiv`` places ``acs_config`` of release 1.1 and of the patched copy side by side in a
SymbiYosys miter, pairs every register, latch, gated clock, output and named wire by name, and proves
the pairs equal by k-induction (``smtbmc yices``, ``multiclock on``) from a core reset in the first
step, with the clock, the reset and every other input free after it. Both copies start with every
flop and latch at 0. The kit's clock-gate cell is modelled as a latch and an AND, in a file read by
the proof only. The proof has two tasks:

============ ====================================================== ======================================= ==========
Task         Inputs                                                 Compared                                Result
============ ====================================================== ======================================= ==========
unchanged    no write packet to 0xA to 0xD and no readback of       225 pairs, all but ``readback_value``,  PASS
             0xE (such a word reaches both copies as a word         which differs for address 0xE on any
             without a packet, itself a legal input)                word
setting      clears allowed, no readback of 0xE                     198 pairs: staged and active setting,   PASS
                                                                    128-word count, queue pointers,
                                                                    ``reply_waiting`` and every setting
                                                                    output, not the counters, the queue
                                                                    entries or the reply
============ ====================================================== ======================================= ==========

Each task runs to a depth of 8 steps of the proof's own clock (at most 4 core cycles), and the
induction closes within two steps. Both tasks take about 8 s together. ``make eco-equiv-case`` runs three wrong patches, which must each fail
with a counterexample on a named pair: a write to 0x9 that also clears ``DROPPED`` (``dropped_count``
at step 4), ``ID`` read at 0xF too (a queue entry at step 2, which only a gated clock can load), and a
clear that restarts the 128-word count (``since_write`` at step 2). An undecided induction, a time-out
or a tool error fails both targets.

The proof covers ``acs_config`` alone, and the rest of the core follows from it. ``make eco-equiv``
first checks that ``acs_config.sv`` is the only file of the patched copy that differs from the frozen
``rtl/``. The core has one instance of ``acs_config``. Its packet inputs are the fields of the west
input register, so a west-port sequence without those packets is exactly an input sequence of the
``unchanged`` task, and a core reset holds that register empty. Its other inputs come from the frozen
sequencer, read-out and reset synchronizer, and the proof leaves them free. Its outputs are then equal
in every cycle, every frozen module sees the same inputs, and so every port of the core is the same
cycle for cycle. A link reset reaches ``acs_config`` only through ``link_drops_add`` and
``reply_pop``, and ``test_mode`` only through the reset synchronizer. The proof leaves out shift mode,
since ``scan_en`` is held low. In the RTL a high ``scan_en`` opens every gate, so each queue entry takes
the address and readback value of any word, and a sample word with bits 22:19 at 0xE loads the two ID
versions. Shift mode is the netlist's, after the chains are stitched. The kit cell itself, the netlist
and the layout are left to the ECO's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Case worked
     - Severity
     - Outcome
     - Covered by
   * - E1
     - Clear of ``DROPPED`` in the word of a ``DROPPED`` event. The event is ``start_register`` with a
       passed pair or no free pair. A start tag is taken only on a sample word, so on a packet word the
       event comes only from an automatic start, 128 N words after the previous start, with both pairs
       held (for example ready low).
     - none
     - The clear has priority and loads the event, so ``DROPPED`` reads 1, as specified.
     - Bench of the patched copy, run ``config``, word 14,954 (receiver stalled, an automatic start
       with no free pair in the word of a clear, ``DROPPED`` reads 1), and run ``saturation``, word
       530,612 (the same at 0xFFFF).
   * - E2
     - Clear of ``DISCARDED`` in the word of a ``DISCARDED`` event. ``discard_register`` is set from
       ``discard_now``, which needs a start tag on the next word, and that word must be a sample word.
       The event is therefore counted only in the word of the start tag, never in a packet word.
     - minor
     - Cannot meet. The specification's row first gave ``DISCARDED`` reading 1 for this case, and now
       lists it as a case that cannot meet. A clear in the word before the tag reads 1 and one in the
       word after reads 0. The RTL needs no change.
     - ``make eco-packet-events`` (frozen west input and sequencer, every other input free: pass, and a
       sequencer that counts in the word before the tag fails at step 17). Bench run ``config``, words
       9,233 and 10,043 (clears on either side of a discarding tag).
   * - E3
     - Clear of ``RB_REJECTED`` and a rejected readback. The rejection needs ``READ`` = 1 and the clear
       ``READ`` = 0 in the same packet.
     - none
     - Cannot meet, as specified. A readback rejected in the word before the clear is counted and
       then cleared, so ``RB_REJECTED`` reads 0.
     - Bench run ``config``, word 19,163 (16 readbacks fill the queue, rejected readbacks on both
       sides of the clear, ``RB_REJECTED`` reads 2 once the queue has drained).
   * - E4
     - Clear of ``LINK_DROPS`` in the word of an add of several records. ``link_drops_add`` is non-zero
       in one word only, the first core word after the link reset has ended in the core domain with an
       account pending.
     - none
     - The clear loads ``link_drops_add``, so ``LINK_DROPS`` reads the records and replies counted in
       that word, as specified. A clear before that word also reads them, one after it reads 0.
     - Bench run ``config``, words 8,237, 8,398 and 8,556 (replies held in the FIFO, a link reset, and
       a clear in the word of the add, one word before it and one after it), and word 17,077 (a link
       reset that ends a stall drops two records, with a clear in the word of the add).
   * - E5
     - Clear of a counter at 0xFFFF. The clear is tested before the saturation test, and ``LINK_DROPS``
       loads the add without the saturating sum.
     - none
     - Reads 0, or 1 with a ``DROPPED`` event in the same word, and counts on from there, as specified.
     - Bench run ``saturation``, word 530,612 (``DROPPED`` at 0xFFFF, a clear in the word of a drop reads
       1, the next drop 2).
   * - E6
     - Readback in the word right after a clear. The counter is set at the edge that ends the clear's
       word, and the readback captures it in the next word. A clear and a readback cannot share a word.
     - none
     - Returns 0, or the events of the clear's own word, as specified. Events in the readback's word
       are not yet in the value.
     - Bench run ``config``, words 8,866 and 17,002 (a readback in the word after each counter's
       clear).
   * - E7
     - Core reset and a clear. The counters have ``core_reset_n`` as their asynchronous reset. A packet
       on the port while the core domain is in reset, or before the third edge after ``core_rst_n``
       rises, is not taken, because the west input register is held in reset. A link reset alone
       leaves the counters as they are, apart from the ``LINK_DROPS`` add.
     - none
     - The reset wins and the counters read 0, as specified. A clear is taken from the first word after
       the reset, like any packet.
     - Bench run ``config``, word 21,289 (all four counters above 0, a clear in the last word before
       ``core_rst_n`` falls, a clear in the first word after the release, every counter reads 0).
   * - E8
     - Write to ``ID`` (0xE) or to 0xF. The clear decodes 0xA to 0xD only, and the staged registers
       0x0 to 0x9 only.
     - none
     - Ignored, as specified. Such writes are inside the ``unchanged`` task, so they behave as in
       release 1.1 in every cycle.
     - ``make eco-equiv`` task ``unchanged``. Bench run ``config``, word 8,028 (writes to 0xE and 0xF
       between readbacks).
   * - E9
     - Clear and the 128-word rule. The clear drives only the four counters. ``written``,
       ``since_write`` and the staged clock gates decode 0x0 to 0x9.
     - none
     - A clear neither waits for the rule nor restarts it, and touches no staged or active register,
       as specified.
     - ``make eco-equiv`` task ``setting``, with ``make eco-equiv-case`` failing a clear that restarts
       the count. Bench run ``config``, word 8,866 (clears of 0xA to 0xD and writes to 0xE and 0xF 127
       to 1 words before a start, and ``BAND_ENABLE`` written 200 words before it is in force at
       that start).
   * - E10
     - ``ID`` value. ``ID_VALUE`` is ``{7'd0, 4'd2, 8'(LAGS)}``.
     - none
     - 0x00218 for 24 lags, version 2 in bits 11:8, as specified.
     - Bench runs ``config``, ``latency`` and ``reset_core`` (every ``ID`` reply reads 0x00218).
   * - E11
     - Clear taken with its packet word. The west port has no ready. ``acs_west_in`` registers the port,
       the packet fields come straight from that register, and the clear decodes them in the same
       word. The only words that are not taken are those that arrive while the core domain is in reset
       (E7), and no other word is dropped.
     - none
     - The clear takes effect in the word in which its packet is taken, as specified.
     - Bench run ``config`` (the words of E1, E6 and E7).
   * - E12
     - Every other port and register, cycle for cycle, for every input sequence without a write to
       0xA to 0xD and a readback of 0xE.
     - none
     - Equal in function mode. Shift mode is not covered (see above).
     - ``make eco-equiv`` and ``make eco-equiv-case``.
   * - E13
     - The bench of the patched copy still expects release 1.1. The ECO patches neither the reference
       model (``VERSION`` 1, writes to 0xA to 0xD ignored) nor the bench vectors, which the model wrote.
       ``signoff run signoff/acs_core_status_clear.toml --only bench`` passed 13 of 16 runs. The runs
       ``latency``, ``config`` and ``reset_core`` failed on the ID reply, expecting 0x80700118 and
       seeing 0x80700218.
     - moderate
     - The RTL is right. The model and generator are patched too (``model.patch``, ``tb.patch``), and
       ``make eco-patch`` writes the copy's vectors from them. Closed.
     - ``make ci-eco-bench`` and the bench of the ECO's sign-off (16 of 16).

Release 2.0
-----------

Release 2.0 folds the status-counter clear of release 1.2 into the mainline RTL and adds spare cells
for metal-only fixes (specification, section Spare cells). Both were reviewed apart from their
writing. The cases were worked on the placed database of flow variant ``s1`` (commit 9a514d8, the
detailed placement with its 60 spare groups), read with OpenROAD. The flow's placed checks
(``scripts/flow_checks.py`` and ``scripts/check_placed.py``, as CI runs them) and sign-off's early
run were also run on it. Distances are between cell centres and straight unless they are called
Manhattan. ``s1`` has no clock tree and no routes, so leaf nets, routed antenna ratios and
sign-off's layout checks were not measured.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - No spare or tie cell has a supply connection. In ``s1`` all 1,007 of them have ``VDD`` and
       ``VSS`` on no net (0 of 2,014 supply pins). The spare script sets ``dont_touch`` on each group
       and only then calls ``global_connect``, which skips such cells (``ODB-0383 ... marked do not
       touch and will be skipped in global connections``, 1,001 times in the detailed placement log
       before the message limit). The rails still touch the cells in the layout, so layout and
       database disagree, and the netlist with supplies leaves the spares unpowered for the chip's
       LVS. CI does not see it. ``check_power_grid`` passes on ``s1`` for both nets, since the spares
       are on neither.
     - serious
     - Connect the supplies before ``dont_touch`` is set (``global_connect`` ahead of the loop that
       sets it), and check every spare's supply pins in the spare check of G3.
     - Fixed in commit 7050e92. ``scripts/check_spares.py`` item ``supplies`` (failing case in
       ``make check-spares-case``), in CI on the placement and in run ``rel20e`` on the final
       database; sign-off's ``grid`` and ``lvs`` in run ``rel20e``.
   * - G2
     - The project's placed checks fail on the 64 spare flip-flops. On ``s1``,
       ``scripts/flow_checks.py`` fails ``check_setup`` in the flow and function modes with 64
       unclocked register pins (``spare_c0r0_11/CLK`` and the rest), and ``scripts/check_placed.py
       --require-chains`` fails full scan with 64 of 8,452 flops in no chain (first
       ``spare_c0r0_11``). Both are CI steps (``ci-flow-checks``, ``ci-check-placed``), so CI fails
       on every landing that places spares. Sign-off's early run on ``s1`` passes ``constrained`` (19
       of 19), ``sdc`` and ``exceptions``, so only the project's own checks object.
     - serious
     - Both scripts count a flop as a spare only when its name is a spare's and every input is on a
       tie net of its own group, and report those apart. Any other unclocked or unchained flop still
       fails, and so does a spare flop whose ``CLK`` is on a clock net but which is in no chain. Each
       script gets a failing case of that kind in ``tests/cases``.
     - Fixed in commit 7050e92. ``flow_checks.py`` lists the unclocked pins of tied-off spare
       flip-flops apart and fails on any other (``flow-checks-case`` greps the unclocked pins of its
       bad constraints); ``check_placed.py`` counts spare flops on a NOTE line. ``make ci``.
   * - G3
     - Nothing checks the spare targets. ``s1`` passes CI's supply and placement checks with every
       spare supply pin open (G1), and no step counts the spares, measures their reach or compares
       them between the placed database, the final database, the final netlist and the GDS.
     - moderate
     - A spare check (``make check-spares``) on the placed and final databases, the netlist and the
       GDS: at least 600 spares and at most 2.5% of the cell area, restricted cells only, names
       ``spare_*``, every logic cell within 150 um of each kind, the reserve figures around
       ``u_config``, every input on a tie cell of its group with at most 8 loads, no output on a net,
       supplies on ``VDD`` and ``VSS``, ``FIRM`` and ``dont_touch``, and the same cells at the same
       places in every view. It needs a failing case for each rule.
     - ``scripts/check_spares.py`` with ``make check-spares-case``, ``ci-check-spares`` on the CI
       placement and ``signoff-check-spares`` (survival in database, netlist and GDS) in run
       ``rel20e``.
   * - G4
     - A change of release 1.2's size in ``u_config`` (62 ``sg13g2_and2_1``, 8 ``sg13g2_nand2_2``, 4
       buffers, 3 inverters, 2 muxes, 3 AND4 or OR, and 2 NOR2B, each made of a NOR2 and an inverter)
       finds on ``s1`` 216 spares within 200 um of the configuration fence in 15 groups: 54 AND2, 23
       NAND2, 15 each of NOR2, OR2, XOR2, A21OI, AND4, MUX2, INV and BUF, and 19 flip-flops. The
       target (100 cells, 70 AND2 or NAND2, 4 flip-flops) is met, but the AND2 run out first, 8
       short. The change fits only with the missing AND2 made of NAND2 and an inverter, which takes
       16 of the 23 NAND2 and 13 of the 15 inverters. The 64 counter flops lie in x = 612 to 793 um,
       y = 644 to 754 um, while the reach is measured from the 400 um fence. Only 32 AND2 lie within
       150 um of a counter flop and 40 within 200 um, and the 62nd nearest AND2 is 373 um from the
       nearest counter flop. Given to the counter bits nearest first, the farthest cell used is 378
       um from the counter that it serves (``spare_c4r3_1``), and 14 of the 62 are over 200 um.
       Release 1.2's ECO placed cells up to 730 um away by a placement fault, and its trial ``sc6``
       within 190 um.
     - moderate
     - Size the reserve for the largest change seen: about 48 ``sg13g2_and2_1`` and 8
       ``sg13g2_nand2_2``, in two groups beside the status counters rather than at the fence's middle
       (the reserve group c3r4 lies at x = 733 to 780 um, y = 590 to 639 um, below the counters).
       State the target against those registers, for example 70 AND2 or NAND2 within 150 um of the
       status counters.
     - Partly taken. The reserve is now 48 AND2, 8 NAND2 and 4 flip-flops over the two groups
       nearest the fence's middle, which gives 107 AND2 or NAND2 within 200 um of the fence (run
       ``rel20e``, ``signoff-check-spares``). The target stays the one set for the release, against
       the fence; a target against the counters is open.
   * - G5
     - A fix that uses a spare flip-flop, as the plan states it, clocks it from a leaf net with fewer
       than 8 loads and leaves it out of the chains. The core is then no longer full scan,
       ``check_placed.py`` fails full scan, and the logic that only this flop observes is not tested
       in production. Its ``RESET_B`` needs the core reset, whose buffers have the same fanout limit
       of 8, and its clock must come from a leaf of the right gate. The leaf nets could not be
       counted on ``s1``, which has no tree. From the specification's gate table (section Clock tree,
       fanout limits alone), the configuration gates have 590 registers on 82 leaf units, 66 free
       pins in all, but the 476 registers that no gate serves sit on 60 leaf units with 4 free pins,
       and a sticky bit beside the counters needs such a leaf.
     - moderate
     - The specification states how a spare flop is used. The fix stitches it into the chain that
       passes nearest (``SCD`` from the previous flop, its ``Q`` to the next, ``SCE`` on a
       ``scan_en`` buffer with a free pin), updates the chain list and reruns the scan shift
       simulation. Where shift-mode hold would need a buffer, the flop stays out of the chains as a
       listed miss with its reason. The clock report lists, for each spare flop group, the nearest
       leaf of each gate and the nearest reset and ``scan_en`` buffers that have a free pin.
     - The specification now says that a fix stitches a used spare flop into the nearest chain and
       reruns the scan-shift simulation. ``make spare-pins`` lists, for each flop group, the three
       nearest ``core_clk`` leaf nets (with their gate), ``core_reset_n`` buffer nets and
       ``scan_en`` buffer nets that have a free pin, the nearest leaf of an always-enabled gate and
       the nearest chain flops. On run ``rel20g`` (``runs/spare_pins_2_0.txt``) every one of the 74
       groups has a free pin of each kind, but not always near. The nearest free leaf is within 150
       um for 64 groups (farthest 205.6 um, c1r0), the nearest free reset pin for 72 (c0r6 at 168
       um, c9r8 at 206 um) and the nearest free ``scan_en`` pin for 71 (c0r6, c7r0 and c9r8, up to
       224 um). Open: the 67 leaves of the always-enabled gates have 60 free pins, and only 20
       groups, all in rows r3 to r6, have one within 150 um. For the other 54 it lies up to 762 um
       away (c6r1), so a sticky bit there needs a long clock wire. Beside the status counters it
       has one (c3r5, 17.2 um, one pin). The report gives the three nearest leaves rather than the
       nearest of every gate, and one free pin can be the nearest for two groups
       (``acs_free_l66_clk`` for c4r4 and c4r5). Failing case ``make spare-pins-case`` in CI.
   * - G6
     - The plan's bound of 130.6 um assumes that the nearest grid point of every logic cell holds a
       group. The 20 points on SRAM stacks are dropped (and c8r0, with no logic cell within 154 um),
       so on ``s1`` 2,134 logic cells have a dropped nearest point: 536 west of the column's halo,
       436 at the west edge of the east strip and 1,162 in the channels of bands 0 and 3 next to the
       top and bottom banks. The farthest of them is 137.8 um from a kept point
       (``u_config/place18544`` at 893.52, 644.49 um). A group's cells also lie up to 25.6 um from
       its point, 41.2 um in the reserve's ten lines, against the 19 um allowed. Measured per kind,
       the farthest logic cell is 152.4 um from a full set of kinds (``output1767`` at 893.5, 1200.2
       um, to the nearest ``sg13g2_buf_2``). One cell is over 150 um, 842 are over 130.6 um, and
       6,702 are over 150 um Manhattan (worst 190.2 um). Buffers added after placement will add to
       these.
     - minor
     - Move a point that falls on a stack along its row to just outside the clearance, beside the
       column's west halo or in the east strip, and use 10 columns (192.96 um). With the cells of
       ``s1`` the farthest logic cell is then 121.2 um from a point, with 80 points and about 17,500
       um2 of spares (1.9% of the cell area), which leaves 29 um for a group's extent. The check
       measures each kind's nearest cell on the final database.
     - Taken in commit 7050e92: ten columns, and a point on a stack moves beside the keep-out. The
       check measures to each complete group's centre, 123.1 um at worst (run ``rel20e``,
       ``signoff-check-spares``). A measure per kind is not made.
   * - G7
     - The groups have ``sg13g2_tielo`` only. A fix that uses a cell with an input to spare (an AND4
       as AND3, a mux as an AND, an XOR as an inverter) needs a logic 1, which only a spare inverter
       on the tie net can give. In G4 the change already takes 13 of the 15 inverters in reach.
     - minor
     - One ``sg13g2_tiehi`` in every group (60 cells, about 440 um2), its output left open.
     - Not taken. A spare inverter on the tie net gives a 1, and every group holds one. Open.
   * - G8
     - Release 1.2 needed an AND4, a NOR2B and an OR2 at the readback value only to read version 2 in
       ``ID``, because synthesis folds the version constant into the readback logic. A metal-only fix
       that changes the function must change ``ID`` too, or firmware cannot tell the dies apart, and
       the plan keeps no spares for it.
     - minor
     - Take the version bits of ``ID`` from tie cells behind a wrapper, kept with ``dont_touch`` next
       to the readback mux, with a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` for each bit, so that a
       metal fix changes the version by moving one connection.
     - Not taken: release 2.0's RTL is release 1.2's with nothing else. Open for the next RTL
       change.
   * - G9
     - Groups in the fences and legalization. On ``s1`` the groups c2r4 and c3r4 (the reserve) fell
       in the configuration fence and c8r2 to c8r6 in the east fence. Their 1,060 and 1,052 um2 bring
       the members to 51.5% and 53.0% of the two regions. The grid rows at y = 459.3 and 757.9 um
       pass 1.9 um outside the configuration fence's edges as the database holds them (461.16 and
       756.00 um), and the legalizer pushed the cells of c2r3, c3r3, c2r5 and c3r5 away from the
       fence. Legalization moved the 1,007 spare and tie cells by 5.2 um on average and at most 21.5
       um (``spare_c3r5_tie0``), 3 of them over 20 um, all Manhattan from where the script set them
       down.
     - none
     - None needed.
     - This review (``s1``). ``signoff-check-spares`` in run ``rel20e``.
   * - G10
     - Tie nets against the kit's decks. On ``s1`` the 251 tie nets have 8 loads (191), 5 (59) or 1
       (one). The longest half-perimeter is 83.8 um (``spare_c3r4_tie4_lo``, across the reserve's ten
       lines) and the median 29 um. Eight AND2 inputs have 1.54 um2 of gate, and 100 um of Metal2
       about 20 um2, a ratio of about 13 against the kit's 200 without protection. The tie output has
       0.2992 um2 of diffusion, above the antenna deck's 0.16 um2, so the deck counts the net as
       protected (limit 20,000). No spare output is on a net, no input is free and no tie output is
       unused. The kit's LVS deck has no rule on floating nets, and an open output is open in the
       layout and the netlist alike. A flop with ``RESET_B`` on the tie cell is held in reset with
       ``Q`` low. With ``CLK`` tied it has no clock, so it has no timing check and draws leakage only
       in the power analysis.
     - none
     - None needed.
     - Run ``rel20g``: sign-off's ``antenna``, ``lvs`` and ``power`` checks and the stricter antenna
       step (0 violations; in ``rel20e`` it found one gate, a clock gate's input, not a spare).
   * - G11
     - The fold. ``rtl/acs_config.sv`` of the mainline equals release 1.1's file at commit c0bfffb
       with ``eco/status_clear/rtl.patch`` applied (``diff`` empty). The model, its test and the
       vector generator equal their patched copies, and ``design.json`` and the bench differ only in
       the paths that pointed at the patched copy (``runs/fold_2_0.rst``).
       ``acs_config.sv`` is the only RTL file that differs from c0bfffb. The RTL therefore behaves as
       release 1.2's in every cycle, ``ID`` reading version 2 included. What differs lies below the
       RTL: the mainline's synthesis makes the clear's gates, where release 1.2 added 85 cells by
       hand, and the chains are stitched again. Release 1.2's proof (``make eco-equiv``) left with
       the ECO, and it still holds for a file that is the same byte for byte.
     - none
     - None needed.
     - ``scripts/fold_diff.sh`` (``runs/fold_2_0.rst``). Bench runs ``config`` and ``saturation``
       (the words of E1 to E11) in CI, ``make packet-events`` (E2). Run ``rel20e``, sign-off's
       ``equiv``, ``rtl`` and ``gatesim`` checks.
   * - G12
     - Found by a property proof after the review, not by the review itself. The specification's
       Resets section said that a core reset holds the link down for the core side until the second
       ``core_clk`` edge, and gave no bound on the first FIFO write after a core reset. The RTL
       holds the link down until the fourth edge and writes nothing before the seventh. Failing
       case: mutant 12 of the default draw (``u_fifo.u_link_reset_sync.stage1`` without its reset)
       writes the first reply a cycle early, and ``make link-up-early`` gives that counterexample.
       The bench, written from the specification, could not see it, and the reason given for the
       survivor was wrong.
     - moderate
     - The specification states the RTL's bounds: the link is seen up at the fourth edge, nothing is
       written into the FIFO before the seventh, and a word is accepted at the fourth ``link_clk``
       edge after its write at the earliest.
     - The bench's reset check and the new first-word readback of ``test=reset_core`` (commit
       9054641) catch mutant 12 and seed 7's mutant 10. Sign-off of 9054641 on ``rel20g``'s
       database: mutants 30 of 30, gate-level simulation 24 of 24 (``runs/mutants_2_0.rst``).

Release 2.1
-----------

Release 2.1 mends three faults of release 2.0 in the read-out and the crossing FIFO, found at the
block's ports after release 2.0 was signed off, and states seven rules of the documents that a
reader had to guess. The RTL changed after the freeze, so the block was laid out again from the
RTL with release 2.0's flow (run record *Release 2.1 runs*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Replies queued behind a pair's last record held the pair. With ``BAND_ENABLE`` = 0x1, five
       readbacks waiting behind record A and ``east_spec_ready`` low for about 1 us, A's last word
       was in the FIFO, yet the read-out kept its pair until every queued reply was written, so the
       next integration found no free pair and was dropped. The release waited for
       ``~reply_waiting`` and ``~write``.
     - serious
     - The read-out frees the pair once no read is in flight and the write register holds no data
       word, whatever replies are queued or being written (specification, Bank pairs).
     - Bench case of the run record *Bench cases for the read-out faults of release 2.0*: fails on release 2.0's RTL
       (the integration dropped) and passes on release 2.1's.
   * - H2
     - ``LINK_DROPS`` counted records that had been delivered. A link reset after the band 0 record
       and three words of the band 1 record of a pair had been accepted added 4, not 3, since the
       link-down loaded every record of the pair and cleared the count of its open records.
     - moderate
     - The link-down adds the pair's records not yet begun, and the open records keep counting the
       acceptances that the returned read pointer reports until the link reset has ended in the
       core domain (specification, Resets).
     - Bench case of the run record *Bench cases for the read-out faults of release 2.0*: 4, 3, 2, 1 for a reset in the
       band 0 to 3 record, against 4, 4, 4, 4 on release 2.0's RTL.
   * - H3
     - The link reset clears ``output_valid`` at once, and its accept drove the D pins of the read
       pointer and its Gray copy, which that reset leaves alone. A reset falling at a link edge
       where the pointer steps from 7 to 8 could leave 15 or 0, and the core side then walked its
       accepted pointer over entries never taken, raising false record pulses and wrapping the
       5-bit count of open replies. No zero-delay simulation shows it.
     - serious
     - The accept is registered in the single flop ``taken``, which only the core reset clears, and
       the read pointer adds it at the next edge. Either value of ``taken`` at the reset's edge is a
       state of the FIFO.
     - ``make reset-capture`` (no flop outside a reset takes data from a flop that it clears, but
       ``taken`` on its list) and ``make fifo-reset-edge`` (both values of ``taken`` forced at the
       reset's edge), each with release 2.0's FIFO as a failing case in CI (run record *Link reset assertion into
       the FIFO's read pointer*).
   * - H4
     - Seven places in the specification and the interface description where a reader had to guess.
       In one the RTL differs from the wording asked for: for a write in the word of an integration
       start, the RTL judges the start on the earlier writes, and the write in that word waits for a
       later start. The reference model instead keeps the setting in force. The model also makes a
       pair full at the end of the last drained frame's drain when the last frame was discarded,
       where the RTL waits for the end that the discarded frame's drain would have had.
     - minor
     - The documents state the RTL's behaviour in each place. The model is not changed.
     - Directed simulations at the ports of each case (run record *Release 2.1 runs*). No bench run
       writes in the word of a start. The runs with a discarded last frame (``test=tags``) pass with
       the model's earlier full time, and why the bench does not see the difference was not worked
       out. Both differences of the model stay open.

Release 2.2
-----------

Release 2.2 mends one fault of release 2.1 in the order of full pairs, found at the block's ports
after release 2.1 was signed off, and corrects one sentence of the interface description. The RTL
changed after sign-off, so the block was laid out again from the RTL with release 2.1's flow (run
record *Release 2.2 runs*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - Full pairs could be read out of the order in which they became full. With pairs 0 and 1
       full and unread behind stalled replies, pair 0 was read, freed while replies still waited
       (or by a link reset during its record), and taken again by D. D's pair became full after
       B's, yet D's record went out first. ``older_pair`` was written only when the other pair was
       not full, so it still named pair 0 from the time A became full.
     - serious
     - Every turn to full writes ``older_pair``, to the other pair if that one is full and to the
       pair itself if not. Both pairs can be full only after two such turns, and a full pair leaves
       that state only when the read-out takes it, so ``older_pair`` then names the earlier one.
     - The third segments of ``test=backpressure`` (readbacks) and ``test=reset_link`` (a 3 us
       link reset), which fail on release 2.1's RTL and pass on release 2.2's (run record *Bench
       cases for the order of full pairs*), and a unit test of the model's read-out order.
   * - I2
     - The interface description (Registers) said that the staged setting comes into force when the
       latest write was at least 128 words before the start word. For a write in the start word
       itself that reads as no change at that start, while the specification (Configuration) and the
       RTL bring in the setting as it stood before the start word and let that write wait.
     - minor
     - The sentence states the specification's rule.
     - Release 2.1's directed simulation of a write in the start word (run record *Release 2.1
       runs*). No bench run writes in the word of a start (H4).
