# CROSSTALK CURES OFF
# laypnr buffers nets into and over hardened blocks against crosstalk on its own, which no limit
# of this block asks for. At the top that added about 23,000 buffers after global routing and
# overflowed the strip above the lanes, so the cures are turned off before the tree. The setting
# is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

source $::env(TOP_CTS_TCL)
