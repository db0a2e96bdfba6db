# SCAN ENABLE
# Case analysis holds scan_en and test_mode constant in func mode, so repair_design leaves their
# nets alone, and scan_en alone drives every scan flop. They are repaired here with the case
# analysis lifted for this session.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_helper
global_connect
