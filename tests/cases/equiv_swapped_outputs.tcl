read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# pix_out_y[0] and pix_out_y[1] trade nets, so the two bits leave swapped
set low [$block findBTerm {pix_out_y[0]}]
set high [$block findBTerm {pix_out_y[1]}]
if {$low eq "NULL" || $high eq "NULL"} {
  error "no pix_out_y\[1:0\] ports"
}
set low_net [$low getNet]
set high_net [$high getNet]
$low disconnect
$high disconnect
$low connect $high_net
$high connect $low_net
puts "pix_out_y\[0\] now on [$high_net getName], pix_out_y\[1\] on [$low_net getName]"

write_db $::env(FAULT_OUT)
