# CLOCK NETS MADE ANEW
# In an incremental round the global router routes a new net again, but keeps the old route of
# an existing net whose pins were taken off and put back (trials on engine-24pe-ports). A clock
# net to be routed again is therefore made anew under its own name, between
# global_route -start_incremental and -end_incremental.
proc remake_net {name} {
  set block [ord::get_db_block]
  set old [$block findNet $name]
  if {$old eq "NULL"} {
    error "remake_net: no net $name"
  }
  set new [odb::dbNet_create $block ${name}_trunk]
  $new setSigType CLOCK
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $new
  }
  odb::dbNet_destroy $old
  $new rename $name
  return $new
}
