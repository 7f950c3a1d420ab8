# SETUP REPAIR AFTER LEGALIZATION
# Placement alone leaves the buffering of high-fanout selects and the sizing on long wires to the
# tree step; timing is judged here with the placement's parasitic estimate, so that the placed
# database tells what the clock-tree stage starts from. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 20
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
