# ============================================================================
# net_names.tcl: nets renamed apart from instances
# ============================================================================

# SPEF names a net's inner nodes NET:N, which a reader takes for a pin of an
# instance of the same name, so no net keeps an instance's name
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      puts "net $name renamed ${name}_net"
    }
  }
}
