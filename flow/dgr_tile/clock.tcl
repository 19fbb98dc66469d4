# CLOCK TREE
# Inverters on the clock are cloned next to their registers first, so that the tree builder does
# not buffer an inverted clock. Every clock gate gets its own subtree, balanced against the rest.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
