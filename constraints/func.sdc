set sdc_mode func

# Functional operation holds both test pins low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] piddock_tdm.sdc]
