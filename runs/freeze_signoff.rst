Full sign-off of the frozen RTL
===============================

The run ``freeze`` took the RTL of commit 5a2ebae (24 lags, the whole-setting configuration rule,
the link-reset fix) through ``make gds FLOW_VARIANT=freeze NUM_CORES=6`` in 44 minutes, and
``signoff run signoff/acs_core.toml -D variant=freeze`` then judged it (``build/signoff_freeze``).
The flow settings were those of the ``lags24`` runs before the routing margins of the ``slew`` run
(``SLEW_MARGIN`` and ``CAP_MARGIN``) were added, so this database carries the read-out slew problem
that the ``slew`` run reduced.

Verdict
-------

::

  SIGNOFF FAIL acs_core (not signed off): 26 passed; failed: slack, clocks, electrical, record

Lock, design, size, bench, structure, placement, antenna, grid, equiv, macros, crossings,
coverage, parasitics, corners, exceptions, constrained, sdc, routing, power, LVS, gatesim, rtl, IR,
mutants, DRC and goals passed. The DRC is the kit's main and extra rules without the density rules
(28 minutes). The rtl check rests 5 of 27,336 compare points (filter group sums) on 20,000 random
cycles.

================================== ========================== ====================
Figure                             Value                      Limit
================================== ========================== ====================
setup slack, func, slow            -1.639 ns                  0
setup slack, func, typical         +1.656 ns                  0
setup slack, func, fast            +2.613 ns                  0
setup slack, shift, slow           +3.512 ns                  0
hold slack, slow                   +0.211 ns                  0
hold slack, fast                   +0.014 ns                  0
clock latency, core_clk, slow      3.256 ns
clock skew                         0.745 ns
clock-pin slew, typical            313.6 ps at one pin        150 ps
IR drop                            0.18% (2.16 mV)            3%
power, workload                    95.2 mW
logic cells (synthesis)            37,060                     planned 31,500
die                                1949.76 x 1218.42 um       aspect 1.59 to 1.61
utilisation after routing          61.3%
router violations                  0                          0
================================== ========================== ====================

The misses
----------

::

  fail setup/func/slow_1p08V_125C: -1.6394 ns (at least 0), u_readout/band[0]$_DFFE_PN0P_/Q to
       u_readout/write_data[5]$_DFFE_PN0P_/D; 13 of 17120 endpoints miss, by 10.05 ns in all
  fail slew/func/slow_1p08V_125C: 187 pins over; worst u_readout/_1146_/A2 4.147 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
       u_band3.u_integrator/g_bank[1].u_sram/u_macro/A_DOUT[1] 68.17 fF (at most 64)
  fail slew/func/typ_1p20V_25C: 313.63 ps (at most 150), u_readout/read_address[4]$_DFFE_PN0P_/CLK

All three come from one cause. The read data of the eight banks travels from the SRAM column's
channels to ``u_readout`` in the east strip, and the read-out's band select fans out to a 4:1 mux of
64 bits there. In the worst path a ``nor2_1`` drives 283 fF with a 3.6 ns slew, and an
``a22oi_1`` drives 209 fF of read-data wire. Repair after global routing did not buffer these nets
enough, because detailed routing made them about a third slower than the estimate. The ``slew`` run
(same flow with a 30% slew margin at global route, on the RTL before the freeze) brought the slew
misses from 115 to 45 pins and setup from -1.692 to -1.377 ns, so the margin helps but does not
close. The fix that we expect to close it is in the RTL, not in the flow: select the band at each
channel's mouth and register the selected word there, so that only 32 bits of registered data
cross to the east strip. That change is outside the frozen RTL and needs its own review.

The project's scripts on the same database: no off-list instance in the synthesized or final
netlist, hold buffers 3.35% of cell area (3,667 cells, limit 8%), and the placed-design check with
the eight chains traced.
