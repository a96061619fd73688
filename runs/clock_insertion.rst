Core clock insertion delay on fd_ecoc
=====================================

What was read: the slow-corner setup report of the sign-off of ``fd_ecoc``
(``build/signoff_fd_ecoc2``, function mode, the capture clock of the worst recovery path into band
0's integrator), the tree step's log of run ``fd`` (``4_1_cts.log``) and the clock report
(``make clock-report``, ``clock_fd_ecoc_6_final_slow.txt``). Nothing was changed or run for it.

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
the trunk is 0.69 ns. The next step, not tried: a ``sg13g2_buf_16`` placed beside each clock gate's
output ahead of the tree step, so that the gated trees and the delay buffers that balance them both
shrink. It changes the tree of every register and needs a full run, so it was left out of the
release.
