# Blesbok-ITR placement checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Read the constraints again and catch every object that matches nothing
sta::redirect_string_begin
read_sdc [file join $flow_root constraints func.sdc]
set sdc_text [sta::redirect_string_end]
foreach line [split $sdc_text "\n"] {
    if {[regexp -nocase {not found} $line]} {
        lappend faults "constraint: $line"
    }
}

# Find unconstrained endpoints
# Scan inputs are left out, since the chains are stitched after this stage and the
# early sign-off run times them on the stitched design.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_text [sta::redirect_string_end]
foreach line [split $setup_text "\n"] {
    set pin [string trim $line]
    if {[regexp {^\S+$} $pin] && ![string match "*/SI" $pin] && ![string match {\[*} $pin]} {
        lappend faults "unconstrained endpoint: $pin"
    }
}

# Check the macros: fixed, inside the die, on the grid, apart
# The rows stop short of the macro columns, so the die and not the rows' core bounds them.
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { lappend faults "macro $name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Check that every supply pin is on a net
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[lsearch {POWER GROUND} [$iterm getSigType]] < 0} continue
        incr supply_pins
        if {[$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# Report and stop on any fault
puts "placement checks: [llength $macros] macros, $supply_pins supply pins, [llength $faults] faults"
foreach fault [lrange $faults 0 19] {
    puts "placement check failed: $fault"
}
if {[llength $faults]} {
    error "placement checks found [llength $faults] faults"
}
