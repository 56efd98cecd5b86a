# Clock tree balancing by skew

# Even out the tree around the macros' new buffers by skew alone, before
# timing repair. This command is the layout tool's own, so the flow's
# tree hook sources this file only where make points it here.
repair_clock_tree -no_timing -rounds 4
