Core clock insertion delay on fd_ecoc
=====================================

What was read: the slow-corner setup report of the sign-off of ``fd_ecoc``
(``build/signoff_fd_ecoc2``, function mode, the capture clock of the worst recovery path into band
0's integrator), the tree step's log of run ``fd`` (``4_1_cts.log``) and the clock report
(``make clock-report``, ``clock_fd_ecoc_6_final_slow.txt``).

The core clock's registers without a clock gate have a mean insertion of 3.52 ns at the slow corner,
and the gated groups 3.8 to 4.5 ns. The trunk itself is short. Where the time goes on the path to a
band 0 register behind its band gate:

============================================== ========= ============================================
Part                                           Delay ns  Note
============================================== ========= ============================================
``core_clk`` port (input slew 0.313 ns)        0.247     191.6 fF on the port net
trunk, four ``sg13g2_buf_16``                  0.690     ``clkbuf_0`` to ``clkbuf_leaf_6_core_clk``
band gate ``sg13g2_slgcp_1``                   0.702     drives 135.7 fF, output slew 0.857 ns
first buffer of the gated tree                 0.312     slowed by that input slew
ten levels of ``sg13g2_buf_16``                1.120     0.105 to 0.120 ns each, fanout 1 to 8
============================================== ========= ============================================

The registers without a gate (``core_clk_regs``, 476 sinks) are then balanced against the gated
groups: the tree step reports ``CTS-0036 inserted 94 delay buffers``, and the path to this net's root
passes 16 of them (``delaybuf_78`` to ``delaybuf_93_core_clk``, 1.82 ns).

So the two causes are the clock gate's weak output on a long net, about 0.7 ns more than a buffer
beside the gate would give, and the depth of the binary tree under each gate with clusters of at
most 8. A stronger trunk on Metal4 and Metal5, which was the first idea, would gain little, since
the trunk is 0.69 ns.

Trial ``gb``: a buffer beside each clock gate
---------------------------------------------

``flow/gate_buffers.tcl`` (switch ``ACS_GATE_BUFFERS=1``, off in the committed flow) puts a
``sg13g2_buf_16`` on each clock gate's output at the gate's place ahead of the tree step, so that
the tree is built below the buffer. Run ``gb`` took the placed database of ``fd`` (``3_place.odb``)
through the tree step alone (``do-cts``, 4 threads) with the switch on; 51 buffers went in. The tree
step again inserted 94 delay buffers (``CTS-0036``). Clock reports of the two ``4_cts.odb``
(``make clock-report ACS_STAGE=4_cts``, slow corner, placement parasitics):

======================================== ================ ================
Group, mean insertion                    ``fd``           ``gb``
======================================== ================ ================
``core_clk`` registers without a gate    3.631 ns         3.509 ns
band 0 registers behind the band gate    3.926 ns         4.277 ns
band 1 registers behind the band gate    3.840 ns         3.922 ns
band 2 registers behind the band gate    3.882 ns         4.014 ns
======================================== ================ ================

The gated groups came out later, not earlier: the buffer adds a stage, and the tree builder then
balances every group to the latest one, so the insertion follows the deepest gated tree. The trial
was not taken further. A smaller insertion would need a tree with fewer levels under each band gate
(1,175 registers), which the tree builder's binary topology and the fanout limit of 8 do not give;
an own tree was not tried.
