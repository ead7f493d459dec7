# =============================================================================
# check_supply.tcl
# Supply pin connections of every placed instance
# =============================================================================

# Every power and ground pin of every instance must sit on a supply net, and
# each supply net must have a pin at the block's edge to be fed from.
set block [ord::get_db_block]
set unconnected 0

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type != "POWER" && $type != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type != "POWER" && $type != "GROUND"} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    incr unconnected
    puts "supply net [$net getName] has no block pin"
  }
}

if {$unconnected > 0} {
  error "$unconnected unconnected supply pins or nets"
}
puts "supply connections: every instance on VDD and VSS"
