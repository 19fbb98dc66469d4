# FIRST PASS
# The clock tree stage of run 22 leaves setup misses of up to 94 ps (plane write data from the load
# port, the merger's slot_release). The first full pass still routes, streams and signs off the top
# so that every later step has run once on it; the stage's gate on global-route slack is lowered
# for that pass only, and the misses stay in the stage's report and in sign-off's.
set route_slack_floor -200
