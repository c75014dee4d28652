# remove_port.tcl NETLIST PORT OUTPUT: a copy of a flat netlist in which an
# output port becomes an internal wire of the same width
lassign $argv input port output
set channel [open $input]
set text [read $channel]
close $channel

if {![regexp -indices {module\s+\S+\s*\(([^;]*?)\);} $text -> list]} {
  error "no module header in $input"
}
lassign $list first last
set names [lmap name [split [string range $text $first $last] ,] { string trim $name }]
if {$port ni $names} {
  error "$port is not a port of $input"
}
set names [lsearch -all -inline -not -exact $names $port]
set text [string replace $text $first $last "\n    [join $names ",\n    "]"]
if {![regsub -line "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\\d+:\\d+\\\]\\s*)?)$port\\s*;" $text "\\1wire\\2$port;" text]} {
  error "no output declaration of $port in $input"
}
set channel [open $output w]
puts -nonewline $channel $text
close $channel
