# BARRED CELLS
# The repair after placement loads the design in a session that does not bar the platform's cells,
# and there it sized long wires down to HB1xp67 chains. The list is applied again before it runs.
set_dont_use $::env(DONT_USE_CELLS)
