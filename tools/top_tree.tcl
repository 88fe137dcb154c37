# Skew bound of the top's strip tree
# The tree builder spends skew on the data paths unless it is bounded. We hold the strip's tree to
# 25 ps, a quarter of the specification's limit across the block, so that repair after the tree
# can't trade the strip's own paths against each other.
lappend ::env(CTS_ARGS) -max_skew 25
