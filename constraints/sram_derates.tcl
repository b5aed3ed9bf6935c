# SRAM MACROS
# The SRAMs have a typical view only, so their delays carry 10% instead of 5%.
set srams [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams
