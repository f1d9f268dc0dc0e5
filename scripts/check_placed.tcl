# Checks of a placed level

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "check: FAIL $text"
}

# Read the placed database and the functional constraints
read_db $build/3_place.odb
puts "check: reading $constraints, names that match nothing are reported as STA-0366 and fail in the make step"
read_sdc $constraints
load_rc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Require every endpoint to be timed
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
    fail "unconstrained endpoints, unclocked registers or loops"
}

# Require legal cell placement
if {[catch {check_placement -verbose} message]} {
    fail "cell placement: $message"
}

# Require each macro placed inside the core, on the grid and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {NONE UNPLACED SUGGESTED}} {
        fail "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "check: [llength $macros] macros looked at"

# Require every supply pin on a supply net, and each supply net in one piece
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins on no net"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
        fail "supply net [$net getName]: $message"
    }
}

puts "check: $failures failures"
if {$failures} {
    exit 1
}
