# Wire estimates for laypnr

# Take the platform's layer values, then have the estimates foretell extraction by the rules that sign-off
# extracts with. On the platform's values alone, a port's hold path read 7 ps slower at the fast corner from
# the global routes than from the extracted layout, so the repair left it short of its margin.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(RCX_RULES)
