# Spare report input with the partner of metal revision bit 0 taken out
# The partner is renamed in the placed components, so bit 0 has no tie of the other value beside it.
/^COMPONENTS/,/^END COMPONENTS/s/^\( *\)- spare_revision_0 /\1- dropped_revision_0 /
