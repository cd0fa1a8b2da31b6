# the select delay cells kept through buffer removal are free again, so that the supply connection
# and the tree builder reach them
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}

# cells that placement added get their supply pins here
global_connect
