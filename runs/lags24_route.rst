Global route, detailed route and GDS at 24 lags
===============================================

These runs routed the clock-tree database of ``lags24_cts.rst``. ``base`` is the first route, and
``slew`` is the same tree routed again with slew and capacitance margins on the repair at global
route. Both use ``flow/global_route_setup.tcl``, which sets the layer adjustments (0.65 on Metal2,
0.5 on Metal3, 0.15 on Metal4 and Metal5) and puts an ``sg13g2_antennanp`` beside every SRAM
signal pin and every gate that an SRAM drives (2,728 diodes), since the SRAM abstract has no
antenna figures. Signals are routed on Metal2 to Metal5.

Global route
------------

The router needed its extra iterations and ended without overflow::

  Metal2          179052         86656           48.40%             0 /  0 /  0
  Metal3          312607        152056           48.64%             0 /  0 /  0
  Metal4          439729         41896            9.53%             0 /  0 /  0
  Metal5          529490         72160           13.63%             0 /  0 /  0
  Total          1460878        352768           24.15%             0 /  0 /  0

The placer had filled the channels between the banks, but they routed, so no soft blockage was
added. Repair at global route added 10 buffers for slew and 1 for setup, and hold buffers for 483
endpoints. The repair of antennas found 33 nets, and ``check_antennas`` then found none. In func
mode at the slow corner the worst slack was -0.157 ns, on two paths from ``west_valid`` through
the sequencer's logic into the integrators' ``first`` flag (``lags24_grt_paths.txt``). Hold was
+0.103 ns slow and +0.011 ns fast. With no overflow and setup within 0.16 ns, detailed routing was
started.

The ``west_valid`` path leaves the input port and crosses the whole block through logic before
its first register, against the plan's west input register at the edge. It is a matter for the
RTL.

Detailed route of ``base``
--------------------------

The router went from 11,930 violations in its first pass to none in its seventh. The antenna
repair that followed added 2 diodes, and three more passes left no violation and no antenna
violation. The GDS was streamed once the SRAM's layout was added
to ``GDS_FILES``. The first stream stopped with::

  [ERROR] LEF Cell 'RM_IHPSG13_1P_64x64_c2_bm_bist' has no matching GDS/OAS cell. Cell will be empty.

because the flow named the standard cells alone there.

Extracted timing, read by ``flow/mode_timing.tcl`` with the final SPEF:

=================== ================ ================ =============== ===============
Mode                Setup WNS slow   Setup TNS slow   Hold WNS slow   Hold WNS fast
=================== ================ ================ =============== ===============
func                -1.692 ns        -5.066 ns        +0.105 ns       -0.055 ns
shift               +3.970 ns        0.0 ns           +0.106 ns       -0.055 ns
=================== ================ ================ =============== ===============

The final report showed 115 pins over the slew limit of 2.51 ns, nearly all on the read-data nets
from the integrators to the read-out in the east strip::

  u_readout/_1193_/A2                     2.51    3.98   -1.48 (VIOLATED)
  u_band0.u_integrator/_1910_/Y           2.51    3.97   -1.46 (VIOLATED)

The worst setup path runs through two of them (a ``nor2_1`` with 3.25 ns of slew and an
``a22oi_1`` with 2.41 ns) from ``u_readout/band[0]`` to ``u_readout/write_data[30]``. At global
route these nets had been estimated just under the limit, and the routed nets around the SRAM
column are longer. The ``slew`` run therefore repairs at global route with a slew margin of 30%
and a capacitance margin of 20%.

The hold misses at the fast corner (five endpoints, -0.055 ns) are band counts into
``u_count_out`` and one shift path into ``u_readout``. The SPEF of the flow is one extraction, read
here for both corners, so the fast figure is an estimate.

The clock tree after routing, at the slow corner: core_clk registers arrive from 3.185 to
3.681 ns, every SRAM branch leads its registers by 1.006 to 1.080 ns, and the worst A_DIN hold
slack is +0.278 ns. The hold buffers are 2,931 cells of 26,590 um2, 2.58% of the cell area
(1,029,647 um2).

Detailed route of ``slew``
--------------------------

With the margins the repair at global route inserted 233 buffers on 222 nets (``RSZ-0034 Found 228 slew
violations``), global routing again ended without overflow, and the detailed router reached no
violation in its seventh pass and again after the antenna repair. The pins over the slew limit
fell from 115 to 45.

=================== ================ ================ =============== ===============
Mode                Setup WNS slow   Setup TNS slow   Hold WNS slow   Hold WNS fast
=================== ================ ================ =============== ===============
func, ``base``      -1.692 ns        -5.066 ns        +0.105 ns       -0.055 ns
func, ``slew``      -1.377 ns        -2.409 ns        +0.083 ns       -0.067 ns
shift, ``slew``     +3.976 ns        0.0 ns           +0.083 ns       -0.067 ns
=================== ================ ================ =============== ===============

The worst setup endpoints are still the read-out's ``write_data`` (-1.38 ns on bit 13) and one
correlator register (-0.40 ns), on the same long read-data nets (``lags24_route_paths.txt`` has
the ``base`` path). Every SRAM branch leads its registers by 1.009 to 1.072 ns at the slow corner
and 0.463 to 0.497 ns at the fast one. The worst A_DIN hold slack is +0.134 ns slow and
+0.090 ns fast. The hold buffers are 2,933 cells of 26,608 um2, 2.58% of 1,033,061 um2. The
chains of the final database were traced from each ``scan_in`` to its ``scan_out`` and match
``build/flow/scan_chains_slew.txt`` (the same list as ``base``). The final netlist has no cell
off the list. The picture is ``route_lags24.png``.

``slew`` is the best routed database. It does not meet setup, the slew limit or fast-corner hold.
The next step is to keep the read-data nets short: place the read-out's select logic at the mouth
of each bank channel, or register the read data at the channel before it crosses to the east
strip, and repair hold after routing with extracted parasitics.

Not run
-------

``signoff`` was not run on either database, nor the kit's DRC and LVS decks, nor the stricter
antenna deck. The fast-corner figures read the flow's single extraction. The cell-list check of
the final database could not read the .odb, and only the netlist was checked.
