# ---------------------------------------------------------------------------
# estimates.tcl: laypnr hook, wire estimates from the extraction rules
# ---------------------------------------------------------------------------
# Without rules the layout tool estimates from the platform's correlation
# values, which priced the top's clock trunks on M6 and M7 at M5's
# resistance. The tree was then balanced on delays that routing did not
# give, and its skew rose from 22 ps to 73 ps once extracted. With the rules
# read, placement and global-route estimates foretell extraction.
set_extraction_rules_file -flow $env(PLATFORM_DIR)/rcx_patterns.rules
