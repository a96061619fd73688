[options]
mode prove
depth 20

[engines]
smtbmc yices

[script]
read_slang acs_pkg.sv acs_west_in.sv acs_sequencer.sv packet_events.sv --top packet_events
prep -top packet_events

[files]
acs_pkg.sv
acs_west_in.sv
acs_sequencer.sv
packet_events.sv
