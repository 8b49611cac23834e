# Setup repair after global placement

estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns

# Connect the new buffers to the supplies
global_connect
