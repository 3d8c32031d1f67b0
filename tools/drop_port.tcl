# Take an output port off a netlist for the equivalence check
#
# tclsh tools/drop_port.tcl NETLIST PORT OUTPUT
# The port's net stays as a wire, so the logic behind it is kept.

lassign $argv source port target
set file [open $source]
set text [read $file]
close $file

# Drop the port from the module header
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set rest [string range $text [expr {$header_end + 1}] end]
set count [regsub -all "(,\\s*)\\\\?$port\\s*(?=\[,)\])" $header "" header]
if {$count == 0} {
  set count [regsub -all "\\\\?$port\\s*,\\s*" $header "" header]
}
if {$count != 1} {
  puts stderr "drop_port: port $port not found once in the header of $source"
  exit 1
}

# Turn its declaration into a wire
if {[regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $rest "\\1wire\\2 $port;" rest] != 1} {
  puts stderr "drop_port: no output declaration of $port in $source"
  exit 1
}

set file [open $target w]
puts -nonewline $file "$header$rest"
close $file
puts "drop_port: $port taken off $source"
