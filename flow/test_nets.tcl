# test_mode and scan_en
# The functional constraints hold both at 0, and repair leaves the nets of such ports
# alone: scan_en reaches about 19,000 scan enables and test_mode every clock gate's test
# pin, each from its port alone. They are buffered here for slew and load.
estimate_parasitics -placement
repair_design -case_ports
