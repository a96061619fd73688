Cowrie-ACS interface
====================

The core takes eight IF samples per ``core_clk`` cycle on its west port, together with
configuration packets. It sends one count word per count window on its east count port and the
spectra records and readback replies on its east spectra port, which runs on ``link_clk``. Every
port is registered inside the core. The behaviour behind the ports is given in the Cowrie-ACS
correlator core specification.

Ports
-----

====================== ===== ====== ========== ===== ==================================================
Port                   Dir   Width  Clock      Edge  Use
====================== ===== ====== ========== ===== ==================================================
``core_clk``           in    1                 west  core clock, the sample clock divided by eight
``west_sample``        in    24     core_clk   west  sample k in bits [3k+2:3k], k = 0 oldest
``west_valid``         in    1      core_clk   west  word present
``west_tag``           in    2      core_clk   west  bit 0 integration start, bit 1 chopper phase
``west_packet``        in    1      core_clk   west  word is a configuration packet
``link_clk``           in    1                 east  link clock, asynchronous to core_clk
``east_spec_data``     out   32     link_clk   east  record words
``east_spec_valid``    out   1      link_clk   east  word present
``east_spec_first``    out   1      link_clk   east  word is the first of a record
``east_spec_ready``    in    1      link_clk   east  receiver takes the word
``east_count``         out   36     core_clk   east  band b's beyond-threshold count in bits [9b+8:9b]
``east_count_valid``   out   1      core_clk   east  high for one cycle per count window
``east_count_phase``   out   1      core_clk   east  chopper phase of that window
``east_count_samples`` out   8      core_clk   east  valid band samples in that window, 0 to 128
``core_rst_n``         in    1      async      north core domain reset, active low
``link_rst_n``         in    1      async      north link domain reset, active low
``test_mode``          in    1      static     north 1 in scan test
``scan_en``            in    1      shift      north scan shift enable
``scan_in``            in    8      shift      north scan chain inputs
``scan_out``           out   8      shift      north scan chain outputs, low until insertion
====================== ===== ====== ========== ===== ==================================================

West port
---------

The west port has no ready, so every word is taken. The core samples ``west_*`` at each rising edge of
``core_clk``.

============ ============ ==================================================================
west_valid   west_packet  Word
============ ============ ==================================================================
0            any          gap, with tags and sample bits ignored
1            0            sample word, with eight samples and the tags
1            1            configuration packet in ``west_sample``, with the tags ignored
============ ============ ==================================================================

A packet is one word.

======== ========== =====================================================================
Bits     Field      Meaning
======== ========== =====================================================================
23       ``READ``   1 readback, 0 write
22:19    ``ADDR``   register address
18:0     ``DATA``   value to write, ignored by a readback
======== ========== =====================================================================

Registers
---------

Writes go to staged registers. At an integration start, the staged setting as it stood before the
start word comes into force when the latest earlier write was at least 128 words before the start
word. A write in the start word waits for a later start. A write to a read-only or unused address
is ignored.

======= ====================== ====== ========== ===============================================
ADDR    Register               Access Reset      Contents
======= ====================== ====== ========== ===============================================
0x0     ``THRESH_I0``          RW     0x040      band 0 I threshold, bits 10:0
0x1     ``THRESH_Q0``          RW     0x040      band 0 Q threshold, bits 10:0
0x2     ``THRESH_I1``          RW     0x040      band 1 I threshold
0x3     ``THRESH_Q1``          RW     0x040      band 1 Q threshold
0x4     ``THRESH_I2``          RW     0x040      band 2 I threshold
0x5     ``THRESH_Q2``          RW     0x040      band 2 Q threshold
0x6     ``THRESH_I3``          RW     0x040      band 3 I threshold
0x7     ``THRESH_Q3``          RW     0x040      band 3 Q threshold
0x8     ``INT_LENGTH``         RW     8          frames per integration N, bits 18:0, stored as 8 when below 8
0x9     ``BAND_ENABLE``        RW     0xF        bit b enables band b, bits 3:0
0xA     ``DROPPED``            RC     0          integrations dropped (no free pair, or no drained frame)
0xB     ``LINK_DROPS``         RC     0          records dropped by link resets
0xC     ``RB_REJECTED``        RC     0          readback requests rejected with the queue full
0xD     ``DISCARDED``          RC     0          frames discarded because the drain was busy
0xE     ``ID``                 RO     see text   bits 7:0 LAGS, bits 11:8 version 2, other bits 0
0xF     reserved               RO     0
======= ====================== ====== ========== ===============================================

Unused bits read 0. The status counters (0xA to 0xD) are 16 bits wide and stop at 0xFFFF. A write
packet to a counter (access RC) sets it to 0 in the word in which the packet is taken, whatever its
``DATA`` field holds. The clear does not wait for the 128-word rule of the staged registers and does
not restart it. A core reset also clears the counters. A readback returns the value when its packet
word is taken, so a readback right after a write to the same register returns the written value as
it was stored, and a readback of a counter in the word after its clear returns 0 or the count of the
events in the clear's own word (see Requests that meet).

Release 1.2 added the clear and reads version 2 in ``ID``. In releases 1.0 and 1.1 the counters are
read-only, a write to them is ignored, and ``ID`` reads version 1.

Count port
----------

``east_count_valid`` is high for one ``core_clk`` cycle at the end of each count window, with the
counts, phase and valid sample count of that window on the other ``east_count*`` ports. Between windows
those ports hold their last values. The port has no back-pressure. The latency from the window's
last word to the output is 7 edges in every band (see Count latency in the specification).

Spectra port
------------

A word is transferred at a rising edge of ``link_clk`` where ``east_spec_valid`` and
``east_spec_ready`` are both high. While ``east_spec_valid`` is high and the word is not taken, ``east_spec_data`` and
``east_spec_first`` hold. ``east_spec_first`` is high on the first word of every record, and a first
word ends any record that was cut short by a reset. The core sends two kinds of record.

A spectra record is a header followed by 2W = 2 (LAGS + 3) data words, 54 for 24 lags. The data words
are the band's bank words 0 to W-1 in order, each as bits 31:0 and then bits 63:32 (see Memories in
the specification).

======== ======================================================================
Bits     Spectra header
======== ======================================================================
31:30    2'b01
29:28    band
27       1 when the integration's last frame was discarded
26:24    0
23:8     integration sequence number
7:0      number of data words that follow, 2W
======== ======================================================================

A readback reply is one word:

======== ======================================================================
Bits     Readback reply
======== ======================================================================
31:30    2'b10
29:23    0
22:19    register address
18:0     register value
======== ======================================================================

Ordering
--------

The spectra records of one integration are sent in band order. Integrations are sent in the order in
which their pairs became full, and replies in request order. A reply never splits a record. Whether
a reply is sent before or after a given spectra record is free, except that a reply requested while
the read-out is idle is sent before the next spectra record begins.

Requests that meet
------------------

================================================ =============================================================
Case                                             Outcome
================================================ =============================================================
write and readback of one register               in word order, the readback sees every earlier write
latest write 127 words before a start            no change at that start, staged values wait for the next
latest write 128 words before a start            the whole staged setting in force for that integration
write during a drain or a bank swap              staged at once, in force only by the 128-word rule
readback while a spectra record is in flight     reply waits for the record's end
readback with 16 requests waiting                rejected, ``RB_REJECTED`` counts it
start tag on the word after a full frame N       the same as the automatic start
start tag while a drain runs                     the cut frame is discarded, ``DISCARDED`` counts it
start tag with the drain free                    the cut frame is drained
start tag ending an integration with no drained  its pair passes to the new integration, ``DROPPED`` counts it,
frame                                            no record
integration start with no free pair              dropped, ``DROPPED`` counts it, its frames drain nowhere and
                                                 none counts in ``DISCARDED``
start tag and phase change on one word           one window end
phase change on a frame's first word             one window end
start tag on a packet word or gap                ignored
start tag less than 8 words after a start        ignored
link reset during a record, reply in the FIFO    both dropped, ``LINK_DROPS`` counts each
clear and a counted event in the same word       the counter restarts from the event, so none is lost:
                                                 ``DROPPED`` reads 1, ``LINK_DROPS`` reads the number of
                                                 records added in that word
clear of ``DISCARDED`` and a discarded frame     cannot meet, because the frame is counted in the word of
                                                 its start tag, which is a sample word
clear and a rejected readback in one word        cannot meet, because a word holds one packet
clear of a counter at 0xFFFF                     reads 0 (or that word's events) and counts on from there
readback in the word after a clear               returns the value after the clear
readback of a counter in the word of one of its  returns the value before that event
events
write to ``ID`` (0xE) or to 0xF                  ignored
core reset and a clear                           the reset wins, and the counter reads 0
core reset during a record                       valid falls at once, the receiver waits for a first word
================================================ =============================================================
