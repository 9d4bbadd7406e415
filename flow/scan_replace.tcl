source flow/common.tcl
read_stage build/floorplan/1_floorplan.odb

set block [ord::get_db_block]

# scan twins
# Every flip-flop becomes its scan twin before the power grid is built, because scan_replace crashes on
# this kit once the grid exists. The chains are stitched by location after global placement.
scan_replace

set scan_enable [$block findNet scan_en]
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] eq $sram || [string match *lgcp* [$master getName]]} continue
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        error "flip-flop [$inst getName] of [$master getName] has no scan twin"
    }
    $enable connect $scan_enable
    incr replaced
}
puts "scan: $replaced flip-flops replaced, test enable on scan_en"

write_db build/floorplan/2_scan.odb
