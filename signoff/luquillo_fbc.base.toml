# The base revision is built from the tree as it stands and has no start
# layout to hold.
