# Top functional mode

# Hold the test pins low
# The mode reads this file ahead of fils_csi.sdc. The layout flow reads
# fils_csi.sdc alone, with both pins free, so that the shift paths get hold
# repair as well.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
