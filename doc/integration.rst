Cowrie-ACS integration notes
============================

The core is delivered as one hard block, ``acs_core``, with its GDS, LEF abstract, Liberty timing
views at the slow and fast corners, the netlist, extracted parasitics and the SDC of each mode. This
note gives what the chip needs around it. Port behaviour is in the Cowrie-ACS interface.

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
