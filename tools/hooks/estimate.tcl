# Estimate hook of the top's layout stages (laypnr)

# laypnr's estimates foretell extraction once they have the extraction
# rules, which flow/prx_top/wires.tcl gives in estimate_rules.
set_extraction_rules_file $estimate_rules
