Clock tree, early SRAM branch and repair at 24 lags
===================================================

This run built the clock tree on the placement of ``lags24_place.rst`` and repaired setup and
hold at both corners. The tree builder runs with a cluster size of 8 and a buffer distance of
100 um from ``core_clk`` at the middle of the west edge. ``flow/sram_clock_detach.tcl`` takes the
eight SRAM clock pins off their band trees before the tree is built, and
``flow/sram_clock_branch.tcl`` then drives each band's two banks from the output of the band's
clock gate through one ``sg13g2_buf_8`` in the channel, with ``sg13g2_buf_2`` in series until the
branch leads the registers that talk to the banks by 1.0 ns at the slow corner::

  acs sram clock: band 0, 209 registers, branch lead 1.292 ns before adjustment
  acs sram clock: band 0, branch lead 1.010 ns at the slow corner
  acs sram clock: band 3, 209 registers, branch lead 1.381 ns before adjustment
  acs sram clock: band 3, branch lead 1.004 ns at the slow corner

The band trees behind the gates are over 2 ns deep, so the branch needed no delay on the register
side. The figures below come from ``flow/clock_report.tcl`` (``make clock-report``), which loads one
corner a session, and from ``flow/mode_timing.tcl`` (``make mode-timing``), which reads the
constraints in each sign-off mode.

Two faults in the constraints
-----------------------------

The first repair after the tree started with 9,119 failing endpoints::

  [INFO RSZ-0094] Found 9119 endpoints with setup violations.
       0* | ... |   -3.034 |       -5.6 |   -17365.9 |   9119 | ...imaginary_sum[7]$_DFF_PN0_/RESET_B

The reset ports took their input delay from ``at_mean_arrival``. Once the tree exists that is a
reference pin, whose clock arrival (3.52 ns) then counts into the reset bound of half a core cycle,
although the bound ignores clock latency. The reset input delays now name the clock alone, and
the same repair then started from 562 endpoints at -0.23 ns. Sign-off reads the same constraints
with a built tree, so it would have seen this too.

Clock tree
----------

=============================================== ======= ============== ============== ==========
Group (gate or port)                            Sinks   Slow mean (ns) Fast mean (ns) Slow skew
=============================================== ======= ============== ============== ==========
``core_clk``, ungated                           533     3.179          1.550          0.510
band gates, registers (four)                    1,167-9 3.44 to 3.69   1.67 to 1.77   0.10-0.26
correlator shadow gates (four)                  510     3.46 to 3.71   1.72 to 1.78   0.12-0.30
configuration and FIFO entry gates (53)         4-92    3.26 to 3.42   1.59 to 1.71   under 0.06
SRAM branches (four, two banks each)            2       2.40 to 2.69   1.19 to 1.32   0.0
``link_clk``                                    57      0.883          0.487          0.073
=============================================== ======= ============== ============== ==========

Over all core_clk registers the arrival spreads from 3.003 to 3.806 ns at the slow corner and
from 1.440 to 1.878 ns at the fast one.

================================ ==================== ====================
SRAM figure                      Slow                 Fast
================================ ==================== ====================
Branch lead over its registers   0.949 to 1.022 ns    0.412 to 0.479 ns
Worst A_DIN hold slack           +0.267 ns            +0.124 ns
Worst A_ADDR hold slack          +0.401 ns            +0.132 ns
================================ ==================== ====================

Timing after repair
-------------------

======================= =============== =============== ===============
Figure                  Flow (both)     func            shift
======================= =============== =============== ===============
Setup WNS, slow         -0.233 ns       -0.003 ns       +4.009 ns
Setup TNS, slow         -3.2 ns         -0.003 ns       0.0 ns
Hold WNS, slow / fast   +0.094 / +0.045 +0.094 / +0.045 +0.094 / +0.045
======================= =============== =============== ===============

The flow leaves ``test_mode`` and ``scan_en`` free, and its worst paths start at ``test_mode``
and run through the reset bypass into the FIFO entries' clock gates and reset pins. Sign-off holds
``test_mode`` constant in both modes, where these paths do not exist. The one func path at -3 ps
runs from ``west_valid`` through the sequencer's logic into ``u_band3.u_integrator/first`` (see
``lags24_route.rst``). Repair inserted 2,480 hold
buffers (22,499 um2, 2.23% of the cell area of 1,010,361 um2), mostly on scan shift paths, and
the hold buffers stay far under the specification's 8%. The cell area including the tree is
1,010,361 um2, 60.2% of the core with the macros.

Not run
-------

The clock slew at the typical corner and the port-register skew that sign-off judges were not
measured here.
