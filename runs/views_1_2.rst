Liberty views that stand in for the block (run views12)
=======================================================

Run ``views12`` is ``make views`` and ``make view-timing`` of commit 2762363 on the final database
of ``release11`` (variant ``base_eco2``, copied unchanged). ``make views`` passed its seven steps in
4 min 40 s with ``NUM_CORES=4``, and ``make view-timing`` passed in 27 s. The figures before come
from the same comparison on the Liberty views of ``release11``, its one view of a corner read for
both max and min, with the netlist and SPEF views of ``views12``. Those equal the views of
``release11``: the netlist is the same file, and the extraction differs only in its date line.

Cause
-----

Release 1.1 compared its slow view with sign-off's flat port slack, and the west inputs' hold was
0.255 to 0.289 ns more optimistic there. We compared the views instead with flat timing of the block
under the same wrapper constraints in OpenSTA, with the same derates and uncertainty, which takes
the mean clock arrival and sign-off's reference register out of the comparison. The view was then
still 0.106 to 0.149 ns optimistic on west hold and up to 0.248 ns on west setup at the slow corner,
and every output was optimistic too. The rest of the 0.26 ns lies in the sign-off comparison itself
and was not split further.

``write_timing_model`` leaves the derates out. A model written with the constraints' 5% derates, one
written with the derates set to 1.0 and one written with no clock uncertainty were the same file
apart from the library name. On ``west_sample[0]`` the hold arc was 0.808 ns, and the underated
flat check gave 1.585 - 0.248 - 0.530 = 0.807 ns (capture clock, hold time, data path), so the
capture register's own clock arrival is in the arc correctly. Uncertainty is left to the chip, as it
should be. The rest came from the conditions that the view was written in. The outside driver was
left out of the model's constraints, so the clock ports had an ideal edge and the root buffers ran
about 14 ps faster than with ``sg13g2_buf_4`` at the pin. A clock-to-output arc has one table, and
the kit's min and max pin capacitances make the early and late arrival of an output differ by 25 to
74 ps before the derates, which no single table with 5% derates on it can meet within 20 ps. The
view's pin lumps its whole net, and on ``west_tag[1]`` (192 fF) the driver delay into the lumped pin
is 0.227 ns against about 0.28 ns into the flat net.

Fix
---

Each corner now has three sessions: the derated port timing with the outside drivers and loads, the
nominal model with its checks timed without derates, and the driver delay into each pin of the
model. ``scripts/view_fixup.py`` moves each check arc by the derated less the nominal slack and by
the driver delays, and writes the clock-to-output tables twice, at the derated late arrival
(``acs_core_CORNER.lib``) and the early one (``acs_core_CORNER_early.lib``). The reset bound and the
crossing bounds are left out of the views' constraints, because an arc cannot leave out the clock
latency, and the reset ports get recovery arcs. Trial versions of these scripts gave, on west hold
at the slow corner, +0.010 to +0.016 ns with the derated checks alone, -0.002 ns with the drivers'
slews as well, and +0.049 ns on ``west_tag[1]`` until the driver delay into the lumped pin was taken
out.

While the check was being built, the SPEF views read against ``acs_core.v`` in OpenSTA left 43,606
drivers without parasitics (``Found 43606 unannotated drivers.``), in OpenROAD too. They named ``|``
as the divider, which only a reader of the database can use. The SPEF views now name ``/`` and escape
each ``/`` of a flat name (89,105 names), and the flat side of the check reads them with
``acs_core.v``: ``views: 0 nets without parasitics`` at both corners.

Result
------

Residual is the view's slack less the flat slack in ns, so a positive one is optimistic. The
tolerance is 20 ps optimistic and 100 ps pessimistic.

=================== ============ ====== ================ ================ ================ ================
Ports               Clock        Check  Slow, before     Slow, after      Fast, before     Fast, after
=================== ============ ====== ================ ================ ================ ================
``west_*``          ``core_clk`` setup  +0.095 to +0.248 -0.013 to -0.002 +0.045 to +0.100 -0.005 to -0.001
``west_*``          ``core_clk`` hold   +0.106 to +0.149 -0.011 to -0.002 +0.050 to +0.067 -0.004 to -0.001
``east_count*``     ``core_clk`` setup  +0.108 to +0.144 -0.001           +0.043 to +0.053 -0.001 to -0.000
``east_count*``     ``core_clk`` hold   +0.187 to +0.225 -0.001           +0.102 to +0.115 -0.001 to -0.000
``east_spec_ready`` ``link_clk`` setup  +0.126           -0.006           +0.052           -0.002
``east_spec_ready`` ``link_clk`` hold   +0.054           -0.006           +0.020           -0.002
``east_spec_*`` out ``link_clk`` setup  +0.060 to +0.094 -0.004 to -0.003 +0.015 to +0.029 -0.001
``east_spec_*`` out ``link_clk`` hold   +0.076 to +0.117 -0.004 to -0.003 +0.052 to +0.069 -0.001
``scan_in``         both         setup  +0.019 to +0.127 -0.004 to -0.002 +0.015 to +0.060 -0.002 to -0.001
``scan_in``         both         hold   +0.082 to +0.151 -0.004 to -0.002 +0.025 to +0.066 -0.001
``scan_out``        both         setup  +0.107 to +0.184 -0.004 to -0.001 +0.043 to +0.075 -0.001
``scan_out``        both         hold   +0.078 to +0.223 -0.003 to -0.001 +0.055 to +0.117 -0.001 to -0.000
resets              both         setup  +0.055 to +0.147 -0.019 to -0.015 -0.000 to +0.039 -0.006 to -0.005
=================== ============ ====== ================ ================ ================ ================

From the reports::

  view_timing: FAIL slow_1p08V_125C hold west_sample[0] core_clk: view -0.875, flat -0.995, optimistic by 0.120 ns
  view_timing: FAIL, 508 checks at 2 corners, 473 beyond 20 ps optimistic or 100 ps pessimistic
  view_fixup: build/views/acs_core_slow_1p08V_125C_early.lib: early view, 329 tables derated, supplies VDD VSS at 1.08 V
  views: 0 nets without parasitics from build/views/acs_core_slow_1p08V_125C.spef
  view_timing: PASS, 508 checks at 2 corners, 0 beyond 20 ps optimistic or 100 ps pessimistic

``make view-timing-tiny`` passed: its small block fails with ``optimistic by 0.050 ns`` on
``west_valid`` hold, and stops with ``ERROR cannot read`` when the early view is missing.

Not checked
-----------

- The typical views are made the same way and are not compared, and shift mode is not compared.
- Neither side has crosstalk.
- ``make ci`` and ``make signoff`` were not run. The views do not change the database.
- The views sessions warn ``No common period was found between clocks core_clk and link_clk``
  (STA-1010), since the crossing bounds are left out. It concerns the paths between the clocks,
  of which the views keep only the reset ports' arcs to the other clock.
- The README still describes ``make view-timing`` as the comparison with sign-off's slack.
- The next release's database (variant ``status_clear``) was not yet available.
