# Grid of the 1.2 GHz grade
# Every strap stays as flow/settings.tcl sets it.
