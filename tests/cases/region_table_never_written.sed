# Region table that never takes an entry
s/region_valid\[victim\] <= 1'b1;/region_valid[victim] <= 1'b0;/
