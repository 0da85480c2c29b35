# Hand-off constraints that source the sign-off command's helper
/^# Port budgets against the mean clock arrival$/a\
source /opt/signoff/sdc.tcl
