# Region table and held answers that no command clears
s/assign region_reset = region_clear | mbist_clear;/assign region_reset = mbist_clear;/
