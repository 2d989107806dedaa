# options of the layout tool beyond OpenROAD's, read by the flow scripts

# the tree builder spends skew on data paths unless a limit bounds it
set tree_options [list -max_skew $clock_max_skew_ns]
