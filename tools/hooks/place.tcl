# Placement settings of laypnr

# Add setup repair rounds that rebuild logic and place again
set_effort high
