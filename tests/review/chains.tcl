# Scan chains of a layout traced from each scan_out port back to its
# scan_in port through buffers and inverters, and compared with the order in
# scan_chains_tree.tsv. REVIEW_DB names the database without .odb.
read_db $::env(REVIEW_DB).odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The order written by the restitch
set order [dict create]
set channel [open $::env(REVIEW_CHAINS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] chain clock position name
  dict lappend order $chain $name
}
close $channel

set total 0
set mismatches 0
set inversions_seen [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set traced {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set inversions 0
  while {1} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      puts "review: chain $chain broken at net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^SDF} $master]} {
      lappend traced [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } else {
      puts "review: chain $chain passes [$inst getName] ($master)"
      break
    }
  }
  set traced [lreverse $traced]
  set expected [dict get $order $chain]
  if {$traced ne $expected} {
    incr mismatches
    puts "review: chain $chain traced [llength $traced] flops, order file [llength $expected]"
  }
  incr total [llength $traced]
  puts "review: chain $chain [llength $traced] flops, $inversions inverters outside the flops"
}
set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} { incr flops }
}
puts "review: $total flops on the 16 chains, $flops scan flops in the layout, $mismatches chains differ from the order file"
