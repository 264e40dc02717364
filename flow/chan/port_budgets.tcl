# port budgets from the built tree
# An SDC that a stage writes has -add_delay beside each port delay's reference pin, and
# read_sdc then drops the reference, so each stage after the tree reads the project's
# constraints again.
set ::clock_tree_built 1
read_sdc $::env(CHAN_SDC_FILE)
