# Clock tree settings of laypnr

# Even out the tree once the macros hang on it, within the tree builder's own skew bound
repair_clock_tree
