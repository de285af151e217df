# Fan-out limit for placement's repair

# The placement estimate reads high-fanout nets far too fast. On layout C the routed slew of nets with
# 40 to 63 loads was 1.17 times the estimate on average, with 64 to 79 loads 1.31 times, and with 80 or
# more 1.75 times, up to 2.73 on the report FIFO's 112-load read select (142 ps estimated, 387 ps
# routed, against 320). Splitting every net above 64 loads keeps repair_design's margin meaningful.
set_max_fanout 64 [current_design]
