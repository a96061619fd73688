First placement of the full RTL
===============================

This run took the RTL at 32 lags through synthesis, the floorplan, macro and pin placement, the power
grid and global placement, and then through a global routing estimate. Scan was not inserted and no
clock tree was built, so hold is not repaired and the clocks are ideal.

Synthesis
---------

Synthesis is hierarchical with ABC's delay script (``ABC_AREA = 1``) on the restricted slow Liberty,
and the netlist has no off-list instance (``scripts/check_cell_list.py``). Logic cells count flops and
exclude the buffers that ABC inserted, which the floorplan step removes, and the ties.

========================== ======= ======= ======== ===========
Unit                       Logic   Flops   Buffers  Area (um2)
========================== ======= ======= ======== ===========
``acs_correlator`` x4      24,380  6,188   1,314    492,421
``acs_fir`` x4             5,223   781     146      86,570
``acs_integrator`` x4      5,468   828     328      86,126
``acs_requant`` x4         2,212   324     56       33,471
``acs_config``             2,425   829     161      57,342
``acs_async_fifo``         2,170   646     158      47,689
``acs_readout``            862     109     61       12,893
``acs_sequencer``          735     127     28       11,757
top, west input, counts    403     209     21       12,264
Total                      43,878  10,041  2,273    840,533
========================== ======= ======= ======== ===========

The total is 39% over the planned 31,500 logic cells, and the correlators alone hold 56% of it. One
band's correlator is 5,685 to 6,133 cells, against the 3,750 that the plan gave it. The lag count is
the RTL's lever here (24 lags would remove about a quarter of the correlator), and we leave that
decision to the RTL.

Floorplan
---------

``flow/floorplan.tcl`` sizes the core from the synthesized cells without ABC's buffers (812,412 um2),
the scan flops' extra area (145,747 um2 for 10,041 flops) and the eight macros (403,913 um2) at 52%:

::

  acs floorplan: cells 812412 um2, scan 145747 um2, macros 403913 um2, utilization 0.52
  acs floorplan: die 2070.72 x 1294.02 um, core 2050.56 x 1273.86 um, aspect 1.6002

The SRAM column starts at x = 1186.08 um with the east strip of 80 um beyond it. The rows snap the
core to 2050.56 x 1270.08 um, so each stripe is 317.52 um high and the read-modify-write channel
between a band's two banks is 188.8 um. All eight
macros are placed by ``flow/macros.tcl`` (bank 0 R0 at the top of its stripe, bank 1 MX at the
bottom) and the macro placer found no unfixed macro. The grid passes ``check_power_grid`` on VDD and
VSS, and every SRAM has its three supply pins connected.

Two faults of the first grid script were fixed before this run. Metal5 straps across the whole core
run parallel to the Metal1 rails, and pdngen stopped with ``[ERROR PDN-0179] Unable to repair all
channels``, so Metal5 now runs over the SRAM column only and the cells are fed from TopMetal1. With
Metal5 straps 30.24 um apart, ``check_power_grid`` reported ``Unconnected instance
.../VDDARRAY!``, since that pin covers only the 19 um at the far edge of the macro; the straps are
now 15.12 um apart.

Placement
---------

============================ ==========================
Figure                       Value
============================ ==========================
Die                          2070.72 x 1294.02 um
Core                         2050.56 x 1270.08 um
Placed cells                 50,311
Cell area                    870,462 um2
Utilization (cells, macros)  48.9% before scan, about 54.5% with it
Setup WNS / TNS, slow        +0.023 ns / 0.0 ns
Hold WNS, slow / fast        -0.526 ns / -0.221 ns
Global route overflow        0 (Metal2 23.7%, Metal3 30.2%, Metal4 2.0%, Metal5 2.8%)
Wire length, global route    2,687,263 um
============================ ==========================

The worst setup paths at the slow corner:

======================================= ============================================================= ========
Start                                   End                                                           Slack
======================================= ============================================================= ========
``test_mode``                           ``u_sequencer/pair_sequence[10]`` reset (recovery)            0.023 ns
``core_rst_n``                          ``u_sequencer/pair_sequence[10]`` reset (bound of 3.759 ns)   0.210 ns
``u_band1.u_requant/code_q[0]``         ``u_band1.u_correlator/g_lag[20]...imaginary_sum[9]``         0.790 ns
``test_mode``                           ``u_fifo/g_entry[14].u_entry_gate`` gate enable               0.821 ns
``east_spec_ready``                     ``u_fifo/output_word[30]``                                    1.271 ns
======================================= ============================================================= ========

The two worst paths pass through the reset bypass of ``acs_reset_sync``. The flow leaves
``test_mode`` free, while sign-off holds it at 0 or 1 in every mode, so the first path exists in the
flow only. The worst register path, from a requantizer code into a correlator sum, has 0.79 ns.
The hold misses are the SRAM data inputs (A_DIN) before the early SRAM clock branch exists.

Picture
-------

.. image:: place_base.png

The placer gathers the logic towards the middle of the core and leaves the north-west and
south-west corners empty, and it fills the channels between the banks and the east strip with
logic of the correlators. Region guides for the band stripes and soft blockages over the
channel mouths are the next step, together with the scan and clock-tree scripts.

Not run
-------

Scan insertion, the clock tree and hold repair, detailed routing, ``signoff run --early`` and the
floorplan and scan checks of the placed design were not run.
