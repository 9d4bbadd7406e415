source flow/common.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_verilog build/synth/mendoza_ace.v
link_design mendoza_ace
read_sdc sdc/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { return [expr {round($value * $::dbu)}] }

# buffers left by abc
remove_buffers

# outline
# Frozen at RTL freeze: the core holds the routed standard-cell area of run F1 (834,276 um2 of cells
# without the memories, filler or decap, from its finish stage) and the four SRAMs at 54%. The area that
# the synthesized netlist gives is still printed, for comparison with the frozen figure.
set utilization 0.54
set routed_cell_area 834276.0
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $sram} {
        lappend srams $inst
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $srams] != 4} {
    error "expected four $sram instances, found [llength $srams]"
}
puts [format "synthesized: %d logic cells and %.0f um2 without buffers; the frozen routed area is %.2f times that" \
    [expr {[llength [$block getInsts]] - 4}] $cell_area [expr {$routed_cell_area / $cell_area}]]
set core_area [expr {($routed_cell_area + $sram_area) / $utilization}]

# The die is 3:2, with margins on the site and row grids, and the core is never narrower than two SRAMs
# and the passage.
set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set passage 60.0
set channel 60.0
set linear [expr {3 * $margin_y + 2 * $margin_x}]
set die_height [expr {($linear + sqrt($linear * $linear - 6 * (4 * $margin_x * $margin_y - $core_area))) / 3}]
set die_width [expr {1.5 * $die_height}]
set floor_width [expr {2 * $sram_width + $passage + 2 * $margin_x}]
if {$die_width < $floor_width} {
    puts "outline: the rows set the width, so utilization falls below $utilization"
    set die_width $floor_width
}
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {round($die_width / 1.5 / 0.42) * 0.42}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts [format "outline: routed cells %.0f um2, SRAMs %.0f um2, die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, utilization %.1f%%" \
    $routed_cell_area $sram_area $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
    [expr {100 * ($routed_cell_area + $sram_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# tracks on the cells' grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# memories
# Windows 0 and 1 take the upper row and windows 2 and 3 the lower one, west before east. Both rows are
# mirrored so that the pins on the macro's bottom edge face north, and the upper row sits one channel
# above the lower, on the row grid.
set by_name {}
foreach inst $srams {
    dict set by_name [$inst getName] $inst
}
set srams {}
foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend srams [dict get $by_name $name]
}
set lower_bottom $core_bottom
set upper_bottom [expr {$core_bottom + ceil(($sram_height + $channel) / $row_height) * $row_height}]
set east_left [expr {$core_right - $sram_width}]
set sites [list \
    [list $core_left $upper_bottom] \
    [list $east_left $upper_bottom] \
    [list $core_left $lower_bottom] \
    [list $east_left $lower_bottom]]
foreach inst $srams location $sites {
    lassign $location x y
    $inst setOrient MX
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "memory: %s at %.2f %.2f MX" [$inst getName] $x $y]
}

# The rows stop 5 um short of every macro edge. Cells that abutted the SRAMs broke the kit's Metal1, NWell,
# pSD and nBuLay spacing to the macro's own edge geometry.
cut_rows -halo_width_x 5.0 -halo_width_y 5.0

# keep-outs
# A hard strip along each macro's pin edge leaves the pins to the router. The passage between the upper
# SRAMs and the pocket between the lower ones get soft blockages, which keep the global placer out and let
# buffers in, so that the passage stays free for the nets between the lower windows in the channel and
# the rest of the design. The channel itself stays open for those windows.
set pin_keepout 4.0
set upper_top [expr {$upper_bottom + $sram_height}]
set lower_top [expr {$lower_bottom + $sram_height}]
foreach bottom [list $lower_top $upper_top] {
    odb::dbBlockage_create $block [um $core_left] [um $bottom] [um $core_right] [um [expr {$bottom + $pin_keepout}]]
}
set passage_left [expr {$core_left + $sram_width}]
set passage_blockage [odb::dbBlockage_create $block [um $passage_left] [um $upper_bottom] [um $east_left] [um $upper_top]]
$passage_blockage setSoft
set pocket_blockage [odb::dbBlockage_create $block [um $passage_left] [um $lower_bottom] [um $east_left] [um $lower_top]]
$pocket_blockage setSoft

# pins
# Each edge lists its pins in data-flow order. West runs from the north end down to the estimator above the
# SRAM rows, north runs west to east, and the scan chains spread down the east edge from the fabric chain
# under the north edge. Horizontal edges use Metal2 and vertical edges Metal3.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set west [concat fe_sample_valid [bus fe_sample 80] rst_n clk [bus fe_estimate 64] fe_estimate_valid]
set north [concat hclk ahb_hresetn ahb_hsel [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] [bus ahb_hburst 3] \
    [bus ahb_hprot 4] ahb_hready [bus ahb_haddr 12] [bus ahb_hwdata 32] [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp]
set east [list scan_en scan_mode "scan_in\[15\]" "scan_out\[15\]"]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set placed {}
set pin_pitch [expr {4 * 0.42}]
set top_pin [expr {floor(($core_top - 20.0) / 0.42) * 0.42}]
set west_span [expr {([llength $west] - 1) * $pin_pitch}]
set west_bottom [expr {$upper_top + 20.0}]
set y [expr {floor((0.5 * ($west_bottom + $top_pin) + 0.5 * $west_span) / 0.42) * 0.42}]
foreach name $west {
    place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
    lappend placed $name
    set y [expr {$y - $pin_pitch}]
}
set east_pitch [expr {floor(($top_pin - $west_bottom) / ([llength $east] - 1) / 0.42) * 0.42}]
set y $top_pin
foreach name $east {
    place_pin -pin_name $name -layer Metal3 -location [list $die_width $y] -pin_size {1.0 0.2} -force_to_die_boundary
    lappend placed $name
    set y [expr {$y - $east_pitch}]
}
set north_pitch [expr {4 * 0.48}]
set north_span [expr {([llength $north] - 1) * $north_pitch}]
set x [expr {round((0.5 * $die_width - 0.5 * $north_span) / 0.48) * 0.48}]
foreach name $north {
    place_pin -pin_name $name -layer Metal2 -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
    lappend placed $name
    set x [expr {$x + $north_pitch}]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        error "pin [$bterm getName] has no edge"
    }
}

file mkdir build/floorplan
write_db build/floorplan/1_floorplan.odb
