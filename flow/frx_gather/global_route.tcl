# overflow passes
# Every round of passes that leaves overflow ends with one clock net losing its non-default rule, and four
# rounds of 30 took 42 minutes to leave 44 overflowing gcells (gather-route-7), so a round has ten.
set congestion_iterations 10

# repair
# With those gcells over capacity, repair_design on global-route parasitics had not ended its first pass
# after 20 minutes, every repeater's update rerunning the overflow passes (gather-route-7). Slew and load
# are repaired on placement parasitics and the design is routed again after, and setup and hold, shift
# hold too, wait for the ECO stage's extracted wires.
set global_route_repair_parasitics placement
set global_route_timing_repair 0
set shift_in_session 0
set global_route_again 1
