# scan links in functional use
# scan_en is held at 0, so no register takes its SCD input. A link between
# two registers of one clock is timed like any other path. A link that passes
# to another clock runs through a lockup latch and is bounded from the latch
# like the other crossings. In shift the latch opens on the falling test clock
# edge and the next register samples 20 ns later, so 15 ns leaves the shift
# setup uncertainty (1.2 ns) and the 3.5 ns insertion limit between the trees.
set lockup_from [get_pins scan_lockup_*/GATE_N]
set lockup_to [get_pins */SCD]
set_max_delay 15.0 -ignore_clock_latency -from $lockup_from -to $lockup_to
set_false_path -hold -from $lockup_from -to $lockup_to
