# ==============================================================================
# drop_port.tcl  Turn an output port of a netlist into a wire
# ==============================================================================

lassign $argv source port target

set file [open $source]
set text [read $file]
close $file

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]

set names [split [string range $header [expr {[string first "(" $header] + 1}] [expr {[string last ")" $header] - 1}]] ","]
set kept [lsearch -all -inline -not -exact [lmap name $names { string trim $name }] $port]
set header "[string range $header 0 [string first "(" $header]][join $kept {, }]);"

set declaration [format {output(\s*\[[^]]*\])?\s+%s\s*;} $port]
if {![regexp $declaration $body]} {
  puts stderr "drop_port: $source declares no output $port"
  exit 1
}
set body [regsub $declaration $body "wire\\1 $port;"]

set file [open $target w]
puts -nonewline $file "$header$body"
close $file
