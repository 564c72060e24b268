# wire estimates from the extraction rules that sign-off extracts with
# With the platform's layer values, the global route put the flops' tree about 40 ps later at the
# slow corner than extraction does, and hold repair padded every memory output for a lead that the
# routed tree does not have.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
