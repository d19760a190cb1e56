# Group top timing aim

# Aim repairs at a sign-off by Liberty tables alone
# Sign-off times the layout without crosstalk. Left at its default, the repair buffers every net over the
# tiles against crosstalk, which took 37,500 buffers at the first global route and filled the spine.
set_signoff_aim -placed

# Leave out the noise cures
# Sign-off judges slew, load and fanout by Liberty and the constraints, with no crosstalk check. The cures
# sharpened 22,207 nets into or over the tiles at global route with 28,752 buffers, and the spine's centre
# then held 25,855 cells in 80 by 60 um, where detailed routing stalled.
set_signoff_parts -noise_cures 0

# Work harder on the request paths into the allocator
# At normal effort the routed repair stopped 15.9 ps short on the request paths into the ready registers,
# which run through about 22 levels of logic after the tile's request register. High effort runs more
# rounds of setup repair and places again on new logic. The session's effort is not kept in the database.
set_effort high

# Keep a buffer on every port
# After the placement repair col7_credit[0] was served by a repeater of that repair alone, which the
# repair after the trees took out, so that the input met logic directly and sign-off's electrical check
# failed.
set_opt_config -keep_port_buffers 1
