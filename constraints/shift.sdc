# Scan shift mode of rhinestone_dpe, both clocks at 100 MHz from the tester

set scan_shift 1

# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# scan_mode is high as well, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] rhinestone_dpe.sdc]
