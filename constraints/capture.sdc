set sdc_mode capture

# Scan capture holds test_mode high and scan_en low, so the reset synchronisers are bypassed and
# every flop loads its functional input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] piddock_tdm.sdc]
