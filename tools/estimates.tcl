# wire estimates from the extraction rules, as the final extraction takes them: with the platform's
# values per length the tree was balanced on trunks that routed faster and branches that routed
# slower than estimated, and hold was repaired against skew that the routed layout did not have
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
