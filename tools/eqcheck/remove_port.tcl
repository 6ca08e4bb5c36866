lassign $argv port source target

set channel [open $source]
set text [read $channel]
close $channel

# port list
set module [string first "module " $text]
set open [string first "(" $text $module]
set close [string first ");" $text $open]
set ports [lmap name [split [string range $text $open+1 $close-1] ,] {string trim $name}]
set kept [lsearch -all -inline -not -exact $ports $port]
if {[llength $kept] == [llength $ports]} {
  error "$port is not in the port list of $source"
}

# the declaration becomes a wire, so that the port's drivers stay in the netlist unread
set body [string range $text $close+2 end]
set pattern "\\moutput(\\s+\[^;\]*\\m)${port};"
if {![regsub $pattern $body "wire\\1${port};" body]} {
  error "$port has no output declaration in $source"
}

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 $open]\n    [join $kept {, }]);$body"
close $channel
