# the floorplan's timing repair sets no list of barred cells of its own, and
# would swap cells to SLVT, which is loaded for the clock tree alone
set_dont_use $::env(DONT_USE_CELLS)
