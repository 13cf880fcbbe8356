set macro ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  error "the database has no macro"
}
puts "case macro: [$macro getName]"
