# Abakan-QDE constraints added for timing repair

# The tester changes scan_en and test_mode only while every clock is stopped, and each sign-off
# mode holds them by case analysis. Their paths to the scan enables and the controllers are
# therefore left out of hold repair, which would otherwise delay a net of 23,000 loads.
set_false_path -hold -from [get_ports {scan_en test_mode}]
