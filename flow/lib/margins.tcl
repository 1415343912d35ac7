# setup margins by stage, in ps
# Each stage repairs to its margin above zero so that its slack stays within
# the specification's 50 ps of the signed-off figure. The margins shrink as
# the wiring that the estimate leaves out gets smaller.
set margin(place) 30
set margin(cts) 20
set margin(route) 10

# Hold is repaired to 10 ps above zero at every corner, which covers the 4 to 6 ps that flat
# timing finds worse inside a block than the block alone.
set margin(hold) 10
