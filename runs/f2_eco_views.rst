Hand-off views of f2_eco
========================

``make views VIEWS_VARIANT=f2_eco NUM_CORES=4`` wrote every view from the routed database of
``f2_eco`` (the one of the last sign-off), with ``build/flow/results/ihp-sg13g2/acs_core/f2_eco`` a
link to that run's results. Each step is one make target and, apart from the GDS copy, one
OpenROAD session a view, corner or mode. The whole run took 3 min 23 s (a second run, 3 min 41 s):

============== ======== ===========================================================
Step           Time (s) Sessions
============== ======== ===========================================================
views-gds      0        copy of ``6_final.gds``
views-lef      21       one (two abstracts and the port cells), then the fix-up
views-netlist  9        one
views-spef     18       one extraction, scaled into three files
views-liberty  93       three, one a corner
views-sdc      58       two, one a mode
check-views    4        one, for the die
============== ======== ===========================================================

Run alone, the OpenROAD sessions took 14 s for the abstracts, 1.5 s for the netlists, 9 s for the
extraction, 19 s for a Liberty corner and 17 s for an SDC mode. The rest of each step is the flow's
make setup. The check's lines:

.. code-block:: text

   check_views: acs_core.lef: 131 signal pins, supplies VDD VSS, SIZE 1949.76 BY 1218.42
   check_views: acs_core.v: 131 signal ports, supplies none
   check_views: acs_core_pg.v: 131 signal ports, supplies VDD VSS
   check_views: acs_core_slow_1p08V_125C.lib: 131 pins, pg_pins VDD VSS
   check_views: acs_core_typ_1p20V_25C.lib: 131 pins, pg_pins VDD VSS
   check_views: acs_core_fast_1p32V_m40C.lib: 131 pins, pg_pins VDD VSS
   check_views: acs_core_func.sdc: 131 ports named
   check_views: acs_core_shift.sdc: 131 ports named
   check_views: 6_final.odb: die 1949.76 by 1218.42
   check_views: PASS, 9 files agree

What OpenROAD writes, and what was added
----------------------------------------

``write_abstract_lef -bloat_occupied_layers`` gave the outline, the signal pins on Metal2 and Metal3,
and VDD and VSS as their TopMetal1 straps. It also closed TopMetal1 over the whole block, over
the supply pins too, which would leave the chip no room between the straps. The fix-up keeps the
obstructions on Metal1 to Metal5, takes the TopMetal1 obstructions from the exact abstract (56 strap
ends outside the pins) and adds each pin's antenna areas from the kit's cell LEFs, since the
abstract has none. The LEF reads into OpenROAD beside the kit's technology LEF without a warning.

``write_timing_model`` gave VDD and VSS as plain input pins with zero capacitance. The fix-up makes
them ``pg_pin`` groups with ``voltage_map`` entries at the corner's voltage. The views differ by
corner as they should: the core_clk tree's late insertion delay is 3.505 ns at slow, 2.446 ns at
typical and 1.815 ns at fast.

The database holds its cut layers at a tenth of the technology LEF's resistance (Via1 2.0 against
20 ohm), so the extraction first sets them from the kit's technology LEF, as sign-off does. The
extracted SPEF then equals sign-off's ``typ_1p20V_25C.spef`` line for line, apart from the date,
the hierarchy divider (``/`` here, ``|`` there) and the escaped ``\/`` in the names of 773 clock nets
and 773 clock buffers that keep a slash. The escapes match the names in ``acs_core.v``.

Consistency with sign-off
-------------------------

The netlist, SPEF and function SDC views were timed flat in ``sta`` at the slow corner:

========================================= ============ =========== ======================
Liberty of the cells                      Setup (ns)   Hold (ns)   Setup TNS (ns)
========================================= ============ =========== ======================
kit, as the flow and the views use it     -1.063       +0.097      -6.050
flow platform's copy, as sign-off uses it -0.974       +0.142      -3.533
sign-off of f2_eco (func, slow)           -0.974       +0.142      --
========================================= ============ =========== ======================

With the platform's copy the views give sign-off's figures exactly, so the views agree with the
signed-off database. The kit's cell Liberty is revision 0.1.4 and the platform's 0.1.3, and the
newer one is slower on this design. ``check_setup`` reported nothing, and no name in either SDC
failed to match. In shift mode the same views gave +3.906 ns of setup with the kit's Liberty, against
sign-off's +3.928 ns.

The Liberty view at slow was read into ``sta`` under a small wrapper with 20 fF loads and compared
with flat timing of the same outputs:

=================== ============= ====================== ==================
Output              Liberty view  Flat, without derates  Flat, 5% derates
=================== ============= ====================== ==================
east_count_phase    3.997 ns      3.949 ns               4.147 ns
east_spec_valid     1.555 ns      1.501 ns               1.576 ns
east_count[35]      4.241 ns      4.198 ns               4.407 ns
=================== ============= ====================== ==================

The model's arcs leave out the block's own 5% derate, so the chip's derate applies to them instead.
``east_count[35]`` has 167 fF of wire inside the block, which the view gives as the pin's
capacitance.

The GDS copy holds the SRAM cell with its layout, placed eight times, and its top cell's box is the
die (0, 0 to 1949.76, 1218.42).

Not checked
-----------

The power netlist was not run through LVS against the GDS, and no chip-level placement or routing
has read the LEF. The Liberty views are in function mode only, and the typical and fast views were
not compared with flat timing. The LEF gives gate and diffusion areas but no partial metal areas.
