# One value of an outline's file, for make: tclsh scripts/outline_value.tcl FILE KEY
# Exits 1, with nothing on stdout, when the file or the key is missing, so that make stops on an empty value.
lassign $argv path key
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/outline_value.tcl OUTLINE_FILE KEY"
    exit 1
}
if {[catch {source $path} message]} {
    puts stderr "outline: can't read $path: $message"
    exit 1
}
if {![info exists ::outline] || ![dict exists $::outline $key]} {
    puts stderr "outline: $path gives no $key"
    exit 1
}
puts [dict get $::outline $key]
