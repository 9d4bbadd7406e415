source flow/common.tcl
source flow/loops.tcl
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set ::clock_tree_built 1
read_stage $build/final/mendoza_ace.odb
read_spef -corner slow $build/final/parasitics/mendoza_ace_slow.spef
read_spef -corner fast $build/final/parasitics/mendoza_ace_fast.spef

report_loops $build/final/reports/loops.rpt
