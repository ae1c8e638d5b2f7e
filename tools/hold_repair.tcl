# hold repair pads only the ends that miss its margin. By default it also pads ends that meet the
# margin narrowly: on the global routes of the base that put in 1,901 buffers for 253 ends, and
# the routed layout needed few of them
set ::hold_repair_options -hold_missed_only
