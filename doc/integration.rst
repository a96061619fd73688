Cowrie-ACS integration notes
============================

The core is delivered as one hard block, ``acs_core``, with its GDS, LEF abstract, Liberty timing
views at the slow, typical and fast corners, the netlists, extracted parasitics and the SDC of each
mode. This note gives what the chip needs around it. Port behaviour is in the Cowrie-ACS interface.

Placement and pins
------------------

The block is a rectangle of 1.6:1, wider east-west. ``core_clk`` and the ``west_*`` inputs sit at the
middle of the west edge on Metal3, so the ADC capture block should abut the west edge. ``link_clk``,
``east_spec_*`` and ``east_count*`` sit at the middle of the east edge on Metal3. Resets, ``test_mode``
and the scan ports are on the north edge on Metal2, west of the SRAM column. Signals use Metal1 to
Metal5 only, so chip routing may cross the block on TopMetal1 only between the block's own TopMetal1
supply straps, and on TopMetal2 freely.

Clocks
------

``core_clk`` must be the 1.064 GS/s sample clock divided by eight, with its phase to the ADC capture
block's launch registers as the west budget assumes: the west inputs may arrive up to 3.0 ns after the
clock at the block's registers. ``link_clk`` is 100 MHz and asynchronous to ``core_clk``. Both clocks
run at 25 MHz in scan shift. The block's own trees start at its clock pins, and the Liberty views carry
their insertion delay, so the chip balances its launch and capture registers to those views.

============================ ============ ===============================================
Interface                    Budget       Meaning
============================ ============ ===============================================
``west_*``                   3.0 ns       input delay from the ADC capture block, core_clk
``east_count*``              3.4 ns       output delay, core_clk
``east_spec_*`` outputs      4.5 ns       output delay, link_clk
``east_spec_ready``          4.0 ns       input delay, link_clk
other ports, function mode   50%          of the period, against the port's clock
all ports, shift mode        40%          of 40 ns
============================ ============ ===============================================

Budgets count from the mean clock arrival at the block's port registers. The outside drivers are
taken as sg13g2_buf_4 and each output load as 20 fF.

Resets and test
---------------

``core_rst_n`` and ``link_rst_n`` are asynchronous, active low and must be held for at least 8 cycles
of the slower clock. Either can be pulsed alone. ``test_mode`` must be 0 in function mode. In scan
test it is 1, and the reset ports then drive every flop directly. The eight scan chains run from
``scan_in[k]`` to ``scan_out[k]``, and ``scan_en`` selects shift.

Power
-----

The block's supply pins are vertical TopMetal1 straps (VDD and VSS) across the whole block, 2.2 um
wide at a 75.6 um pitch. TopMetal2 is left free for the chip, whose horizontal TopMetal2 straps are
expected to cross the block's TopMetal1 pins and connect to them by vias at each crossing. The
static IR-drop limit of 3% per rail is judged with feed points at those crossings. The assumed
TopMetal2 grid has a VDD and a VSS strap every 150 um, the first 40 um above the block's south edge,
and the chip must meet or better it. ``scripts/power_sources.tcl`` writes the feed points of that
grid into the sign-off configuration (208 a rail). With it the block's own drop is 0.18% (run
``signoff_freeze``). The
3% is the block's own share, so the chip's drop down to TopMetal2 comes on top of it.

Views
-----

``make views`` writes the views into ``build/views/`` from the signed-off database, and ``make
check-views`` then checks that the LEF, both netlists, the Liberty views and the SDCs have the same
ports with the same directions, and that the LEF's size is the die of the database.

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
``acs_core_CORNER.lib``        timing model at each of those corners, in function mode
``acs_core_MODE.sdc``          constraints of function mode (func) and shift mode (shift)
============================== =================================================================

The SPEF views come from one OpenRCX extraction, as at sign-off, and differ only in the
capacitance unit of their header (1.12 pF at slow, 1 pF at typical, 0.88 pF at fast). The LEF leaves
TopMetal1 open between the supply pins. Its antenna areas are those of the cells on each pin's net
(input buffers, output drivers, and the diodes that the flow put on five inputs), since the abstract
that OpenROAD writes has none.

Each Liberty view is written in a session of its own, with that corner's parasitics, because with
several corners loaded the fast view gets the slow clock-to-output. The outside driving cell is left
out of the constraints that the views are written from, so no arc holds the chip's driver. Function
mode holds ``test_mode`` and ``scan_en`` at 0, so their pins carry no arcs. Shift timing at the chip
is done flat, with ``acs_core.v``, the SPEF views and ``acs_core_shift.sdc``.

The SDC views give the port budgets against the clock pin of one register of the block
(``-reference_pin``), picked at the slow corner, and the chip reads them with ``acs_core.v``. The
Liberty views use the kit's cell Liberty, as the flow does, while sign-off times with the flow
platform's older copy of it. Flat timing of ``f2_eco`` on the netlist, SPEF and function SDC views
reads -1.063 ns of setup at the slow corner with the kit's Liberty, and -0.974 ns, sign-off's figure,
with the platform's copy. Chip timing on these views is therefore slightly pessimistic.

