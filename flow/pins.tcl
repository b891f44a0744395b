# Blesbok-ITR pin placement

source [file join [file dirname [info script]] load.tcl]
open_stage 2_macros

proc bus {name width {first 0}} {
    set bits {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        lappend bits [format "%s\[%d\]" $name $bit]
    }
    return $bits
}

# List the ports in the spine's order, north to south, each bus from bit 0
# clk_dsp sits between llr_data[63] and llr_data[64], so that its trunk runs straight east.
set order [concat \
    clk_fe rst_fe_n fe_valid fe_sector_start fe_dropout [bus fe_data 128] \
    rst_dsp_n llr_valid llr_ready llr_last [bus llr_data 64] clk_dsp [bus llr_data 64 64] \
    clk_fab rst_fab_n ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite [bus ahb_hsize 3] \
    [bus ahb_hburst 3] [bus ahb_hprot 4] [bus ahb_hwdata 32] ahb_hready ahb_hreadyout ahb_hresp \
    [bus ahb_hrdata 32] irq \
    scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]

# Check the list against the design's ports
set block [ord::get_db_block]
set ports [lsort [lmap term [$block getBTerms] { if {[[$term getNet] getSigType] in {POWER GROUND}} continue; $term getName }]]
if {[lsort $order] ne $ports} {
    error "pin order and design ports differ"
}

# Spread the pins evenly down the west edge on the layer's tracks
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_origin [expr {[lindex [$track_grid getGridY] 0] / double($dbu)}]
set track_pitch [expr {([lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]) / double($dbu)}]
set north [expr {[$die yMax] / double($dbu) - $pin_edge_margin}]
set south [expr {[$die yMin] / double($dbu) + $pin_edge_margin}]
set step [expr {floor(($north - $south) / ([llength $order] - 1) / $track_pitch) * $track_pitch}]
set y [expr {$track_origin + floor(($north - $track_origin) / $track_pitch) * $track_pitch}]
set x [expr {[$die xMin] / double($dbu) + $pin_depth / 2}]
foreach port $order {
    place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size [list $pin_depth 0.024]
    set y [expr {$y - $step}]
}
puts "placed [llength $order] pins on $pin_layer from north to south, [format %.3f $step] um apart"

save_stage 3_pins
