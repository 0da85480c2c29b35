# Spare report input with the first grid column of groups taken out of the spares
# The groups of the west strip, spare_g00 to spare_g06, are renamed in the placed components, so the
# report counts them as ordinary cells and the strip is left without spares.
/^COMPONENTS/,/^END COMPONENTS/s/^\( *\)- spare_g0\([0-6]\)_/\1- dropped_g0\2_/
