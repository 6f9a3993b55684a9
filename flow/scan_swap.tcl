# SCAN FLOP SWAP
# Every DFFHQNx<n> becomes the SDFHx<n> of the same threshold voltage. Both
# give QN, so the function is unchanged. The reset synchronizers' DFFASRHQNx1
# have no scan twin and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  puts "scan: ERROR port scan_en has no net"
  exit 1
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$scan_master eq "NULL"} {
    puts "scan: ERROR no scan flop SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    exit 1
  }

  # The scan flop has two more pins, which swapMaster refuses, so the flop is
  # made anew under its own name on the nets of D, CLK and QN.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr kept
  }
}
puts "scan: $swapped flops swapped to SDFH, $kept plain flops kept"
