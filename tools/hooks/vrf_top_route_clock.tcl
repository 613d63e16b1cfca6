# the router's own tree repair evens the tree out on the global routes; a tree with skew on purpose, as this one
# has at the slices' pins, is tuned only under a skew limit, the tree step's
repair_clock_tree -max_skew 20
