# Settings of the layout tool that OpenROAD's own commands lack. The layout
# stages call these procedures, and under plain OpenROAD they do nothing.

# Extraction rules for the tool's own parasitics estimates
proc hook_extraction_rules {file} {
    set_extraction_rules_file $file
}

# Electrical repair also buffers nets held by case analysis, which gives the
# scan enable its buffer tree
proc hook_repair_design_args {} {
    return {-case_ports}
}
