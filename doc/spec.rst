Cowrie-ACS correlator core specification
========================================

The Cowrie-ACS core is the hybrid-filterbank autocorrelator of a submillimetre limb-sounding
spectrometer. It takes eight 3-bit IF samples per cycle of the 133 MHz core clock, splits them into
four overlapping complex subbands, requantizes each band to three levels, correlates 24 complex lags
per band and integrates the lag sums in SRAM. Finished integrations leave as records on a 32-bit
valid/ready stream on the link clock. Each band's beyond-threshold count leaves once per count window
on the core clock for chopper demodulation.

The block is hardened flat in IHP SG13G2 on the yield-approved cell list, with eight
RM_IHPSG13_1P_64x64_c2_bm_bist macros. The ports, packets, registers and records are specified in
the interface description (Cowrie-ACS interface, all sections).

Terms
-----

word
   One cycle of the west port. A *sample word* has ``west_valid`` = 1 and ``west_packet`` = 0.
   A *packet word* has ``west_valid`` = 1 and ``west_packet`` = 1. Every other cycle is a *gap*.
   A packet word is a gap for the datapath.

band sample
   One complex output of a band filter, one per word.

frame
   128 consecutive words on the frame grid, or fewer when a start tag cuts it short.

integration
   N frames summed into one SRAM bank pair and read out as one record per enabled band.

LAGS
   The number of complex lags per band. It is 24 (see Size).

Normal operation
----------------

Data path
~~~~~~~~~

Every cycle is a sample interval of eight IF samples, since ``core_clk`` is the sample clock divided
by eight. Time therefore advances by one word in every cycle, gaps included. The datapath never
stalls. A valid bit travels with each word, and a gap only marks the band samples and products that
depend on it as invalid.

Sample ``k`` of a word is ``west_sample[3k+2:3k]``, with sample 0 the oldest. A 3-bit code ``c``
stands for the level ``x = 2c - 7`` (-7, -5, ... , +7). For the word ``m``, ``x[8m + k]`` is its
sample ``k``.

Filterbank
~~~~~~~~~~

Each band ``b`` (0 to 3) has a fixed 24-tap complex filter ``h_b[n]`` with the mixer folded into the
coefficients. Its real part ``hI_b[n]`` and imaginary part ``hQ_b[n]`` are integers from -31 to 31,
made by the coefficient generator of the reference model (Kaiser-windowed sinc of 60 MHz half width,
centred on 85, 195, 305 and 415 MHz at 1.064 GS/s, scaled so that the largest magnitude of each band
is 31). The band sample of word ``m`` is

.. math::

   yI_b[m] = \left\lfloor \tfrac{1}{4} \sum_{n=0}^{23} hI_b[n] \, x[8m + 7 - n] \right\rfloor ,
   \qquad
   yQ_b[m] = \left\lfloor \tfrac{1}{4} \sum_{n=0}^{23} hQ_b[n] \, x[8m + 7 - n] \right\rfloor

so each band sample uses the words ``m``, ``m-1`` and ``m-2``. The sums fit in 14 bits and the scaled
values in 12 bits (two's complement). The decimated output aliases each band to baseband with its
centre at ``f_b mod 133 MHz``, which the ground software knows. The band sample of word ``m`` is
*valid* when the words ``m``, ``m-1`` and ``m-2`` are all sample words. After a gap, two band samples
are therefore invalid beyond the gap itself.

Requantizer
~~~~~~~~~~~

Each band has an I threshold ``TI_b`` and a Q threshold ``TQ_b`` (11-bit, unsigned). A component
``y`` with threshold ``T`` gives the code +1 when ``y > T``, -1 when ``y < -T`` and 0 otherwise.
A component is *beyond threshold* when its code is not 0. The thresholds carry each band's gain and
quantization correction, so the ground software stitches band edges from them.

The thresholds and band enables in force for a band sample are those of the integration that its
word belongs to (see Integrations). Before the first integration after a reset they are the reset
values.

Correlator
~~~~~~~~~~

With ``s[n] = i[n] + j q[n]`` the three-level band sample, the product of lag ``k`` (0 to LAGS-1) at
band sample ``n`` is

.. math::

   p_k[n] = s[n] \, s^*[n-k] ,
   \qquad
   \Re p_k = i[n] i[n-k] + q[n] q[n-k] ,
   \qquad
   \Im p_k = q[n] i[n-k] - i[n] q[n-k]

Products span LAGS band samples, so a gap would otherwise join samples from both sides of it at the
wrong spacing. A band sample is *product-valid* when it and the LAGS-1 band samples before it are
all valid. After a gap the products therefore restart only when the lag line holds LAGS contiguous
samples (LAGS + 2 sample words). Only product-valid band samples add to the lag sums and to the
state counts. Every lag of a frame then covers the same number of products, and the valid sample
count normalizes all of them.

For example, one readback packet in a frame of 128 words leaves 128 - 1 - (LAGS + 1) = 102
product-valid samples in a frame that has no other gap, since the packet word, the two filter words
after it and the LAGS - 1 lag-line words after those are lost. With ``west_valid`` high only on
alternate words no band sample is ever valid and nothing is integrated.

Within a frame each lag sums its products in 10-bit pre-accumulators, which cannot overflow because
``|p| <= 2`` and a frame has at most 128 products. At each frame end all pre-accumulators move to
shadow registers in one cycle and restart from the next product.

State counts
~~~~~~~~~~~~

Over the product-valid band samples of a frame, the requantizer counts the I codes at +1 (I above)
and at -1 (I below), the same for Q, and the number of product-valid samples. The drain adds these
and the number of drained frames into three state words.

Count windows
~~~~~~~~~~~~~

A count window ends at every frame end and before every change of the chopper phase, so no count
mixes two phases. The phase is ``west_tag[1]`` of sample words and holds across gaps. A phase change
at word ``m`` ends the running window with word ``m-1``. A window that ends at a frame end and a
phase change on the same word ends once.

For each window the core gives, on ``east_count_valid``, every band's number of components beyond
threshold among the window's valid band samples (0 to 256), the window's phase and its number of
valid band samples (0 to 128). A band that is disabled in the window's integration reports 0. There
are no windows before the first integration-start tag after a core reset. After it the frame grid
runs on, and a window ends at every frame end whether or not its integration holds a bank.

Count latency
~~~~~~~~~~~~~

The count latency is the number of ``core_clk`` edges from the edge that captures a window's last
word in the input register to the edge that loads the east count output register with that window.
It is 7 in every band, against the specification's limit of 8:

===== =========================================================
Edge  Register
===== =========================================================
0     input register
1     per-band delay-line copy
2-4   filter stages
5     requantizer codes
6     window beyond-threshold count (the last increment lands here)
7     east count output register
===== =========================================================

The spare cycle is kept for a pipeline register on the route to the east edge. If placed timing
needs it, the register is added to every band alike.

Frames and integrations
~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the correlator is idle until the first integration-start tag (``west_tag[0]``
on a sample word). The tag's word starts frame 0 of an integration. Tags on packet words and gaps
are ignored. Each frame is 128 words. After N frames (the integration length in force) the next
integration starts at once, with the next word. A later start tag ends the running integration with
the word before it and starts a new integration at its own word, so the last frame of the ended
integration can be shorter than 128 words. A start tag less than 8 words after the previous
integration start is ignored, so every integration lasts at least 8 words. This lets the thresholds
and enables of an integration travel to the requantizer and the count registers without a copy for
each pipeline stage.

Each integration takes a sequence number at its start, 0 for the first after a core reset and one
more for each later start, dropped integrations included (16 bits, wrapping).

Drain
~~~~~

At each frame end of an integration that holds a bank, the drain moves W = LAGS + 3 shadow words
(the LAGS lag words and the three state words) into the band's integrating bank. The drains of all
four bands run in lockstep. The bank does one read-modify-write per word, with reads on even and
writes on odd cycles. One frame's drain takes 2W + 3 = 57 cycles for 24 lags. The first drained
frame of an integration writes the shadow values without reading, whichever frame that is, so a
bank is never cleared.

The drain is busy for the 2W + 2 words that follow the last word of a drained frame. A full frame
always finds the drain free, since a frame is longer than a drain. A frame cut short by a start tag
is drained if the drain is free at its last word, and is otherwise discarded. For example, with 24
lags a frame that ends 56 words after a drained frame is discarded, and one that ends 57 words after
it is drained.

When an integration's last frame is discarded, the state words still hold the exact count of the
samples that were integrated, and the record headers flag the discard. When an integration ends with
no drained frame at all, its bank passes to the integration that starts at the tag. The ended
integration counts as dropped and gives no record.

Bank pairs
~~~~~~~~~~

Bank 0 of every band forms pair 0, and bank 1 of every band forms pair 1. Each pair is *free*,
*integrating*, *full* or *being read*. An integration takes the lowest free pair at its
start. If no pair is free the integration is dropped and counted, and its frames drain nowhere.
A pair becomes full when the drain of its integration's last frame ends, or, when that frame was
discarded, when its drain would have ended. Full pairs are read out in the order in which they became
full, and a pair is free again once its last word is in the crossing FIFO, even with replies waiting.
A pair that holds an unread integration is therefore never written. An integration with no band
enabled takes a pair and gives no record. The read-out takes that pair in its turn, once no reply is
waiting in the readback queue, and frees it at once.

With N = 8 and ``east_spec_ready`` held high, the read-out of one integration (four records of
2W + 1 words, 220 link words) takes about 2.3 us, against at least 8 x 128 - 57 = 967 core cycles
(7.3 us) before its pair is needed again. Integrations are dropped only under long back-pressure
or bursts of start tags.

Read-out
~~~~~~~~

The read-out takes the oldest full pair and sends one spectra record for each band that was enabled
at its integration's start, in band order. A record is a header and the band's W bank words, each
as two link words (bits 31:0 first). Readback replies are single-word records. They are sent between
records, never inside one. Before each spectra record, and whenever the read-out is idle, every
reply waiting in the readback queue is sent in request order.

Configuration
~~~~~~~~~~~~~

Configuration packets write staged registers, and a readback returns a staged value or a status
counter as it stands when the packet is taken. At an integration start at word ``s`` the whole staged
setting, as it stood before word ``s``, comes into force if no write came in the 127 words before
``s``, that is, if the latest earlier write was at a word ``w`` with ``s - w >= 128``. Otherwise the
setting in force stays as it was, and the staged values wait for a later start that meets the rule.
A write in word ``s`` itself waits for a later start in either case.

A whole integration therefore uses one setting, and a burst of writes takes effect together. The
band enables are stored with the pair at each integration start, and the read-out of that pair uses
them.

A band's filter, requantizer, correlator and integrator are clock-gated when the band is disabled in
both the staged and the active setting and no pair holds data of it that is not yet read out. A band
that is enabled by a write is therefore clocked at least one frame before its first integration.
Its delay line and lag line then hold only current samples when its first product is counted.

The readback queue holds 16 requests, enough to read every register once. A readback packet that
finds it full is rejected and counted.

Memories
--------

Each band has two RM_IHPSG13_1P_64x64_c2_bm_bist banks (784.48 x 64.36 um, 64 words of 64 bits, one
port, pins on one long edge, Metal1 to Metal4 blocked). The word map is the same in every bank:

=============== ======================================== ========================================
Word            Bits 31:0                                Bits 63:32
=============== ======================================== ========================================
i < LAGS        real sum of lag i                        imaginary sum of lag i
LAGS            I above                                  I below
LAGS + 1        Q above                                  Q below
LAGS + 2        product-valid samples                    drained frames
=============== ======================================== ========================================

Sums are two's complement and counts unsigned. The integration length is limited to N < 2^19, so
no 32-bit sum can overflow (``|sum| <= 2 x 128 x N < 2^27``). The bit masks are tied high, the BIST
inputs are tied inactive and A_DLY is tied high. The macros are instantiated in the wrapper
``acs_sram_64x64``.

Bank access
~~~~~~~~~~~

A bank is enabled only for the drain of its own pair and for the read-out of its own pair. Its
enable is low in every other cycle. The two never meet on one bank, since a pair in read-out is never
written.

============== ========================================= ============================== ============
Access         Bank                                      Cycle                          Address
============== ========================================= ============================== ============
drain read     the integrating pair's bank               step 2i for i < W, except in   i
                                                         an integration's first
                                                         drained frame
drain write    the integrating pair's bank               step 2i + 3 for i < W          i
read-out read  the bank of the pair in read-out, in the  one cycle for each bank word   word index
               band of the record being sent
============== ========================================= ============================== ============

The steps count the cycles of one drain from 0, and word i is written back from the value read in
step 2i. Step 1 has no drain access, and the read-out may read the band's other bank in it or in any
other step. Each bank has its own capture register, so that read leaves the drained word alone. A
read of the draining bank in step 1 would replace word 0 before its upper half is added.

Clocks and crossings
--------------------

================ ========== ============= ============================================
Clock            Period     Shift mode    Domain
================ ========== ============= ============================================
``core_clk``     7.518 ns   40 ns         everything but the link side of the FIFO
``link_clk``     10.0 ns    40 ns         FIFO read side and the east spectra register
================ ========== ============= ============================================

The clocks are asynchronous. Records cross from ``core_clk`` to ``link_clk`` in a 16-word
asynchronous FIFO of 33-bit entries (data and first-word flag) with Gray pointers through
``acs_sync``. The east output register is loaded from the FIFO head, and the read pointer advances
only when a word is accepted on the port, so the read pointer that returns to the core counts
accepted words. Clock gates are instantiated in the wrapper ``acs_clock_gate`` (sg13g2_slgcp_1),
and two-flop synchronizers in ``acs_sync``.

Resets
------

Both resets are active low with asynchronous assertion and a release through ``acs_reset_sync``.
Each is also synchronized into the other domain.

A core reset alone restarts the whole core domain. The configuration returns to its reset values,
counters and status go to 0, both pairs are free, the frame grid is idle and the readback queue is
empty. The core reset also resets the link side of the FIFO at once on assertion. ``east_spec_valid``
therefore falls without waiting for a link edge, and a record in progress on the east port is cut
short. The receiver finds the next record by ``east_spec_first``, and a first word ends any
incomplete record. ``east_spec_valid`` stays low until the FIFO is written again.

A link reset alone resets the link domain and drops every record not fully sent. The core side sees
it through a synchronizer and stops writing the FIFO. It empties the FIFO by setting the write
pointer to the read pointer, which the link reset leaves as it was.

``LINK_DROPS`` grows in the first ``core_clk`` cycle after the link reset has ended in the core
domain, by the number of records (spectra records and readback replies) that the core side had begun
to write and that were not fully accepted on the east port when ``link_rst_n`` fell, together with
the records of the pair being read that the read-out had not yet begun. That pair is freed at the
third ``core_clk`` edge after ``link_rst_n`` falls, and the read-out resumes with the next full pair
once the link reset has ended in the core domain. A record
that the core side begins in the three core cycles after ``link_rst_n`` falls may be among those
dropped. Replies still in the readback queue are kept. Correlation and integration are not disturbed.

No port accepts or presents a transfer while the logic behind it is in reset. West words are ignored
while the core domain is in reset, ``east_count_valid`` is low, ``east_spec_valid`` is low while
either domain is in reset, and ``east_spec_ready`` is ignored while the link domain is in reset.

Each reset must be held for at least 8 cycles of the slower clock (80 ns in function mode, 320 ns in
shift mode). This covers two synchronizer stages in each domain, the pointer flush and the return of
the read pointer. The first west word after a core reset is taken at the third ``core_clk`` edge
after ``core_rst_n`` rises. The first link transfer after a link reset can be accepted at the fourth
``link_clk`` edge after ``link_rst_n`` rises.

The core side takes a link reset as ended at the second ``core_clk`` edge after ``link_rst_n`` rises.
A core reset also holds the link down for the core side, until the fourth ``core_clk`` edge after
``core_rst_n`` rises, because that synchronizer is reset by the core domain's own synchronized reset.
A readback taken with the first west word, at the third edge, can therefore wait for it before its
reply is written to the FIFO. The link accounting and the send then take two more cycles, so after
a core reset nothing is written into the FIFO before the seventh ``core_clk`` edge after
``core_rst_n`` rises. A word written at a ``core_clk`` edge crosses the write-pointer synchronizer
and the east output register, and can be accepted no earlier than the fourth ``link_clk`` edge after
that edge.

Test
----

The core has full scan with eight chains, stitched by placement. A chain changes clock domain only
through a lockup latch and never ends on a synchronizer's first stage. Clock gates take ``scan_en``
on their test enable. ``test_mode`` bypasses the reset synchronizers, so the reset ports control
every flop during test. In shift mode both clocks run at 25 MHz. The scan ports stand in the RTL
with ``scan_out`` tied low until insertion.

Size
----

The lag count moves size most. It is a package parameter, set from the first synthesis to bring the
logic cell count nearest 31,500 within the accepted range of 24 to 40 lags. The first synthesis with
32 lags gave about 46,000 cells, and each lag costs about 660 cells over the four bands. Even 24 lags
therefore stay above the estimate, and LAGS is 24. The channels are then 133/24 = 5.5 MHz apart.

Floorplan
---------

Data flows west to east in four horizontal band stripes, band 0 to the north. From west to east
the core contains the input and configuration strip, the filter and requantizer region, the
correlator region, the SRAM column and the east strip with the read-out, FIFO, link domain and east
count registers. In each stripe bank 0 is at the top (R0, pins facing south) and bank 1 at the
bottom (MX, pins facing north), with the read-modify-write channel between their pin edges. The
outline is a rectangle of 1.6:1 east-west sized for 52% starting utilization.

====== ================================================ =======================
Edge   Pins                                             Position
====== ================================================ =======================
west   ``core_clk`` and ``west_*``                      middle of the edge
east   ``link_clk``, ``east_spec_*``, ``east_count*``   middle of the edge
north  test and reset pins
====== ================================================ =======================

The outline is sized from the synthesized netlist of the run ``freeze`` and then kept. The netlist's
cells take 677,629 um2, scan replacement adds 119,649 um2 and the eight macros take 403,913 um2,
which is 1,201,191 um2 in all. At 52% that needs 2,309,983 um2 of core.

We leave a margin of 10.08 um (21 sites) between core and die on every side and make the die 1.6
times as wide as it is high. Before rounding, the die is 1217.94 um high. The core's height is
rounded to 317 rows of 3.78 um (1198.26 um), which makes the die 1218.42 um high. Its width is 1.6
times that, rounded to a pair of 0.48 um sites, which gives 1949.76 um and an aspect of 1.6002. The
rounding leaves the freeze netlist at 51.95%, and the netlist of the run ``f2`` fills the same
outline to 52.4%.

=============== ======================== =====================================================
Item            Size                     Derivation
=============== ======================== =====================================================
Core            1929.60 x 1198.26 um     (cells + scan + macros) / 0.52, at 1.6:1, whole rows
Die             1949.76 x 1218.42 um     core and a 10.08 um margin
Aspect          1.6002                   die width over height
=============== ======================== =====================================================

The rows keep to the 3.78 um grid from the die's origin, so the first starts above the margin at
y = 11.34 um. The database of the run ``f2_eco`` therefore holds 316 rows, and its row area is
1929.60 x 1194.48 um.

The SRAM column is one macro wide, 784.48 um, with a 10 um halo on each side. Its west edge is the
core's east edge (x = 1939.68 um) less the east strip, the halo and the macro, rounded down to the
site grid. With the 240 um east strip the column spans x = 904.80 to 1689.28 um, and 885 um of core
remain west of its halo for the input strip, filters, requantizers, correlators and configuration.

Each band stripe is a quarter of the row height, 298.62 um. Its banks take 64.36 um at its top and
at its bottom, so the read-modify-write channel between their pin edges is 169.90 um high, and
149.90 um between the halos. The floorplan stops when the core is too low for a channel of 150 um,
that is, below 4 x (2 x 64.36 + 150) = 1114.88 um. For scale, one channel between its halos holds
117,594 um2, and a band's integrator has about 22,100 um2 of cells in the synthesis of the run
``f2``.

Two units are fenced. The read-out, both sides of the FIFO, the count output and the link-domain
synchronizers (``u_readout``, ``u_fifo``, ``u_count_out``) are placed in the east region, with the
top-level gates that serve only them. Without a fence the placer spread the read-out and the FIFO
entries over the east ends of the channels of bands 1 and 2, at 90 to 102% per 50 um bin, and the
write-data and ``east_spec_ready`` paths missed setup (run ``f2_eco``). The configuration
(``u_config``) is placed in a fence against the column's west halo at the core's middle. Once the east
units were fenced the placer spread it over the channels of bands 1 and 2 instead, and its nets
then crossed the SRAM pair between them, which global routing could not pass (run ``east``).

Each fence is sized when it is made, after scan replacement. We allow 15% for the repair, tree and
hold buffers that join its members later and place them at 55%. It is centred on the core's middle,
where the bank-pair channels of bands 1 and 2 meet, so the four band words travel at most about
400 um to the read-out.

=============== ============== ================== ============================ ==========================
Fence           Cells (um2)    Size (um)          Place (um)                   Derivation
=============== ============== ================== ============================ ==========================
east            71,202         240 x 619.92       x 1699.68 to 1939.68         cells x 1.15 / 0.55 over
                                                  y 298.62 to 918.54           the strip, whole rows
config          55,537         400 x 287.28       x 494.80 to 894.80           cells x 1.15 / 0.55 over
                                                  y 464.94 to 752.22           400 um, whole rows
=============== ============== ================== ============================ ==========================

The cell areas are those of the run ``fa`` after scan replacement. The 240 um strip moves the column
160 um west from the first floorplans, which had an 80 um strip, and that takes about 191,000 um2
of row area from the correlator region, which the placer makes up by moving the correlators west.

Global placement honours a fence through a power-domain group. It runs without its routability
mode, which left each fence a diamond with an empty middle. The detailed placer packs a group against its
region's edges, so every legalization first runs with the fences lifted and then settles the few
cells that stray across an edge with the fences in place. Buffers that repair, the clock tree and
the ECO add join a fence when they serve only its members and lie within 20 um of it.

Spare cells
~~~~~~~~~~~

From release 2.0 the layout carries spare cells, so that a later fix can be made in the metal layers
alone. The kinds follow the changes that this block has needed. The status-counter clear of release
1.2 took 85 cells in ``u_config``: 62 two-input ANDs, 8 NAND2, 4 buffers, 3 inverters, 2 muxes and 3
AND4 or OR gates. A fix in a counter or a state machine also needs an XOR, an AOI or a flip-flop (a
sticky bit or a pipeline stage). Every spare is named ``spare_<group>_<n>``, its tie cells
``spare_<group>_tie<k>``, and ``flow/spare_plan.json`` holds the plan below.

==================== ========= =============================================
Cell                 Per group Typical use
==================== ========= =============================================
``sg13g2_and2_1``    2         decode, enables
``sg13g2_nand2_2``   1         decode, inverted enables
``sg13g2_nor2_1``    1         qualifiers
``sg13g2_or2_1``     1         merged events
``sg13g2_xor2_1``    1         counter and compare bits
``sg13g2_a21oi_1``   1         set and clear terms of a register
``sg13g2_and4_1``    1         wide decode
``sg13g2_mux2_1``    1         select, hold a value
``sg13g2_inv_2``     1         polarity
``sg13g2_buf_2``     1         a long or loaded net
``sg13g2_sdfrbpq_1`` 1         sticky bit, pipeline stage
==================== ========= =============================================

The two groups nearest the middle of the configuration fence also hold a reserve of 24
``sg13g2_and2_1``, 4 ``sg13g2_nand2_2`` and 2 ``sg13g2_sdfrbpq_1`` each, since the register file
has needed the largest change so far. Together with the plain groups nearby, a change of release
1.2's size then finds its 62 AND2 and 8 NAND2 within 200 um of the fence. All cells come from the
restricted list, so the buffer and inverter have drive 2.

The groups lie on a grid. Its rows run through the middle of each SRAM stack and of each bank-pair
channel, 149.31 um apart (117.13 um at the top and bottom stacks), and its ten columns are 192.96 um
apart, the fewest over the 1929.60 um core that keep the pitch under 195 um. A point on an SRAM or
within 20 um of one moves along its row to the nearer side of the keep-out, where the correlators
and the east fence border the SRAM column, and is dropped when another point of its row lies within
half a pitch. A point with no logic cell within 150 um is dropped too. Every logic cell is then at
most sqrt(96.48^2 + 74.66^2) = 122.0 um from a grid point, which leaves room for the legalization of
the group and for the narrow strip between the SRAM column and the east fence.

Each group's cells are set down in rows about 30 um long at their grid point after global placement
and legalized with the rest. The detailed placement step then fixes them (``FIRM``), and they carry
``dont_touch``, so the tree, repair and the ECO neither move, size nor use them. A group inside a
fence joins it.

Every spare input is tied to an ``sg13g2_tielo`` of its own group, at most eight inputs to each tie
cell, and every output is left open. The spare flip-flops are tied off as well (``D``, ``SCD``,
``SCE``, ``CLK`` and ``RESET_B`` low) and stay outside the scan chains. They therefore add no sink to
the clock tree and no length to a chain, and the clock and scan figures keep their meaning. A fix
that uses one connects ``CLK`` to a leaf net of its domain that has fewer than eight loads. It then
has no scan access until the change also stitches it into the nearest chain, which the scan-shift
simulation must then pass again.

Clock tree
----------

Release 1.0 let the tree step build a tree below each clock gate. A band gate then drove 135.7 fF
from its weak output and ten levels of ``sg13g2_buf_16`` followed it, because the step builds a
binary tree over the whole band stripe. The step then delayed the ungated registers with 94 buffers
to match, which gave a mean insertion of 3.35 ns at the slow corner and 37 mW of clock power. In
release 1.1 we build the structure below the gates ourselves (``flow/clock_gates.tcl``) and let the
tree step build only the tree above them.

Every register of ``core_clk`` sits three cells below the tree:

============ ================================ ============ ======================================
Level        Cell                             Fanout       Load and choice
============ ================================ ============ ======================================
tree sink    ``sg13g2_slgcp_1``               1            a clone of the RTL's gate, or an
                                                           always-enabled one
driver       ``sg13g2_buf_8`` mostly          up to 8      leaf inputs and up to 400 um of wire
leaf         ``sg13g2_buf_4`` mostly          up to 8      8 clock pins (23 fF) and wire
============ ================================ ============ ======================================

The Liberty fanout limit of 8 sets both fanouts, so one gate cell serves up to 64 registers. A
buffer is chosen for its estimated load (pins, and 0.145 fF/um over 1.5 times the half-perimeter of
its pins) so that its output slew at the typical corner stays well under the 150 ps clock-pin limit.
From the typical tables at 0.1 ns input slew, ``sg13g2_buf_4`` gives 77 ps at 60 fF and
``sg13g2_buf_8`` 83 ps at 140 fF, so a load up to 60 fF takes ``sg13g2_buf_4``, up to 140 fF
``sg13g2_buf_8`` and above that ``sg13g2_buf_16``. The gate cell drives only its driver, 10 to 15 fF,
where its delay is 0.20 ns at the slow corner against 0.70 ns for the 135.7 fF of release 1.0. The
registers that no gate serves get an ``sg13g2_slgcp_1`` whose ``GATE`` is tied high, so that their
path has the same cells as a gated one at every corner. Its ``SCE`` is on ``scan_en`` like every
other gate's.

A gate's registers are first sorted by where they lie: west of the SRAM column, east of it, or in
one of the gaps between its macros. No group spans two of these, because a net between them would
go round or over a bank. Within each, the registers are split into leaf groups of 8 by halving the
set along the longer side of its bounding box, each half taking its share of the groups. A group is
halved again while its half-perimeter is over 150 um, which keeps a leaf net near 50 fF where
registers are sparse. The leaf groups are split the same way into groups of 8, and up to 400 um,
for the gate cells. Each cell goes to the register nearest the middle of what it drives, which keeps
it out of the macros and halos that a middle can fall into. The first group keeps the RTL's gate and
the others get clones. Every clone shares the gate's ``GATE`` and ``SCE`` nets, so it is enabled by
the same register. The clones' enable nets are buffered for the fanout limit and timed like any
other path against the clock at each clone.

The correlator's shadow gate is behind the band gate. Its registers are split into leaf groups, and
each group gets a clone of the shadow gate with its leaf buffer beside it. These clones hang on band
gate cells of their own, so the shadow registers see one cell more than any other register, about
0.15 ns at the slow corner. The leaf buffer is one size larger than its load needs to make up part
of that.

The tree step stops at the gate cells, so nothing balances them against each other by itself. Once
the tree stands, each gate cell whose registers' mean arrival lies below the 90th percentile of all
the registers' arrivals gets ``sg13g2_buf_2`` cells in series at its clock input, one for each
0.14 ns that it is early (``flow/clock_balance.tcl``). The shadow registers are about a quarter of
the total, so the percentile falls among them and every other gate cell is brought to their level,
while a few late groups do not pull the rest with them. The clock report lists every chain with its
delay.

The gate groups of the placed database of release 1.0 (``make clock-plan FLOW_VARIANT=fd``), with
the cells that the fanout limits alone give, are:

============================= ========= ========= ================ ========== ============
Group                         Registers Behind    Span (um)        Gate cells Leaf units
                                        shadow
============================= ========= ========= ================ ========== ============
band gate, each band          1,175     510       1,710 x 541      27         211
configuration gates (27)      590       0         up to 247 x 284  28         82
FIFO entry gates (16)         528       0         up to 147 x 537  16         80
no gate                       476       0         1,727 x 575      8          60
============================= ========= ========= ================ ========== ============

That is 160 gate cells and 1,066 leaf units for 8,331 registers. The regions, the span limits and the
separate gate cells for the shadow clones raise this to 208 gate cells and 1,285 leaf units, 256 of
them behind shadow clones (trial ``cg9``).

The tree step builds one tree for ``core_clk`` over the gate cells, with clusters of 8 within 60 um
and buffers at most 250 um apart, and one for ``link_clk`` (57 registers). Its ``-clk_nets`` list
names only these two nets, so it leaves the nets below the gates alone and adds no delay buffers.
It puts its root buffer in the middle of the sinks, 1,070 um from the pin, where the port's model
driver had to drive 174 fF, so the root buffer is then moved beside the ``core_clk`` pin
(``flow/clock_root.tcl``). A tree net left with more than 8 loads, which the link clock's root had,
gets buffers that share them out.

The trunk, the tree step's nets above the gate cells, is routed with a non-default rule of double
width and double spacing on Metal4 and Metal5. Every clock net that drives buffers or gates is kept
on Metal4 and Metal5 by the router's clock layer range, and the leaf nets use Metal2 and Metal3 like
signals.

Each band's banks take their clock from a clone of the band gate between the two banks. Its clock
comes from a tap buffer on the root buffer's net, beside that net's load nearest the banks, the other
bands' taps left out. In trial ``cg9`` this gave 1.01 to 1.13 ns of lead over the registers that talk
to the banks at the slow corner, on placement estimates, and ``sg13g2_buf_2`` cells in series
trimmed it to the target of 0.85 ns, within 0.1 ns. At global route the lead was 0.74 to 0.83 ns,
where A_DIN needs up to 1.11 ns of hold against 0.27 ns of flop clock-to-output, so the remainder is
left to hold repair, which release 1.1 runs to a margin of 0.1 ns (0.05 ns in release 1.0).
Release 1.0 had a lead of 1.0 ns.

The figures of release 1.0 and of the tree (trial ``cg9``) on the same placement, slow corner, from
the clock report, are:

============================================ ============== ==============
Figure                                       Release 1.0    Trial ``cg9``
============================================ ============== ==============
Mean register insertion, global route        3.98 ns        1.78 ns
Register spread, global route                1.20 ns        0.28 ns
Buffers from the root to a gate cell         4              6
Cells below the gate cell                    11             2 or 3
Delay buffers added by the tree step         94             0
Balance buffers (``flow/clock_balance.tcl``) none           279
============================================ ============== ==============

The run record ``runs/clock_tree_1_1.rst`` gives the trials and the signed-off figures of release
1.1.

RTL freeze
----------

The RTL is frozen at the commit that the release notes give (section RTL freeze). The freeze also
fixes the outline of the run ``freeze``, derived in the section Floorplan. An RTL change after the freeze needs a
reason from a report, a review or a failing test, and is recorded in the runs. Four have been made,
and the design review describes them in its section Changes after the RTL freeze:

- F1, the read-out word registered beside the banks
- F2, the held drain pair and first-drain flag
- F3, the read-out's write-data source decided from registers
- F4, the FIFO's output word prepared from registers

F3 and F4 change no port's timing.

Release 1.2 changes the function after release 1.1 was signed off: a write to a status counter
clears it, and ``ID`` reads version 2 (the interface document, section Registers). It is made as an
ECO on the routed database of release 1.1. The frozen RTL, testbench, constraints and flow stay as
they are, and the change is a patch that the build applies to a copy of them, so that release 1.1
is still rebuilt exactly. The design review gives its cases E1 to E13.

Timing budgets
--------------

Every stage is one cycle of 7.518 ns at the slow corner (1.08 V, 125 C). With 0.23 ns of setup
uncertainty, 5% late derate, about 0.30 ns of scan-flop clock-to-output and 0.32 ns of setup, the
logic ``L`` of a stage must meet ``7.518 - 0.23 = 7.288 >= 1.05 (0.30 + L) + 0.32``. ``L`` is
therefore at most 6.3 ns before wires. We keep ``L`` under about 4.9 ns, which leaves about 1.5 ns for wires,
repair buffers and clock variation.

=========================================== ==========================================================
Path                                        Budget
=========================================== ==========================================================
SRAM read into the capture register         about 1.2 ns of slack in release 1.1 (see below)
West inputs, 3.0 ns outside                 4.29 ns to an input register at the west edge
East counts, 3.4 ns outside                 3.89 ns from an output register at the east edge
Spectra, 4.5 ns out and 4.0 ns ready in     5.2 and 5.7 ns inside the east strip
Input register to the band delay lines      one cycle for up to about 900 um, buffered
Filter stages, pre-accumulators, RMW add    one cycle each, at most about 4.9 ns of logic
=========================================== ==========================================================

In release 1.0 the SRAM read budget was 7.518 - 0.23 + 1.0 (early SRAM clock) - 5.57 (A_CLK to
A_DOUT, 5.3 ns derated) - 0.32 (setup) - 0.15 (clock derate) - 0.05 (wire), about 2.2 ns. That
count left out the capture logic in front of the register (a buffer, ``sg13g2_nand2_1`` and
``sg13g2_o21ai_1``, about 0.56 ns) and took the lead before derating. In release 1.1 the lead is
0.85 ns on placement estimates and about 0.6 ns once the capture clock is derated early and the SRAM
clock late, and the capture register's setup is about 0.41 ns with the slow input slew, so the budget
is 7.518 - 0.23 + 0.6 - 5.55 - 0.41 - 0.56, about 1.4 ns. Sign-off of run ``r11c`` gives 1.239 ns on
the worst read path (band 0, bank 1, ``A_DOUT[6]`` to ``captured[6]``).

The SRAM clock pins are driven from an early branch of the core tree, through a clone of each band's
clock gate, ahead of the registers that talk to them: about 1.0 ns at the slow corner (0.45 ns at the
fast one) in release 1.0, and 0.85 ns in release 1.1 (section Clock tree). The rest of this
paragraph gives the figures of release 1.0.
In the runs ``fd_ecob`` and ``release`` the branch is 0.98 to 1.00 ns ahead at the slow corner and 0.43 to 0.46 ns at
the fast one, by the run's clock report on parasitics estimated from the global routes (0.97 to
1.12 ns and 0.43 to 0.50 ns in the run ``f2_eco``).
A_DIN needs up to 1.11 ns of hold at the slow corner and 0.41 ns at the fast one, against 0.27 and
0.12 ns of flop clock-to-output, so the early branch also keeps the data inputs clear of hold
without a chain of buffers.
