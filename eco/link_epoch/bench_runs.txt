# Bench runs added in release 1.1, one line of plusargs each
# None: the bench already has the twelve runs that sign-off allows, so the release 1.1 steps
# run inside link_start, resets and lanes.
