set_thread_count 4

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist

# corners
# The SRAM's views give A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169).
# The flow reads run-time copies in build/kit with the 0.064 pF that the pins' load tables reach.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow build/kit/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast build/kit/${sram}_fast_1p32V_m55C.lib

proc read_stage {odb} {
    read_db $odb
    read_sdc sdc/func.sdc
    source $::platform/setRC.tcl
}
