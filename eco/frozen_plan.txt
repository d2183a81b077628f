# Base cells that the ECO layout stage may move or resize, one a line:
#   moved|resized NAME MASTER
# Each becomes an exception of the [frozen] table (make eco-frozen). The
# stage's own repair may still change more than this list allows, and
# sign-off's frozen check then fails on it.
