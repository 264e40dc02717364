# The technology set-up's layer figures, and the kit's extraction rules. With the rules
# read, estimates foretell the extraction that sign-off runs. On the top's long runs in
# the band they read about a third more capacitance than the layer figures.
source $::env(TOP_LAYER_RC)
set_extraction_rules_file $::env(TOP_EXTRACTION_RULES)
