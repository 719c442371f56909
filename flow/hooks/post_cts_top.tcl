# Top's steps after the tree

# Move distant registers to a nearer leaf before the balance measures
source $::env(REPO)/flow/hooks/top_clock_leaves.tcl
source $::env(REPO)/flow/hooks/post_cts.tcl
