# Functional mode of rhinestone_dpe

# The SoC holds scan_en low outside test.
set_case_analysis 0 [get_ports scan_en]

# scan_mode is low too, so the logic takes the synchronized resets.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] rhinestone_dpe.sdc]
