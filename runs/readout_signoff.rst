Sign-off of the registered read-out word from a clean checkout (run ``readout``)
================================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 11579fc with an empty ``build/``. It
rebuilt the cell views, synthesized, placed, built the clock trees, routed and streamed the GDS of
variant ``base`` in 46 minutes (2,772 s), ran ``signoff run signoff/acs_core.toml -D variant=base``
in both modes at all three corners (1,275 s, DRC included), and then the project's scripts. This is
the first single ``make signoff`` from a clean checkout. The outline is the frozen one: the
floorplan reports 52.4% starting utilization in the 1949.76 x 1218.42 um die (the netlist alone
would have asked for 1955.52 x 1222.20 um).

Verdict
-------

::

  SIGNOFF FAIL acs_core (not signed off): 25 passed; failed: slack; open: clocks, electrical,
  record; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is N/A in a clone outside the workspace, where there is no lock to compare. Design, size,
bench, placement, structure, grid, antenna, macros, crossings, parasitics, equiv, corners, coverage,
constrained, exceptions, sdc, gatesim, power, mutants, rtl, routing, IR, LVS, DRC and goals passed.

================================== ========================== ====================
Figure                             Value                      Limit
================================== ========================== ====================
setup slack, func, slow            -1.492 ns, 35 endpoints    0
setup slack, func, typical / fast  +1.354 / +2.426 ns         0
setup slack, shift, slow           +4.022 ns                  0
hold slack, slow / typical / fast  +0.110 / -0.066 / -0.142   0
clock-pin slew, typical            483.0 ps, 79 pins over     150 ps
slew pins over, slow               18 (worst 3.141 ns)        2.507 ns
capacitance pins over, slow        3 (worst 313.6 fF)         300 fF
IR drop                            0.165% (1.98 mV)           3%
power, workload                    96.1 mW
logic cells (synthesis)            37,232                     planned 31,500
utilisation after routing          61.5%
router violations, DRC             0, 0
================================== ========================== ====================

What the misses are
-------------------

The read-out change removed the 13 read-data endpoints of the freeze run; the 35 setup misses now
run from the readback queue in ``u_config`` (``queue_count`` to ``reply_waiting``) through the
read-out's record decisions to the select of ``u_readout/write_data``, with weak drivers on long
nets: a ``nand3b_1`` drives ``reply_waiting`` across the die (0.96 ns), and a ``nand2_1`` drives
0.22 pF into the write-data mux (1.64 ns).

The clock-pin slew and the hold misses share one cause, found with ``flow/density_map.tcl``
(``runs/readout_density.txt``) and the leaf nets of the failing pins. The FIFO's entry registers
lie in the channels of bands 1 and 2 at the east end of the SRAM column, which are 85 to 105% full
after repair, and the tree builder's leaf buffers for 16 FIFO entries were legalized up to 456 um
from their registers (89 of 1,019 leaf buffers more than 60 um from the middle of their registers).
The long leaf wires give the 79 slow clock pins and the skew that breaks hold on the scan paths
between FIFO entries (43 endpoints at the fast corner).

Project scripts
---------------

================= ======== =====================================================================
Step              Status   Result
================= ======== =====================================================================
scan shift        fail     zero-delay race behind clock gates (chain 2 from position 501); with
                           the output-delay models of commit e73cd40 the same netlist passes all
                           eight chains (8,382 flops, 12 patterns)
reset X check     pass     no control output unknown after reset
off-list          pass     0 in the synthesized and final netlists, the database and the GDS
hold buffers      pass     3,424 buffers, 3.11% of cell area against 8%
clock report      pass     written (skew and insertion delay by clock group, both corners)
check placed      fail     chain trace stopped on chains 2, 3 and 4 at a 10-buffer depth limit;
                           with the limit of commit e73cd40 all eight chains trace in full, and
                           the utilization test then fails: 53.11% of the core on the routed
                           database against 52 +- 1%, where the floorplan had 52.4%
================= ======== =====================================================================

The last two rows were run again from the main checkout on the same database (the scripts are not
part of the database). The utilization test reads the routed database, so gate sizing counts in it;
on the frozen outline the netlist's own starting utilization is 52.4%.
