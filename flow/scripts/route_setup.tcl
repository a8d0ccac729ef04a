# ============================================================================
# route_setup.tcl : clock net rules before global routing
# ============================================================================

# With overflow left over the bank row, the global router drops the tree's
# non-default rules one clock net and ten passes at a time. The rules are
# taken off all clock nets at once instead, so that it finishes.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 920 "Non-default rules taken off $cleared nets"
