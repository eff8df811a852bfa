set db [ord::get_db]
set block [ord::get_db_block]

# Each plain flop is replaced by its scan twin, which has the same D, CLK and
# QN pins and adds SE and SI. The instance keeps its name.
set twins [dict create]
foreach pair $::env(SCAN_FLOPS) {
    lassign [split $pair :] plain scan
    dict set twins $plain [$db findMaster $scan]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [dict get $twins $plain] $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# Every flop must now be a scan flop.
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    error "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
puts "scan: $swapped flops swapped"
