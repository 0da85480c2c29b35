# Floorplan settings with a core one 2.16 um step wider each way than the layout's
# The die that they give, 209.52 um square, also lies above the outline goal.
set core_side 205.20
