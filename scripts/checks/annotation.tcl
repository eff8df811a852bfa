# PARASITICS
# A driver without parasitics is allowed only where nothing loads it.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
foreach word $annotation {
    set driver [get_pins -quiet $word]
    if {![llength $driver]} {
        set driver [get_ports -quiet $word]
    }
    if {![llength $driver]} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
        puts "unannotated $word"
    }
}
puts "parasitics unannotated_loaded $loaded"
