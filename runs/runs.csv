run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
01a,sram_trial,detailed route,,,,,7,,01_sram_pin_access.rst
01b,sram_trial,detailed route,,,,,2,,01_sram_pin_access.rst
01c,sram_trial,detailed route,,,,,0,,01_sram_pin_access.rst
02,sf_slice,synthesis,,,,,,7254,02_first_synthesis.rst
03,sf_core,synthesis,,,,,,7988,02_first_synthesis.rst
