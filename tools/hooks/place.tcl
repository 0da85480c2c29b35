# Placement settings of laypnr

# Add setup repair rounds that rebuild logic and place again
set_effort high

# Keep a buffer behind every input and ahead of every output, which later repairs would take out
# where it gains no time; the design keeps the setting for the later stages
set_opt_config -keep_port_buffers 1
