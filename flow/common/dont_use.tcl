# Barred cells before the floorplan's timing repair
# The flow applies DONT_USE_CELLS only from global placement on, and the
# floorplan repair would otherwise swap cells to barred flavours.
set_dont_use $::env(DONT_USE_CELLS)
