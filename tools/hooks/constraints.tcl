# wire estimates follow the configuration's extraction rules (the kit's unless it names its own)
set_extraction_rules_file $::rc_dir/rcx_patterns.rules
