Synthesis, scan and placement at 24 lags
========================================

This run took the RTL at ``LAGS = 24`` through synthesis, the floorplan, scan replacement, the
power grid, global placement with the scan chains stitched, and detailed placement. It is the
``base`` flow variant, and its later stages are recorded in ``lags24_cts.rst`` and
``lags24_route.rst``. The RTL was the last committed version. The configuration and link-reset
fixes that were being made at the same time are not in it.

Synthesis
---------

The netlist has 39,662 instances and none off the cell list. Logic cells count flops and exclude
ABC's buffers and the ties:

========================== ======= ======= ======== ===========
Unit                       Logic   Flops   Buffers  Area (um2)
========================== ======= ======= ======== ===========
``acs_correlator`` x4      18,472  4,696   792      372,965
``acs_fir`` x4             5,204   781     144      86,465
``acs_integrator`` x4      5,440   824     320      84,769
``acs_requant`` x4         2,180   324     56       33,166
``acs_config``             2,447   829     154      57,215
``acs_async_fifo``         2,170   646     158      47,689
``acs_readout``            854     109     59       12,927
``acs_sequencer``          733     127     29       11,879
top, west input, counts    403     209     21       12,264
Total                      37,903  8,545   1,733    719,339
========================== ======= ======= ======== ===========

The correlators lost 5,900 cells against the first synthesis at 32 lags, and the total is 20% over
the planned 31,500. Every flop is ``sg13g2_dfrbpq_1`` and becomes ``sg13g2_sdfrbpq_1``.

Floorplan
---------

::

  acs floorplan: cells 697294 um2, scan 124032 um2, macros 403913 um2, utilization 0.52
  acs floorplan: die 1968.00 x 1229.76 um, core 1947.84 x 1209.60 um, aspect 1.6003

The rows snap the core to 1947.84 x 1205.82 um. The SRAM column starts at x = 1083.36 um, and the
channel between the two banks of a band is 172.7 um.

Scan
----

``flow/scan_replace.tcl`` runs ``scan_replace`` ahead of the power grid, in the tapcell step.
Our first attempt ran it at the end of the floorplan step, and the next step stopped with::

  [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
  Error: 2_1_floorplan.sdc, 272 STA-0562

The replacement deletes the flops that the constraints name (FIFO entries, synchronizer first
stages), and the SDC written after it had lost them, so that ``set_max_delay 5.0`` was written
without its ``-to`` list. The tapcell step writes no SDC, so the floorplan's SDC keeps the names,
which the scan flops inherit.

``flow/scan_stitch.tcl`` stitches after the first global placement, in a serpentine over 20 um
strips from the north edge. The core_clk flops are cut into chains 0 to 6, and the link_clk flops
form chain 7, so no chain changes clock domain and none needs a lockup latch. A chain never ends
on a synchronizer's first stage. The list is ``build/flow/scan_chains_base.txt``, in shift order.

======= =========== =============== ========
Chain   Clock       Ports           Flops
======= =========== =============== ========
0 to 6  core_clk    scan_in/out 0-6 1,212 or 1,213 each, 8,488 in all
7       link_clk    scan_in/out 7   57
======= =========== =============== ========

The first placement report showed the cost of chain 7 in the constraints, which gave every scan
port core_clk::

  scan_out[7] (output)                 2086.01 2091.09   -5.08 (VIOLATED)
  u_fifo/output_word[7]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)  999.31 1003.85   -4.54 (VIOLATED)

The test constraints now give ``scan_in[7]`` and ``scan_out[7]`` link_clk. The synchronizer bound
of the crossing constraints also matched the new SCD and SCE pins of the first stages, which
bound ``scan_en`` to 5 ns and took the hold check off those shift paths. The bound now names the
data pin only.

Placement
---------

============================ ==========================
Figure                       Value
============================ ==========================
Die                          1968.00 x 1229.76 um
Core                         1947.84 x 1205.82 um
Placed cells                 45,123
Cell area                    886,480 um2
Utilization (cells, macros)  54.9%
Setup WNS / TNS, slow        +0.081 ns / 0.0 ns
Hold WNS, slow / fast        -0.490 ns / -0.206 ns
Global route estimate        0 overflow (Metal2 29.2%, Metal3 37.6%, Metal4 3.0%, Metal5 6.2%)
============================ ==========================

Timing is with ideal clocks and the corrected constraints. The worst setup paths are the
``test_mode`` recovery paths through the reset bypass (0.32 ns), which exist in the flow only.
The picture is ``place_lags24.png``. The placer again fills the channels between the banks, with
the integrators and the spill of the correlators. Global routing later passed without soft
blockages there, so none was added.

Not run
-------

``signoff run --early`` and the floorplan and scan checks of the placed design were not run.
