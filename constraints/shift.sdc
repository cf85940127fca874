set sdc_mode shift

# Scan shift holds test_mode and scan_en high, so every flop loads from its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] piddock_tdm.sdc]
