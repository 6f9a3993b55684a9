# INPUT PORT REGISTERS ONE LEVEL UP THE TREE
# Sourced by flow/cts.tcl once the tree is built (specification, Clocking).
# An input's earliest data is due at the mean clock arrival of the registers
# (the port budgets' -min 0), so a register that takes it behind a leaf
# buffer needs hold delay for the whole leaf stage and the derates on it.
# Each register whose hold slack from an input port at the fast corner is
# below the bound, and whose clock comes from a leaf buffer rather than a
# clock gate, takes its clock from that buffer's input net instead. It then
# meets the port some 15 to 25 ps earlier, within the port budgets' 50 ps of
# the mean arrival. Returns the number of registers moved.
proc raise_port_registers {clock corner bound inputs} {
  set block [ord::get_db_block]
  set moved 0
  set kept 0
  set seen {}
  foreach path_end [find_timing_paths -from $inputs -path_delay min -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $bound] {
    set pin [get_property $path_end endpoint]
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set driver NULL
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      incr kept
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    incr moved
  }
  puts "flow: $moved $clock registers that take input ports moved one level up the tree, $kept behind clock gates or the port kept"
  return $moved
}
