Cowrie-ACS integration notes
============================

``acs_core`` is the whole correlator core as one flat hard block in IHP SG13G2, with its eight
SRAMs inside. The chip places it once, with the ADC capture block against its west edge. It feeds
the block two clocks and one supply and takes the spectra and count streams from its east edge. This
note gives what the chip needs to place the block, time it and power it. What the ports do is
specified in the Cowrie-ACS interface, and the behaviour behind them in the Cowrie-ACS correlator
core specification.

Every figure below names the run that made it. Release 2.2 is the current release. It has release
1.2's function (a write packet clears a status counter, and ``ID`` reads version 2, Cowrie-ACS
interface, section Registers) with the faults of releases 2.0 and 2.1 mended, on a new layout with
spare cells, and keeps release 1.2's pins, pin order and outline, which sign-off's ``frozen`` check
held against release 1.2's database in run ``rel23a`` (``runs/release_2_2.rst``, variant
``base_eco2``). The clock and slack tables below are release 2.2's, from the same run. The
hand-off views are made from that database, and ``make view-timing`` compared them with flat timing
in the same clone (508 checks, none beyond its bounds). The reset, scan and power figures were read on earlier
releases and have not been read again, but release 2.2's sign-off gives 80.7 mW in all and 0.151%
of IR drop, so they serve for planning. Releases 1.0 to 2.0 are described in the release
notes. The section Sources of the figures says where a later run's figures are read.

Outline and placement
---------------------

The block is a rectangle of 1949.76 x 1218.42 um, 1.6002 times as wide as it is high (runs
``fd_ecob`` and ``release``). Its origin is the south-west corner. The placement rows start 10.08 um inside the west
and east edges and span y = 11.34 to 1205.82 um. The eight SRAMs form one column from x = 904.80 to
1689.28 um, two a band. The logic lies west of the column, in the channels between its banks and in
a 240 um strip east of it.

Two groups of logic are fenced. The read-out, the FIFO, the count output and the link-domain logic
are placed in a region of 240 x 619.92 um at the east edge (x = 1699.68 to 1939.68 um, y = 298.62 to
918.54 um). The configuration is placed in a fence of 400 x 287.28 um west of the SRAM column
(x = 494.80 to 894.80 um, y = 464.94 to 752.22 um). The Cowrie-ACS correlator core specification
derives both (Floorplan), and the database of ``fd_ecob`` holds the same two regions.

The chip places the block as drawn (R0), north up. The pin edges and the feed points of the IR check
(see Power) both assume this orientation. The ADC capture block abuts the west edge, and the
receiver of both east streams sits beyond the east edge.

Inside the outline the block uses Metal1 to Metal5 for signals and its own grid, and TopMetal1 for
its supply pins only. The abstract blocks Metal1 to Metal5 over the whole outline. Chip wires may
cross the block on TopMetal1 between the supply pins, at the kit's spacing from them, and on
TopMetal2 anywhere. Sign-off found no signal wire above Metal5 (run ``release``, routing check).

Pins
----

The signal pins sit at the die edge, on Metal3 at the west and east edges and on Metal2 at the north
edge. The table gives the span of each group. Within a group the pin placer sets the order of the
bits, so the chip takes each pin's exact place from the LEF abstract.

================================================ ===== ========= ==== ===================== ===========
Ports                                            Edge  Layer     Pins Span (um)             Pin (um)
================================================ ===== ========= ==== ===================== ===========
``core_clk``                                     west  Metal3    1    y = 609.12 to 609.72  0.60 x 0.60
``west_sample``, ``west_valid``, ``west_tag``,   west  Metal3    28   y = 586.64 to 633.04  0.72 x 0.20
``west_packet``
``link_clk``                                     east  Metal3    1    y = 609.12 to 609.72  0.60 x 0.60
``east_spec_*``, ``east_count*``                 east  Metal3    81   y = 541.28 to 676.72  0.72 x 0.20
``core_rst_n``, ``link_rst_n``, ``test_mode``,   north Metal2    20   x = 767.42 to 805.06  0.20 x 0.72
``scan_en``, ``scan_in``, ``scan_out``
``VDD``                                          top   TopMetal1 26   x = 28.78 to 1920.98  2.2 wide
``VSS``                                          top   TopMetal1 26   x = 22.58 to 1914.78  2.2 wide
================================================ ===== ========= ==== ===================== ===========

The table was read from the database of run ``fd_ecob``. The spans follow from ``flow/pins.tcl``,
which gives each pin four tracks at the middle of the west and east edges and ends the north group
100 um west of the SRAM column's west edge. The supply pins are described under Power.

Clocks
------

Both clocks enter at the middle of their edges, and the block builds its own trees from there.
``core_clk`` is the 1.064 GS/s sample clock divided by eight (7.518 ns). The chip brings the divided
clock itself to the pin, and the ADC capture block launches the west words on the same divided clock.
``link_clk`` is 100 MHz and asynchronous to ``core_clk``. In scan shift both run at 25 MHz.

Every port budget counts from the mean clock arrival at the block's registers, not from the clock
pin. The chip therefore clocks the registers that talk to the block at that arrival, which is the
insertion delay in the table. It is the same in function and shift mode. Every register on a port
path lies within the given offset of that mean, which sign-off holds to 0.5 ns.

============ ====================== =============== ================ ==============
Clock port   Corner                 Insertion delay Largest offset   Port registers
============ ====================== =============== ================ ==============
``core_clk`` slow, 1.08 V, 125 C    1.763 ns        0.193 ns         112
``core_clk`` typical, 1.20 V, 25 C  1.161 ns        0.149 ns         112
``core_clk`` fast, 1.32 V, -40 C    0.819 ns        0.119 ns         112
``link_clk`` slow                   0.586 ns        0.046 ns         36
``link_clk`` typical                0.383 ns        0.041 ns         36
``link_clk`` fast                   0.267 ns        0.039 ns         36
============ ====================== =============== ================ ==============

These are sign-off's figures for run ``rel23a`` of release 2.2, on its own extracted parasitics,
halfway between the early and the late arrival. Release 2.1 had 1.802, 1.190 and 0.844 ns on
``core_clk`` with offsets up to 0.256 ns (run ``rel21a``). Release 2.0 had 1.767, 1.162 and 0.820 ns on
``core_clk`` with offsets up to 0.182 ns (run ``rel20g``). Release 1.1 had 1.759, 1.157 and 0.817 ns on
``core_clk`` (run ``release11``), and release 1.0 3.346, 2.104 and 1.413 ns with offsets up to
0.305 ns (run ``release``). The core clock's insertion changes by 0.94 ns between the slow and fast
corners, against 1.93 ns in release 1.0, because the tree has 6 buffers from the root to each gate
cell and two or three cells below it, where release 1.0 had up to 11 below each band gate
(Cowrie-ACS correlator core specification, Clock tree). The Liberty views are written with the same
parasitics. The flow's clock report (step ``signoff-clock`` of ``rel23a``) gives the spread of the
whole tree with late arrivals, on the flow's own extraction, so its figures run a little higher:

=============================== ================= =================
Clock pins                      Slow corner       Fast corner
=============================== ================= =================
``core_clk`` registers          1.651 to 2.164 ns 0.772 to 1.033 ns
``link_clk`` registers          0.587 to 0.675 ns 0.259 to 0.330 ns
SRAM clocks                     1.027 to 1.182 ns 0.476 to 0.548 ns
SRAM lead over its registers    0.782 to 0.861 ns 0.366 to 0.426 ns
=============================== ================= =================

The 78 spare flip-flops are tied off and on no tree, so they are not counted.

The two SRAMs of a band take their clock from a clone of the band's clock gate between them, fed
from a tap on the root of the core tree, so that the edge reaches them ahead of the registers around
them. The last row gives how much earlier each SRAM's clock pin sees the edge than the mean of the
149 registers that drive its inputs or take its outputs (run ``rel23a``, clock reports).

Take the west port at the slow corner as an example. A ``core_clk`` edge reaches the block's
registers on average 1.763 ns after it reaches the pin. If the chip's tree brings the same edge to
the ADC capture block's launch registers at that moment, their clock-to-output and the wire to the
west pins may take up to 3.0 ns. If the launch registers are clocked 0.5 ns earlier, the budget grows
to 3.5 ns, but the shortest path from them must then take at least 0.5 ns, since the hold budget is
0 ns. At the fast corner the same edge reaches the registers 0.844 ns after the pin, so a chip tree
that follows the block's insertion over the corners must track 0.96 ns between them.

Port budgets
------------

The budgets are those of the constraints, which every run reads. Outside each input is a
``sg13g2_buf_4`` and on each output 20 fF, in both modes. Every minimum delay is 0 ns. Data from the
chip must therefore not change before the mean clock arrival, and the block's outputs may change as
early as that arrival, so the chip's capture registers meet hold with their own path from the pin.

================================================ ====== ============ ========== ==========
Ports                                            Kind   Clock        Function   Shift
================================================ ====== ============ ========== ==========
``west_*``                                       input  ``core_clk`` 3.0 ns     16.0 ns
``east_count*``                                  output ``core_clk`` 3.4 ns     16.0 ns
``east_spec_data``, ``east_spec_valid``,         output ``link_clk`` 4.5 ns     16.0 ns
``east_spec_first``
``east_spec_ready``                              input  ``link_clk`` 4.0 ns     16.0 ns
``scan_in[6:0]``, ``scan_en``, ``test_mode``     input  ``core_clk`` 3.759 ns   16.0 ns
``scan_out[6:0]``                                output ``core_clk`` 3.759 ns   16.0 ns
``scan_in[7]``                                   input  ``link_clk`` 5.0 ns     16.0 ns
``scan_out[7]``                                  output ``link_clk`` 5.0 ns     16.0 ns
``core_rst_n``, ``link_rst_n``                   reset  none         3.759 ns   16.0 ns
================================================ ====== ============ ========== ==========

The shift mode gives every port 40% of its 40 ns period. In function mode the test ports get half
their clock's period, and ``test_mode`` and ``scan_en`` are held at 0, so their budget only matters
in test. The reset ports are asynchronous, and their figure bounds the path from the pin to every
flop that they clear. Their release is synchronized inside the block, so it has no hold budget.

Sign-off of run ``rel23a`` meets every port budget, in both modes and at every corner. The worst
slack of each mode and corner, over the paths inside the block and the port paths together, is:

======== ================== ============ ===========
Mode     Corner             Setup        Hold
======== ================== ============ ===========
function slow_1p08V_125C    0.343 ns     0.216 ns
function typ_1p20V_25C      1.846 ns     0.173 ns
function fast_1p32V_m40C    2.654 ns     0.131 ns
shift    slow_1p08V_125C    3.786 ns     0.216 ns
shift    typ_1p20V_25C      4.277 ns     0.173 ns
shift    fast_1p32V_m40C    4.542 ns     0.131 ns
======== ================== ============ ===========

The worst setup path starts at the ``west_packet`` input and ends at ``u_band3.drain_marks[1]``. The
worst hold path runs from a register of band 2's integrator into the data input of one of its SRAMs
(``runs/release22_worst_setup.txt`` and ``release22_worst_hold.txt``).

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer in their own
domain. Each must be held for at least 8 cycles of the slower clock, which covers two synchronizer
stages in each domain, the FIFO pointer flush and the return of the read pointer. The length assumes
that both clocks run.

================ ============ ============== =========== ===============================================
Port             Domain       Function mode  Shift mode  First access after release
================ ============ ============== =========== ===============================================
``core_rst_n``   ``core_clk`` 80 ns          320 ns      west word taken at the third ``core_clk`` edge
``link_rst_n``   ``link_clk`` 80 ns          320 ns      spectra word taken at the fourth ``link_clk``
                                                         edge
================ ============ ============== =========== ===============================================

Either reset can be used alone. What each one clears, and what the ports show meanwhile, is in the
specification (Resets). The testbench applies every reset at exactly 80 ns: each alone in
mid-traffic, both together from a random start state, and 112 link resets stepped across a crossing
(bench runs ``test=reset_core``, ``reset_link``, ``reset_both`` and ``link_sweep``, all passed in
the sign-off of ``release``). The 320 ns of shift mode is not simulated.

Scan test
---------

The block has full scan with eight chains. ``test_mode`` and ``scan_en`` set the mode:

========== ============= =========== ============ ============ ==================================
Mode       ``test_mode`` ``scan_en`` ``core_clk`` ``link_clk`` Resets
========== ============= =========== ============ ============ ==================================
function   0             0           7.518 ns     10.0 ns      through the synchronizers
shift      1             1           40 ns        40 ns        held high, they reach every flop
========== ============= =========== ============ ============ ==================================

With ``test_mode`` at 1 the reset ports bypass the synchronizers and drive every flop directly, so
the tester holds both high while it shifts. Capture is the cycle with ``scan_en`` low and
``test_mode`` still 1. Its paths are the function paths, which are timed in function mode, and no
mode with ``test_mode`` at 1 and ``scan_en`` at 0 is timed.

Every chain shifts on the rising edge of its clock. Chains 0 to 6 hold the ``core_clk`` flops and
chain 7 the ``link_clk`` flops, so no chain crosses between the clocks and none needs a lockup latch.

===== ============== =============== ============ =====
Chain Input          Output          Clock        Flops
===== ============== =============== ============ =====
0     ``scan_in[0]`` ``scan_out[0]`` ``core_clk`` 1,190
1     ``scan_in[1]`` ``scan_out[1]`` ``core_clk`` 1,190
2     ``scan_in[2]`` ``scan_out[2]`` ``core_clk`` 1,190
3     ``scan_in[3]`` ``scan_out[3]`` ``core_clk`` 1,190
4     ``scan_in[4]`` ``scan_out[4]`` ``core_clk`` 1,190
5     ``scan_in[5]`` ``scan_out[5]`` ``core_clk`` 1,190
6     ``scan_in[6]`` ``scan_out[6]`` ``core_clk`` 1,191
7     ``scan_in[7]`` ``scan_out[7]`` ``link_clk`` 57
===== ============== =============== ============ =====

The chains are stitched by placement, so the order of the flops changes from run to run. The scan
chains file of the run lists them flop by flop in shift order, from ``scan_in`` to ``scan_out``. The
table is that file for run ``fd``. The run ``release`` stitched the same chains (its placement
database has the same SHA-1), and its placed-design check traces every chain in the final database
and finds the same flops as its file. The
RTL ties ``scan_out`` low, so only the layout netlists carry the chains, and sign-off compares RTL
and layout with ``scan_en`` and ``test_mode`` at 0. On the final netlist of ``release`` the scan
shift simulation passes 12 patterns through all eight chains (8,388 flops), and sign-off's shift
mode meets setup by 3.973 ns at the slow corner and hold by 0.017 ns at the fast corner.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal (1.08 to 1.32 V over the corners),
shared by the cells and the SRAMs. Its pins
are vertical TopMetal1 straps over the whole core height, 26 for each net, 2.2 um wide. They come in
pairs 75.6 um apart. The first ``VSS`` strap is centred at x = 23.68 um, each ``VDD`` strap lies
6.2 um east of its ``VSS`` strap, and the last ``VDD`` strap is centred at x = 1919.88 um (run
``fd_ecob``). Below them the grid has Metal1 rails under the cells and Metal5 straps over the SRAM
column (``flow/pdn.tcl``), and the cells take their supply from TopMetal1 alone.

The chip feeds the block from TopMetal2, which the block leaves free. The IR check assumed
horizontal TopMetal2 straps of each net every 150 um, the first 40 um above the block's south edge,
joined by vias to every TopMetal1 pin of that net that they cross. That gives eight feed points on
each pin, 208 for each net (``signoff/acs_core.power.toml``, written by
``scripts/power_sources.tcl``). The script gives the same points from the database of ``fd_ecob``.
The chip's grid must reach every pin at least as often.

The static IR-drop limit of 3% per rail covers the whole path from the chip's pads to the cells, so
the drop in the chip's grid and the drop in the block add. The block's own drop, with ideal supplies
at the 208 feed points, is given below (run ``release``, sign-off IR check).

==== ======= ============== ======================
Rail Drop    Share of 1.2 V Worst place (um)
==== ======= ============== ======================
VDD  1.56 mV 0.130%         x = 899.76, y = 521.64
VSS  1.83 mV 0.152%         x = 888.72, y = 268.77
==== ======= ============== ======================

Both worst places lie just west of the SRAM column. The drop was computed for 98.0 mW, the block's
power at the typical corner on the testbench's sustained workload, about 82 mA. That activity comes
from a simulation without cell delays, so glitch power is left out. The chip's grid may drop at most
3% less 0.152%, which is 2.85% or 34.2 mV, between its pads and the feed points. The block's
sign-off judges the block's drop against the whole 3%, so no smaller share is fixed for the block,
and the chip's share follows the block's figure of the latest run.

Cell list
---------

The block is built on the yield-approved cell list. It is the kit's sg13g2 standard cells less nine
cells: ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_nor4_2``, ``sg13g2_a221oi_1``,
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1`` and
``sg13g2_inv_1``. A script builds it from the kit as installed, so the chip can apply the same list
to its own logic. With ``PDK_ROOT`` set to the installed kit:

::

  python3 scripts/cell_list.py --out build/cells

``make cells`` runs the same command. The script reads the kit's standard-cell Liberty at the slow,
typical and fast corners and finds the removed cells by function, drive and delay. It stops when the
corners disagree or when the cells that it finds are not the nine above (``--expect FILE`` names
another set). It writes the three restricted Liberty files (75 cells each), ``dont_use.txt`` with
the nine and ``allowed.txt`` with the 75. ``scripts/check_cell_list.py`` lists the instances of a
netlist, DEF or database that are off the list, and ``scripts/gds_off_list.py`` does the same for a
GDS. Both found none in the netlists, database and GDS of run ``release``.

Spare cells
-----------

From release 2.0 the block holds spare cells for fixes in the metal layers alone (Cowrie-ACS
correlator core specification, section Spare cells). They lie in groups on a grid of about 190 x
150 um, every group with two ``sg13g2_and2_1`` and one each of ``sg13g2_nand2_2``, ``sg13g2_nor2_1``,
``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_and4_1``, ``sg13g2_mux2_1``,
``sg13g2_inv_2``, ``sg13g2_buf_2`` and ``sg13g2_sdfrbpq_1``. The two groups beside the configuration
fence hold 24 more AND2, 4 more NAND2 and 2 more flip-flops each. Every spare is named
``spare_<group>_<n>`` (``spare_c3r4_0``, say), its inputs are tied low by the group's
``spare_<group>_tie<k>`` cells and its outputs are open. The spares are fixed in place and marked
``dont_touch``, and each one is in the final netlist, database and GDS as it was placed.

A metal-only change takes a spare into use as follows:

1. Pick the nearest spare of the kind needed by name, from the final database.
2. Disconnect the inputs it needs from the tie net and connect them, and its output, to the nets
   of the change. A tie cell whose loads are all gone can stay.
3. Route incrementally: ``global_route -start_incremental``, ``odb::dbWire_destroy`` on each
   touched net, ``global_route -end_incremental`` and ``detailed_route``, then fill.
4. Sign off with ``[frozen] keep = ["base_layers"]`` against the released database, so that every
   cell and fill stays where it was, and give ``files.synth`` the netlist of the changed RTL.

A spare flip-flop needs a clock leaf net of its domain with fewer than eight loads, and it has no
scan access unless the change also stitches it into a chain.

``make spare-pins`` lists, for every group with a spare flip-flop, the nearest clock leaf nets (with
their gate), core reset and ``scan_en`` buffer nets that still have a free pin under the fanout limit
of 8, and the nearest chain flops to stitch it after. Release 2.2's list is ``runs/spare_pins_2_2.txt``
(run ``rel22a``), in which 61 of the 74 groups have a free clock leaf within 150 um, but only 23 a
free leaf of an always-enabled gate.

Hand-off views
--------------

``make views`` writes the hand-off views from the routed database of the run into ``build/views/``:

======================================== ============================================================
View                                     Chip step
======================================== ============================================================
GDS, with the SRAM layouts merged        chip assembly, chip DRC and LVS
LEF abstract: outline, signal pins,      floorplan, placement, routing and the chip's power grid
Metal1 to Metal5 blocked, TopMetal1
supply pins, TopMetal2 free
Liberty at slow, typical and fast,       chip synthesis and static timing with the block as a cell
written from the routed design with
sign-off's parasitics of each corner
logical netlist                          gate-level simulation and flat timing with the SPEF
netlist with supplies and physical cells chip LVS
SPEF at slow, typical and fast           flat timing of the block inside the chip
SDC for function and shift mode          timing the block alone with its SPEF, and the port budgets and
                                         test settings that the chip's own constraints must match
======================================== ============================================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. At the fast corner the SRAMs
are timed with the kit's fast_1p32V_m55C view, the only fast view that the kit has. Sign-off ran the
kit's DRC (862 rules) and LVS on the block's GDS of ``release`` with no error. It treated the SRAMs as
black boxes and left out the density rules, so chip DRC covers density over the block.

``make check-views`` checks that the LEF, both netlists, the Liberty views and the SDCs have the same
ports with the same directions, and that the LEF's size is the die of the database. On the views
of ``release`` it passes: the nine files agree on 131 signal ports, and the LEF is 1949.76 x
1218.42 um, as the die is.

============================== =================================================================
File                           Content
============================== =================================================================
``acs_core.gds``               the layout with the SRAMs merged, as the flow streamed it
``acs_core.lef``               outline, signal pins with antenna areas, VDD and VSS on TopMetal1,
                               obstructions on Metal1 to Metal5
``acs_core.v``                 logical netlist, antenna diodes included and filler cells left out
``acs_core_pg.v``              netlist with VDD and VSS and every physical cell, for the chip's LVS
``acs_core_CORNER.spef``       extracted parasitics at slow_1p08V_125C, typ_1p20V_25C and
                               fast_1p32V_m40C
``acs_core_CORNER.lib``        late timing model at each of those corners, in function mode:
                               checks and the late clock-to-output, read for max delays
``acs_core_CORNER_early.lib``  early timing model: the same checks and the early
                               clock-to-output, read for min delays
``acs_core_MODE.sdc``          constraints of function mode (func) and shift mode (shift)
============================== =================================================================

The SPEF views come from one OpenRCX extraction, as at sign-off, and differ only in the
capacitance unit of their header (1.12 pF at slow, 1 pF at typical, 0.88 pF at fast). The block's
flat names contain ``/`` (``u_band0.u_correlator/_2645_``), so the extraction names ``|`` as its
path divider, as sign-off's parasitics do. Read with ``acs_core.v``, such a file leaves 43,606
drivers without parasitics in OpenSTA and in OpenROAD. The SPEF views therefore name ``/`` as the
divider and escape every ``/`` inside a flat name (``u_band0\.u_correlator\/_2645_``). OpenSTA
reads them with ``acs_core.v`` and finds every net, and only the outputs of the 31 dummy loads of the
tree (``clkload*``, unconnected) have no parasitics (run ``views12``). A tool that reads parasitics
against the database instead uses the extraction's own files with ``|``, as
``flow/read_parasitics.tcl`` does: with ``/`` unescaped, 440 nets of the balance buffers are not
found. The LEF leaves TopMetal1 open between the supply pins. Its antenna areas are those of the
cells on each pin's net (input buffers, output drivers, and the diodes that the flow put on three
inputs of ``fd_ecob``, ``core_rst_n``, ``west_packet`` and ``west_tag[1]``), since the abstract that
OpenROAD writes has none.

Function mode holds ``test_mode`` and ``scan_en`` at 0, so their pins carry no arcs in the Liberty
views. Shift timing at the chip is done flat, with ``acs_core.v``, the SPEF views and
``acs_core_shift.sdc``. The SDC views give the port budgets against the clock pin of one register of
the block (``-reference_pin``), picked at the slow corner, and the chip reads them with
``acs_core.v``. The Liberty views use the kit's cell and SRAM Liberty, and so do the flow and, since
commit 2cf0f98, sign-off.

Liberty views
-------------

The Liberty views fold the block's clock tree into their arcs. A setup or hold arc at an input is
the worst check over the registers that the input reaches, counted from the clock pin, and a
clock-to-output arc runs from the clock pin through the tree and the launching register to the
output. OpenSTA's ``write_timing_model`` writes these arcs without the 5% derates and without the
clock uncertainty of the constraints: its arcs came out the same with and without either. A view
written that way is nominal, and was optimistic against sign-off's derated timing by 5% of the clock
insertion plus the data path. For a west input at the slow corner that is about 0.1 ns of hold.

The views are therefore written in three sessions per corner, each with that corner's parasitics
alone, since with several corners loaded the fast view gets the slow delays:

1. The derated port timing of the block with the outside ``sg13g2_buf_4`` on every input, clocks
   included, and 20 fF on every output, as the boundary constraints give them
   (``flow/views_boundary.tcl``).
2. The nominal model from ``write_timing_model``, with the same checks timed without derates
   (``flow/views_liberty.tcl``). The outside driver is left out here, because the model would count
   its delay into every arc.
3. The delay of the outside driver into each pin of the model, as OpenSTA gives it for the view's
   pin capacitance (``flow/views_drivers.tcl``).

``scripts/view_fixup.py`` then moves each check arc by the derated less the nominal slack and by the
driver delays, and sets each clock-to-output table to the derated arrival at 20 fF, less the clock
driver's delay: the late arrival in ``acs_core_CORNER.lib`` and the early one in
``acs_core_CORNER_early.lib``. The two views are needed because a clock-to-output arc holds one
table, and the early and late arrivals differ by more than the derates. The kit's cells have
different pin capacitances for min and max delays, and with them the early and late arrival of an
output differ by 25 to 74 ps at the slow corner before the derates (run ``views12``). The check
arcs are the same in both views. The arcs hold exactly for ``sg13g2_buf_4`` and 20 fF. Another
driver is timed into the view's pin capacitance, which lumps the whole net, so the error grows with
the net. The largest is on ``west_tag[1]``, whose net has 192 fF and whose driver delay into the
lumped pin is 0.227 ns at the slow corner.

A chip uses the views as follows:

- Read both views of a corner, ``acs_core_CORNER.lib`` for max delays and
  ``acs_core_CORNER_early.lib`` for min delays (in OpenSTA, ``read_liberty -max`` and
  ``read_liberty -min``). With the late view alone every output's early arrival is 0.15 to 0.39 ns
  late at the slow corner, and output hold is optimistic by that much.
- Apply no derate to the block. Its arcs already carry sign-off's 5% derates, so a chip that derates
  every cell sets 1.0 on the block's instance (``set_timing_derate -cell_delay -early 1.0 -late 1.0``
  on it) and leaves its check derate at 1.0.
- Apply the chip's own clock uncertainty, which the views leave out, and no further margin on the
  block's ports. The 0.3 ns of hold margin on the west inputs that release 1.1 asked for is not
  needed with these views.
- Time the block with propagated clocks. With an ideal clock OpenSTA times the view less its own
  clock-tree arcs, which are nominal and taken whichever way is the more optimistic.

The views leave out crosstalk and shift mode. A Liberty arc cannot carry a bound that leaves out
the clock latency, so the views are written without the reset ports' bound of half a core cycle and
without the crossing bounds. The reset ports get recovery arcs to both clocks instead, and the arc
to the other clock lies between asynchronous clocks, so the chip cuts it. The bound itself was met
inside the block at sign-off. The check arcs have no dependence on the input slew, and the
clock-to-output tables keep the nominal slope over the load and the nominal output transition.

Liberty views against flat timing
---------------------------------

``make view-timing`` checks that the slow and fast views can stand in for the block
(``scripts/view_timing.py``). It times the block twice in OpenSTA under the same wrapper
constraints: once as the two views of a corner in a small wrapper, and once flat as ``acs_core.v``
with the SPEF view of that corner. The wrapper constraints come from the locked limits of function
mode. Both clocks are on the block's pins with their uncertainty, the 5% derates apply, every input
has ``sg13g2_buf_4`` and its budget against its clock, every output has 20 fF and its budget, and
``scan_en`` and ``test_mode`` are held at 0. The reset ports are timed against their own clocks, as
the views are. Because both sides count from the same clock pins, no mean arrival has to be taken
out. For every input the check compares setup and hold slack to each clock, and for every output
the clock-to-output setup and hold slack. A view may be at most 20 ps more optimistic and at most
100 ps more pessimistic than flat timing on any of them. Any missing file, side or path, and any
net of the SPEF view without parasitics, stops the check.

On the views of run ``views12`` (``make views`` and ``make view-timing`` of commit 2762363 on the
database of ``release11``) it passes, with 508 checks and these residuals (view less flat slack, so
a negative one is pessimistic):

=================== ============ ======= ====== ================== ==================
Ports               Clock        Check   Checks Slow (ns)          Fast (ns)
=================== ============ ======= ====== ================== ==================
``west_*``          ``core_clk`` setup   28     -0.013 to -0.002   -0.005 to -0.001
``west_*``          ``core_clk`` hold    28     -0.011 to -0.002   -0.004 to -0.001
``east_count*``     ``core_clk`` both    92     -0.001             -0.001 to -0.000
``east_spec_ready`` ``link_clk`` both    2      -0.006             -0.002
``east_spec_*``     ``link_clk`` both    68     -0.004 to -0.003   -0.001
outputs
``scan_in``,        both         both    32     -0.004 to -0.001   -0.002 to -0.000
``scan_out``
``core_rst_n``,     both         setup   4      -0.019 to -0.015   -0.006 to -0.005
``link_rst_n``
=================== ============ ======= ====== ================== ==================

The views of release 1.2, made by run ``release12`` from the ECO's database, pass the same check
with the same 508 checks and residuals from -0.019 to 0.000 ns at both corners.

The same check on the views of ``release11``, with its single view read for both max and min,
fails on 473 of the 508 checks, every one of them optimistic: up to 0.248 ns on setup and 0.149 ns on hold of the
west inputs, and 0.225 ns on ``east_count*`` hold, at the slow corner. The typical views are made
the same way and are not compared. The check runs in about 30 s. ``make view-timing-tiny`` in CI
shows it failing on a small block whose ``west_valid`` hold arc is 50 ps short.

The flow's own timing of ``release``, with parasitics extracted as sign-off extracts them, agreed
with sign-off's within 0.026 ns at the slow corner and 0.029 ns at the fast one on the 20 worst setup
endpoints, and exactly on the 20 worst hold endpoints (step ``signoff-timing-agree``).

Sources of the figures
----------------------

A later run replaces the figures of this note from the same places. For a release, all are in
the ``build/`` of its clone, made by ``make signoff`` and ``make views``. The table names the files
of release 1.0, whose signed-off variant is ``base_eco``; for release 1.1 it is ``base_eco2``, and
the run ``release11`` wrote them in the same places. For release 1.2 the variant is ``status_clear``,
its sign-off is in ``build/signoff_status_clear`` and its steps in ``build/signoff_steps_status_clear``.
For release 2.0 the variant is ``base_eco`` again, and for releases 2.1 and 2.2 ``base_eco2``:

======================================== =======================================================
Figures                                  Source, for run ``release``
======================================== =======================================================
outline, rows, SRAM column, pins, straps ``6_final.odb`` (``fd_ecob``, the same placement),
                                         read with OpenROAD
fences                                   specification (Floorplan), and the regions of the same
                                         ``6_final.odb``
sign-off status, clock slew              ``build/signoff_full/report.json``, check ``clocks``
insertion delay, port offsets            the same ``report.json``, figures ``clock_arrival_*``,
                                         items ``port_skew`` of check ``clocks``
slack by mode and corner                 the same ``report.json``, figures ``setup_slack_*`` and
                                         ``hold_slack_*``, check ``slack``
tree spread, SRAM clock lead             ``build/flow/clock_base_eco_6_final_slow.txt``,
                                         ``_fast.txt``
flow timing against sign-off             step ``signoff-timing-agree``, from
                                         ``build/flow/timing_base_eco_6_final_func_*.txt``
scan chains                              ``build/flow/scan_chains_base.txt``, traced in the
                                         database by step ``signoff-check-placed``
scan shift simulation                    step ``signoff-scan-shift``
reset runs                               the same ``report.json``, check ``bench``
IR drop and power                        the same ``report.json``, figures ``ir_drop_mv``,
                                         ``ir_drop_pct`` and ``power_mw``, check ``ir``
feed points                              ``signoff/acs_core.power.toml``
DRC, LVS, signal layers                  the same ``report.json``, checks ``drc``, ``lvs`` and
                                         ``routing``
cell list                                step ``signoff-off-list``
antenna areas of the pins                ``build/views/acs_core.lef``
view check                               step ``check-views`` of ``make views``
views against flat timing                ``make view-timing``, its report in
                                         ``build/view_timing``
port budgets                             the constraints, ``constraints/*.sdc``
reset lengths                            specification (Resets), testbench vector generator
======================================== =======================================================
