# wire estimates follow the kit's extraction rules
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
