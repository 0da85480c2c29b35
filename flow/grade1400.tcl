# Flow settings of the 1.4 GHz grade
# Read at the end of flow/settings.tcl when make builds with GRADE=1400. Only the values below differ
# from the 1.2 GHz grade's; doc/plan.rst, section "Speed grade at 1.4 GHz", gives the reason for each.
