ECO on the routed freeze database
=================================

``make eco`` runs ``flow/eco.tcl`` on a routed variant (``ECO_SOURCE``, default ``freeze``) with
sign-off's extracted parasitics, and writes the variant ``freeze_eco``. The first round read the
routed database, removed the fillers, placed one ``sg13g2_buf_8`` beside
``u_readout/read_address[4]`` on its leaf clock net, ran ``repair_design`` (slew margin 40, cap
margin 25), setup and hold repair, legalized with the unchanged cells locked, destroyed the wires of
every net whose pins changed or moved, and routed again (330 cells placed, 711 nets rerouted, 9
minutes of detailed routing).

The figures after the round come from quick OpenROAD sessions on the finish step's SPEF, not from
``signoff``:

========================== ======================== ============================
Item                       freeze (sign-off)        freeze_eco (flow sessions)
========================== ======================== ============================
Setup, slow                -1.639 ns, 13 endpoints  -0.513 ns, TNS -0.984 ns
Hold, slow / fast          +0.211 / +0.014 ns       +0.216 / +0.040 ns
Slew pins, slow            187 (worst 4.15 ns)      68 (worst 3.67 ns)
Capacitance pins           3 (68 fF)                0
Router violations          0                        0
Antenna (check_antennas)   0                        29 nets, 30 pins
========================== ======================== ============================

The round did not close, for two reasons that the tool's lines show. ``repair_design`` on SPEF
parasitics warned EST-0027 and sized the new nets from wire load, so many read-out nets stayed
slow, and repair on global-route estimates stopped with RSZ-0074 on nets that hold repair had just
split. The new wires also broke the antenna rule on 29 nets. The script now repairs setup and hold
on the SPEF first and slew on placement estimates, then loops antenna repair. A second round in
that order reached -0.088 ns setup and 1 antenna net after its first antenna pass, but was stopped
in its second antenna pass at the end of the session, so it left no database and the present
``flow/eco.tcl`` has not finished a run. ``freeze`` stays the database of the sign-off figures.
