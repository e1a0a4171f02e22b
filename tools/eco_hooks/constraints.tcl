# wire estimates follow the raised extraction rules of the kit update
set_extraction_rules_file $::eco_rcx_rules
